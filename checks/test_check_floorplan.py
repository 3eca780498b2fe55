# =============================================================================
# test_check_floorplan.py  Floorplan check on good and bad layouts
# =============================================================================

import pathlib
import re
import subprocess
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import check_floorplan  # noqa: E402

CHECK = pathlib.Path(__file__).parent / "check_floorplan.py"
SETTINGS = pathlib.Path(__file__).parent.parent / "flow" / "settings.tcl"

# Small layout: die, core rows and banks in micrometres
DIE = (3000, 2520)
CORE = (370, 370, 2490, 2150)
MACRO_SIZE = (784.48, 336.46)
BANK_X = (530, 1600)
BANK_Y = (390, 917, 1273, 1800)
PAD_CELLS = {"in": "sg13g2_IOPadIn", "out": "sg13g2_IOPadOut16mA",
             "iovdd": "sg13g2_IOPadIOVdd", "iovss": "sg13g2_IOPadIOVss",
             "vdd": "sg13g2_IOPadVdd", "vss": "sg13g2_IOPadVss"}

# Pads by side: west and east from north, north and south from west
PADS = {
    "west": ["in_data[15]", "in_data[14]", "in_data[13]", "u_iovdd_w0", "u_iovss_w0",
             "in_data[12]", "in_data[11]", "in_data[10]", "in_data[9]", "in_data[8]",
             "in_valid", "in_clk", "in_stall",
             "in_data[7]", "in_data[6]", "in_data[5]", "in_data[4]", "in_data[3]",
             "u_iovdd_w1", "u_iovss_w1", "in_data[2]", "in_data[1]", "in_data[0]"],
    "north": ["u_vdd_n0", "u_vss_n0", "ring_clk", "ring_in", "u_vdd_n1", "u_vss_n1",
              "ring_out", "fault", "u_vdd_n2", "u_vss_n2"],
    "east": ["trk_data[15]", "trk_data[14]", "trk_data[13]", "u_iovdd_e0", "u_iovss_e0",
             "trk_data[12]", "trk_data[11]", "trk_data[10]", "trk_data[9]", "trk_data[8]",
             "trk_clk", "trk_strobe",
             "trk_data[7]", "trk_data[6]", "trk_data[5]", "trk_data[4]", "trk_data[3]",
             "u_iovdd_e1", "u_iovss_e1", "trk_data[2]", "trk_data[1]", "trk_data[0]"],
    "south": ["u_vdd_s0", "u_vss_s0", "core_clk", "rst_n", "u_vdd_s1", "u_vss_s1",
              "test_mode", "scan_en", "u_vdd_s2", "u_vss_s2"],
}

# Routing of one signal net on Metal1 to Metal5, and faults to add to it
CLEAN_ROUTE = ("+ ROUTED Metal2 ( 1000000 1000000 ) ( 1000000 1010000 ) Via2_YX\n"
               "      NEW Metal3 ( 1000000 1010000 ) ( 1020000 1010000 ) Via3_XY\n"
               "      NEW Metal4 ( 1020000 1010000 ) ( 1020000 1030000 ) Via4_YX\n"
               "      NEW Metal5 ( 1020000 1030000 ) ( 1050000 1030000 )\n"
               "      NEW Metal1 ( 1000000 1000000 ) RECT ( -100 -100 100 100 )\n"
               "      NEW Metal1 ( 1000000 1000000 ) Via1_XY")
ROUTE_FAULTS = {
    "wire": "\n      NEW TopMetal1 ( 1050000 1030000 ) ( 1050000 1200000 )",
    "via": "\n      NEW Metal5 ( 1050000 1030000 ) TopVia1EWNS",
    "def_via": "\n      NEW Metal5 ( 1050000 1030000 ) via5_6_4000_440_1_4_840_840",
    "unknown_via": "\n      NEW Metal5 ( 1050000 1030000 ) Via9_XX",
}
DEF_VIAS = ["VIAS 1 ;",
            "    - via5_6_4000_440_1_4_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1 "
            " + CUTSPACING 420 420  + ENCLOSURE 100 100 530 420  + ROWCOL 1 4  ;",
            "END VIAS"]


def pad_cell(name):
    if name.startswith("u_"):
        return PAD_CELLS[name[2:].split("_")[0]]
    outputs = ("in_stall", "trk", "ring_out", "fault")
    return PAD_CELLS["out" if name.startswith(outputs) else "in"]


def pad_signal(name):
    if name.startswith("u_"):
        return name[2:].split("_")[0].upper()
    return name


def pad_map_text(pads):
    """Pad map document as the flow writes it, with units under the header
    and columns the check does not read"""
    header = ["Side", "Order", "Pad", "Cell", "Signal", "Pad x"]
    units = ["", "", "", "", "", "(um)"]
    body = [[side, str(order), name, pad_cell(name), pad_signal(name), f"{100.0 + order:.1f}"]
            for side, names in pads.items() for order, name in enumerate(names, 1)]
    widths = [max(len(row[column]) for row in [header, units] + body) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + " ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return "\n".join(["Pad map", "=======", "", "Bonded pads by side.", "", ".. table:: Pad map", "",
                      rule, line(header), line(units), rule, *(line(cells) for cells in body), rule, ""])


def layout(swap_pads=False, rotate_bank=None, cell_in_halo=False, break_chain=False, narrow_core=False,
           route_fault=None, pad_wire=None):
    """DEF text and chain list of a layout that meets every target unless told otherwise"""
    components = []
    nets = {}
    port_pad = {}
    pad_box = {}

    def connect(net, component, pin):
        nets.setdefault(net, []).append((component, pin))

    # Pads, signal ones named by their port
    for side, names in PADS.items():
        names = list(names)
        if swap_pads and side == "west":
            names[13], names[14] = names[14], names[13]
        for index, name in enumerate(names):
            along = 330 + index * 80
            x, y, orient = {"west": (140, DIE[1] - along - 80, "FW"), "east": (DIE[0] - 320, DIE[1] - along - 80, "W"),
                            "north": (along, DIE[1] - 320, "FS"), "south": (along, 140, "N")}[side]
            component = name if name.startswith("u_") else f"pad_{index}_{side}"
            components.append((component, pad_cell(name), x, y, orient))
            if not name.startswith("u_"):
                connect(name, component, "pad")
                port_pad[name] = component
                pad_box[name] = (x, y, orient)

    # Banks
    for bank in range(8):
        orient = check_floorplan.SLOT_ORIENT[bank % 4]
        if bank == rotate_bank:
            orient = "N" if orient == "FS" else "FS"
        components.append((f"u_core.u_bank_{bank}.u_sram", check_floorplan.MACRO_CELL,
                           BANK_X[bank // 4], BANK_Y[bank % 4], orient))

    # Chains of two flops and a lockup, ending at the track register
    chains = []
    for chain in range(16):
        y = 400 + chain * 100
        first, latch, last = f"c{chain}_first", f"c{chain}_lockup", f"c{chain}_end"
        components += [(first, "sg13g2_sdfrbp_1", 380, y, "N"), (latch, "sg13g2_dllrq_1", 400, y, "N"),
                       (last, "sg13g2_sdfrbp_1", 2450, y, "N")]
        in_pad, out_pad = port_pad[f"in_data[{chain}]"], port_pad[f"trk_data[{chain}]"]
        connect(f"scan_in_{chain}", in_pad, "p2c")
        connect(f"scan_in_{chain}", first, "SCD")
        connect(f"q_{chain}_0", first, "Q")
        connect(f"q_{chain}_0", latch, "D")
        connect(f"q_{chain}_1", latch, "Q")
        connect(f"q_{chain}_2" if break_chain and chain == 5 else f"q_{chain}_1", last, "SCD")
        connect(f"q_{chain}_3", last, "Q")
        connect(f"q_{chain}_3", out_pad, "c2p")
        chains.append(f"chain {chain} scan_in in_data[{chain}] scan_out trk_data[{chain}] flops 2 lockups 1\n"
                      f"{chain} 0 flop {first}\n{chain} 1 lockup {latch}\n{chain} 1 flop {last}\n")
    if cell_in_halo:
        components.append(("stray_buffer", "sg13g2_buf_1", BANK_X[0] + 100, BANK_Y[1] - 5, "N"))
    connect("clk_probe", "c0_first", "CLK")
    connect("clk_probe", "c1_first", "CLK")

    core_top = CORE[3] - (300 if narrow_core else 0)
    rows = [f"ROW row_{i} CoreSite {CORE[0] * 1000} {y * 1000} N DO {(CORE[2] - CORE[0]) * 1000 // 480} BY 1 STEP 480 0 ;"
            for i, y in enumerate(range(CORE[1], core_top, 4))]
    text = ["VERSION 5.8 ;", "DESIGN mallee_dsf ;", "UNITS DISTANCE MICRONS 1000 ;",
            f"DIEAREA ( 0 0 ) ( {DIE[0] * 1000} {DIE[1] * 1000} ) ;", *rows, *DEF_VIAS,
            f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, orient in components:
        text.append(f"    - {name} {master} + FIXED ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;")
    text.append("END COMPONENTS")

    # Bond pad ports on TopMetal2 over the outer end of their pads
    text.append(f"PINS {len(port_pad)} ;")
    for name, (x, y, orient) in pad_box.items():
        text.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                    f"        + LAYER TopMetal2 ( -30000 -30000 ) ( 30000 30000 )\n"
                    f"        + FIXED ( {round(x * 1000) + 40000} {round(y * 1000) + 40000} ) N ;")
    text.append("END PINS")

    # Grid above Metal5, and pad nets as special nets
    special = {name: pins for name, pins in nets.items() if name in port_pad}
    text += [f"SPECIALNETS {len(special) + 1} ;",
             "    - VDD ( * VDD ) + USE POWER\n      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 400000 400000 ) "
             "( 400000 2000000 )\n      NEW Metal5 2000 + SHAPE STRIPE ( 380000 400000 ) ( 420000 400000 )\n"
             "      NEW Metal5 0 + SHAPE STRIPE ( 400000 400000 ) via5_6_4000_440_1_4_840_840 ;"]
    for net, pins in special.items():
        wiring = ""
        if net == "in_data[0]" and pad_wire:
            x, y = (round(value * 1000) for value in pad_box[net][:2])
            wiring = f"\n      + ROUTED TopMetal2 10000 ( {x + 10000} {y + 40000} ) ( {x + pad_wire * 1000} {y + 40000} )"
        text.append(f"    - {net} ( PIN {net} ) " + " ".join(f"( {c} {p} )" for c, p in pins)
                    + f" + USE SIGNAL{wiring} ;")
    text.append("END SPECIALNETS")
    text.append(f"NETS {len(nets) - len(special)} ;")
    for net, pins in nets.items():
        if net in special:
            continue
        routing = ""
        if net == "clk_probe":
            routing = "\n      " + CLEAN_ROUTE + ROUTE_FAULTS.get(route_fault, "")
        text.append(f"    - {net} " + " ".join(f"( {c} {p} )" for c, p in pins) + f" + USE SIGNAL{routing} ;")
    text += ["END NETS", "END DESIGN", ""]
    return "\n".join(text), "".join(chains)


def run_check(tmp_path, settings=None, pads=None, pad_map=None, **bad):
    def_text, chain_text = layout(**bad)
    (tmp_path / "place.def").write_text(def_text)
    (tmp_path / "scan_chains.txt").write_text(chain_text)
    (tmp_path / "pad_map.rst").write_text(pad_map if pad_map is not None else pad_map_text(pads or PADS))
    settings_file = tmp_path / "settings.tcl"
    settings_file.write_text(settings if settings is not None else SETTINGS.read_text())
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(tmp_path / "place.def"),
                             "--chains", str(tmp_path / "scan_chains.txt"), "--settings", str(settings_file),
                             "--pad-map", str(tmp_path / "pad_map.rst")],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout


def moved(side, index, to_side=None, to_index=None):
    """Pad table with one row moved, swapped with another or left out"""
    pads = {name: list(names) for name, names in PADS.items()}
    name = pads[side].pop(index)
    if to_side is not None:
        pads[to_side].insert(to_index, name)
    return pads


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

def test_good_layout_passes(tmp_path):
    code, output = run_check(tmp_path)
    assert code == 0, output
    assert output.count("PASS") == 6
    assert "(5 wires, 4 vias), 45 pad ring shapes above Metal5" in output


@pytest.mark.parametrize("bad, item", [
    ({"swap_pads": True}, "pads"),
    ({"rotate_bank": 1}, "orientation"),
    ({"cell_in_halo": True}, "keep-outs"),
    ({"break_chain": True}, "scan chains"),
    ({"narrow_core": True}, "utilization"),
])
def test_bad_layout_fails(tmp_path, bad, item):
    code, output = run_check(tmp_path, **bad)
    assert code == 1, output
    assert f"FAIL {item}:" in output
    assert output.count("FAIL") == 1, output


def test_missing_layout_fails(tmp_path):
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(tmp_path / "none.def"),
                             "--chains", str(tmp_path / "none.txt")], capture_output=True, text=True)
    assert result.returncode != 0


# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

def test_signal_layer_above_metal5_fails(tmp_path):
    settings = SETTINGS.read_text().replace("set signal_layer_max    Metal5", "set signal_layer_max    TopMetal1")
    code, output = run_check(tmp_path, settings=settings)
    assert code == 1
    assert "FAIL routing layers:" in output


@pytest.mark.parametrize("fault, where", [
    ("wire", "wire of clk_probe on TopMetal1"),
    ("via", "via of clk_probe on Metal5 TopVia1 TopMetal1"),
    ("def_via", "via of clk_probe on Metal5 TopVia1 TopMetal1"),
])
def test_signal_routing_above_metal5_fails(tmp_path, fault, where):
    code, output = run_check(tmp_path, route_fault=fault)
    assert code == 1, output
    assert "FAIL routing layers: 1 signal shapes outside Metal1 to Metal5" in output
    assert where in output
    assert output.count("FAIL") == 1, output


def test_pad_net_on_its_pad_passes(tmp_path):
    code, output = run_check(tmp_path, pad_wire=170)
    assert code == 0, output
    assert "46 pad ring shapes above Metal5" in output


def test_pad_net_leaving_the_ring_fails(tmp_path):
    code, output = run_check(tmp_path, pad_wire=400)
    assert code == 1, output
    assert "FAIL routing layers: 1 signal shapes outside Metal1 to Metal5, such as the wire of in_data[0]" in output


def test_unknown_via_fails(tmp_path):
    code, output = run_check(tmp_path, route_fault="unknown_via")
    assert code == 2
    assert "FAIL inputs: unknown via or keyword Via9_XX" in output


# -----------------------------------------------------------------------------
# Pad map document
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("pads, message", [
    (moved("west", 13, "west", 14), "FAIL pads: west pad 14 is in_data[7], the map has in_data[6]"),
    (moved("north", 2, "west", 5), "ring_clk is on the north side, not west"),
    (moved("east", 21), "FAIL pads: 1 pads are not in the pad map, such as pad_21_east"),
])
def test_pads_against_bad_map_fail(tmp_path, pads, message):
    code, output = run_check(tmp_path, pads=pads)
    assert code == 1, output
    assert message in output
    assert output.count("FAIL") == 1, output


def test_wrong_cell_in_map_fails(tmp_path):
    text = re.sub(r"(u_vdd_s1 +)sg13g2_IOPadVdd ", r"\1sg13g2_IOPadVss ", pad_map_text(PADS))
    code, output = run_check(tmp_path, pad_map=text)
    assert code == 1, output
    assert "u_vdd_s1 is a sg13g2_IOPadVdd, not sg13g2_IOPadVss" in output


@pytest.mark.parametrize("edit, message", [
    (lambda text: text.replace("Signal", "Net   "), "no table with the columns"),
    (lambda text: text.replace("north 3 ", "north x "), "can't parse"),
    (lambda text: text.replace("north 3 ", "north 2 "), "north 2 given twice"),
    (lambda text: text.replace("south 4 ", "south 14"), "south pads are numbered"),
    (lambda text: "", "no table with the columns"),
])
def test_unreadable_map_fails(tmp_path, edit, message):
    code, output = run_check(tmp_path, pad_map=edit(pad_map_text(PADS)))
    assert code == 2, output
    assert message in output


def test_missing_map_fails(tmp_path):
    def_text, chain_text = layout()
    (tmp_path / "place.def").write_text(def_text)
    (tmp_path / "scan_chains.txt").write_text(chain_text)
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(tmp_path / "place.def"),
                             "--chains", str(tmp_path / "scan_chains.txt"), "--settings", str(SETTINGS),
                             "--pad-map", str(tmp_path / "pad_map.rst")], capture_output=True, text=True)
    assert result.returncode == 2
    assert "FAIL inputs:" in result.stdout and "pad_map.rst" in result.stdout
