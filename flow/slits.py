#==============================================================================
# slits.py  Slits in metal wider than the kit allows without one
#==============================================================================
#
# The kit's rule Slt.c allows no metal wider than 30 um in every direction
# without a slit. On this chip that is where the supply feeds leave the core
# ring towards the supply pads on TopMetal1 and TopMetal2. A slit is drawn on
# the metal's slit datatype, in the chip's own wiring only (never in a pad,
# macro or the seal ring), 1 um inside its metal and clear of the vias below
# and above it. The script finds the wide parts as the kit's rule does, puts
# square slits on a grid into them, and stops with an error if any wide part
# is left or the slits cover less than 6 % of a plate (Slt.i).
#
# The figures of each plate that got slits go to an optional report, for the
# grid current check: its layer, net, box, and the largest share of its
# cross-section that the slits take for a current along x and along y.
#
# klayout -zz -r flow/slits.py -rd input_file=IN.gds -rd output_file=OUT.gds
#         [-rd report=SLITS.rpt] [-rd slit_pitch=UM]

import sys
import time

import pya

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

# Slt.a (at least 2.8 um), Slt.b (at most 20 um), Slt.f (1 um of metal
# around), Slt.h (0.3 um to Cont and Via1 to Via4, 1 um to TopVia1 and
# TopVia2; kept here with some margin)
SLIT_DATATYPE = 24
SLIT_BOX      = (4.0, 4.0)
SLIT_PITCH    = float(globals().get("slit_pitch", 8.0))
SLIT_WIDE     = 30.0
# Slt.i: slits cover at least 6 % of any plate of metal larger than 35 x 35 um
PLATE         = 35.0
PLATE_SLITS   = 0.06
SLIT_ENCLOSE  = 1.0
SLIT_LAYERS = [
    # name        layer  vias below and above  via space
    ("Metal1",      8,   (6, 19),              0.5),
    ("Metal2",     10,   (19, 29),             0.5),
    ("Metal3",     30,   (29, 49),             0.5),
    ("Metal4",     50,   (49, 66),             0.5),
    ("Metal5",     67,   (66, 125),            0.5),
    ("TopMetal1", 126,   (125, 133),           1.2),
    ("TopMetal2", 134,   (133,),               1.2),
]
DRAWN         = 0
PIN           = 2
PAD_OPENING   = (41, 0)
ACUTE_LIMIT   = 3                                   # sizing mode of the kit's rule
NET_PROPERTY  = 1                                   # net name on the DEF's routing
REPORT        = globals().get("report")

started = time.time()


def log(text):
    print(f"Slits: {text} ({time.time() - started:.0f} s)", flush=True)


def fail(text):
    print(f"Slits: error, {text}", flush=True)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

layout = pya.Layout()
layout.read(input_file)                             # noqa: F821
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Blocks keep their own layout; the seal ring's outline is the whole die, so
# only its shapes are left out, not its box
blocks = set()
seal = set()
for cell in layout.each_cell():
    if cell.name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        blocks.add(cell.cell_index())
    elif cell.name.startswith("sealring"):
        seal.add(cell.cell_index())
if not blocks or not seal:
    fail("macros, pads or seal ring not found")


def flat(layer, datatype):
    return pya.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))


def own_metal(layer):
    """The chip's own wiring of a layer, without the blocks' metal. Feeds
    reach over the pad cells to their pins, so block outlines are not left
    out as a whole."""
    region = pya.Region()
    blocked = pya.Region()
    for datatype in (DRAWN, PIN):
        iterator = top.begin_shapes_rec(layout.layer(layer, datatype))
        iterator.unselect_cells(list(blocks | seal))
        region += pya.Region(iterator)
        iterator = top.begin_shapes_rec(layout.layer(layer, datatype))
        iterator.unselect_all_cells()
        iterator.select_cells(list(blocks | seal))
        blocked += pya.Region(iterator)
    return region.merged() - blocked.merged().sized(um(SLIT_ENCLOSE))


def wide_parts(metal):
    """The parts of metal wider than SLIT_WIDE in every direction, found as
    the kit's rule finds them."""
    return metal.sized(-um(3.0), ACUTE_LIMIT).sized(-um(SLIT_WIDE / 2 - 3.0), ACUTE_LIMIT) \
        .sized(um(SLIT_WIDE / 2), ACUTE_LIMIT)


def plate_net(layer, plate):
    """Net of the chip's own routing in a plate, from the DEF's net property"""
    nets = set()
    region = pya.Region(plate)
    for shape in top.shapes(layout.layer(layer, DRAWN)).each_overlapping(plate.bbox()):
        if shape.prop_id and not (region & pya.Region(shape.polygon)).is_empty():
            value = shape.property(NET_PROPERTY)
            if value is not None:
                nets.add(str(value))
    if len(nets) != 1:
        fail(f"plate at {plate.bbox().to_dtype(dbu)} on layer {layer} has nets {sorted(nets)}")
    return nets.pop()


def cross_loss(plate, slits, along_x):
    """Largest share of the plate's cross-section that slits take, for a
    current along x (cuts at constant x) or along y"""
    region = pya.Region(plate)
    bbox = plate.bbox()
    levels = set()
    for polygon in list(region.each()) + list(slits.each()):
        for point in polygon.each_point_hull():
            levels.add(point.x if along_x else point.y)
    levels = sorted(level for level in levels
                    if (bbox.left if along_x else bbox.bottom) <= level < (bbox.right if along_x else bbox.top))
    worst = 0.0
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) // 2
        line = pya.Box(middle, bbox.bottom, middle + 1, bbox.top) if along_x else \
            pya.Box(bbox.left, middle, bbox.right, middle + 1)
        metal = (region & pya.Region(line)).area()
        if metal:
            worst = max(worst, (slits & pya.Region(line)).area() / metal)
    return worst


# ------------------------------------------------------------------------------
# Slits
# ------------------------------------------------------------------------------

openings = flat(*PAD_OPENING).merged()
slit_w, slit_h = (um(value) for value in SLIT_BOX)
total = 0
figures = []
for name, layer, vias, via_space in SLIT_LAYERS:
    metal = flat(layer, DRAWN).merged()
    metal = metal.with_bbox_min(um(SLIT_WIDE), None, False) - openings
    wide = wide_parts(metal)
    if wide.is_empty():
        log(f"{name}: no metal wider than {SLIT_WIDE:g} um")
        continue
    allowed = (own_metal(layer).sized(-um(SLIT_ENCLOSE)) - openings.sized(um(SLIT_ENCLOSE))) \
        & wide.sized(um(SLIT_WIDE))
    for via in vias:
        allowed -= flat(via, DRAWN).sized(um(via_space))
    cell = layout.create_cell(f"slit_{name}")
    cell.shapes(layout.layer(layer, SLIT_DATATYPE)).insert(pya.Box(0, 0, slit_w, slit_h))
    top.fill_region(allowed, cell.cell_index(), pya.Box(0, 0, slit_w, slit_h),
                    pya.Vector(um(SLIT_PITCH), 0), pya.Vector(0, um(SLIT_PITCH)), None, None,
                    pya.Vector(0, 0), None)
    slits = flat(layer, SLIT_DATATYPE)
    left = wide_parts(metal - slits)
    if not left.is_empty():
        fail(f"{name}: {left.count()} parts still wider than {SLIT_WIDE:g} um without a slit, "
             f"first at {left.bbox().to_dtype(dbu)}")
    plates = flat(layer, DRAWN).merged().sized(-um(PLATE / 2)).sized(um(PLATE / 2))
    lowest = None
    for plate in plates.each():
        plate_region = pya.Region(plate)
        share = (slits & plate_region).area() / plate_region.area()
        if (slits & plate_region).is_empty():
            continue
        lowest = share if lowest is None else min(lowest, share)
        if share < PLATE_SLITS:
            fail(f"{name}: slits cover {100 * share:.1f} % of the plate at {plate.bbox().to_dtype(dbu)}, "
                 f"under {100 * PLATE_SLITS:.0f} %")
    total += slits.count()
    log(f"{name}: {wide.count()} wide parts, {slits.count()} slits, "
        f"at least {100 * (lowest or 0):.1f} % of each slit plate")

    # Figures of each slit plate wider than the rule's limit
    wide_plates = flat(layer, DRAWN).merged().sized(-um(SLIT_WIDE / 2)).sized(um(SLIT_WIDE / 2))
    for plate in wide_plates.each() if REPORT else ():
        plate_slits = slits & pya.Region(plate)
        if plate_slits.is_empty():
            continue
        figures.append((name, plate_net(layer, plate), plate.bbox().to_dtype(dbu),
                        plate_slits.area() / plate.area(),
                        cross_loss(plate, plate_slits, True), cross_loss(plate, plate_slits, False)))

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output_file, save)                     # noqa: F821
log(f"{total} slits, wrote {output_file}")          # noqa: F821

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

if REPORT:
    lines = ["# Generated by flow/slits.py from " + input_file,                                # noqa: F821
             "# Plates wider than %g um with slits. loss_x and loss_y are the largest share" % SLIT_WIDE,
             "# of the plate's cross-section that slits take for a current along x and y.",
             "%-10s %-8s %10s %10s %10s %10s %6s %6s %6s"
             % ("layer", "net", "x0", "y0", "x1", "y1", "area", "loss_x", "loss_y")]
    for name, net, box, area, loss_x, loss_y in figures:
        lines.append("%-10s %-8s %10.3f %10.3f %10.3f %10.3f %6.3f %6.3f %6.3f"
                     % (name, net, box.left, box.bottom, box.right, box.top, area, loss_x, loss_y))
    with open(REPORT, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    log(f"{len(figures)} slit plates, wrote {REPORT}")
