# =============================================================================
# test_check_floorplan.py  Floorplan check on good and bad layouts
# =============================================================================

import pathlib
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


def pad_cell(name):
    if name.startswith("u_"):
        return PAD_CELLS[name[2:].split("_")[0]]
    outputs = ("in_stall", "trk", "ring_out", "fault")
    return PAD_CELLS["out" if name.startswith(outputs) else "in"]


def layout(swap_pads=False, rotate_bank=None, cell_in_halo=False, break_chain=False, narrow_core=False):
    """DEF text and chain list of a layout that meets every target unless told otherwise"""
    components = []
    nets = {}
    port_pad = {}

    def connect(net, component, pin):
        nets.setdefault(net, []).append((component, pin))

    # Pads, signal ones named by their port
    for side, names in check_floorplan.PAD_MAP.items():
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

    core_top = CORE[3] - (300 if narrow_core else 0)
    rows = [f"ROW row_{i} CoreSite {CORE[0] * 1000} {y * 1000} N DO {(CORE[2] - CORE[0]) * 1000 // 480} BY 1 STEP 480 0 ;"
            for i, y in enumerate(range(CORE[1], core_top, 4))]
    text = ["VERSION 5.8 ;", "DESIGN mallee_dsf ;", "UNITS DISTANCE MICRONS 1000 ;",
            f"DIEAREA ( 0 0 ) ( {DIE[0] * 1000} {DIE[1] * 1000} ) ;", *rows,
            f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, orient in components:
        text.append(f"    - {name} {master} + FIXED ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;")
    text += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for net, pins in nets.items():
        text.append(f"    - {net} " + " ".join(f"( {c} {p} )" for c, p in pins) + " + USE SIGNAL ;")
    text += ["END NETS", "END DESIGN", ""]
    return "\n".join(text), "".join(chains)


def run_check(tmp_path, settings=None, **bad):
    def_text, chain_text = layout(**bad)
    (tmp_path / "place.def").write_text(def_text)
    (tmp_path / "scan_chains.txt").write_text(chain_text)
    settings_file = tmp_path / "settings.tcl"
    settings_file.write_text(settings if settings is not None else SETTINGS.read_text())
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(tmp_path / "place.def"),
                             "--chains", str(tmp_path / "scan_chains.txt"), "--settings", str(settings_file)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout


def test_good_layout_passes(tmp_path):
    code, output = run_check(tmp_path)
    assert code == 0, output
    assert output.count("PASS") == 6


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


def test_signal_layer_above_metal5_fails(tmp_path):
    settings = SETTINGS.read_text().replace("set signal_layer_max    Metal5", "set signal_layer_max    TopMetal1")
    code, output = run_check(tmp_path, settings=settings)
    assert code == 1
    assert "FAIL routing layers:" in output


def test_missing_layout_fails(tmp_path):
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(tmp_path / "none.def"),
                             "--chains", str(tmp_path / "none.txt")], capture_output=True, text=True)
    assert result.returncode != 0
