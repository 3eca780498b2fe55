#==============================================================================
# fill.py  Tiled metal, active and poly fill for density
#==============================================================================

import sys
import time

import pya

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

# Metal fill by layer, in um: a pass of large boxes, then one of small boxes
# in what is left; space between boxes and keep-out from drawn shapes
METAL_FILL = [
    # name        layer  large        small        space  keep
    ("Metal1",      8,   (4.0, 2.0),  (1.0, 1.0),  0.60,  0.50),
    ("Metal2",     10,   (2.0, 4.0),  (1.0, 1.0),  0.60,  0.50),
    ("Metal3",     30,   (4.0, 2.0),  (1.0, 1.0),  1.00,  0.50),
    ("Metal4",     50,   (2.0, 4.0),  (1.0, 1.0),  1.00,  0.50),
    ("Metal5",     67,   (4.0, 2.0),  (1.0, 1.0),  1.00,  0.50),
    ("TopMetal1", 126,   (7.0, 7.0),  (5.0, 5.0),  3.50,  3.50),
    ("TopMetal2", 134,   (7.0, 7.0),  (5.0, 5.0),  3.50,  3.50),
]

# Least space between fill shapes of one layer (the kit's xFil.b rules); fill
# boxes of neighbouring free areas lie on grids of their own and can come
# closer, so such boxes are taken out again
FILL_SPACE = {8: 0.42, 10: 0.42, 30: 0.42, 50: 0.42, 67: 0.42, 126: 3.0, 134: 3.0,
              1: 0.42, 5: 0.80}

# The macros' own layout fills Metal1 to Metal4 over them
MACRO_LAYERS = {8, 10, 30, 50}

# Active and poly fill share a unit: an Activ box with a GatPoly bar beside it.
# They never overlap, so the end cap rule of poly over active fill cannot
# apply.
ACTIV_BOX     = (3.4, 3.4)
POLY_BOX      = (3.4, 1.6)
UNIT_GAP      = 0.7
UNIT_SPACE    = (1.0, 0.8)
FRONT_KEEP    = 1.6

FILL_DATATYPE = 22
DRAWN         = 0
PIN           = 2
WINDOW        = 800.0
TILE          = 20.0
THREADS       = 8

DENSITY_LIMITS = {
    # name         global min, global max, window min, window max
    "Activ":     (0.35, 0.55, 0.25, 0.65),
    "GatPoly":   (0.15, 1.00, 0.00, 1.00),
    "Metal1":    (0.35, 0.60, 0.25, 0.75),
    "Metal2":    (0.35, 0.60, 0.25, 0.75),
    "Metal3":    (0.35, 0.60, 0.25, 0.75),
    "Metal4":    (0.35, 0.60, 0.25, 0.75),
    "Metal5":    (0.35, 0.60, 0.25, 0.75),
    "TopMetal1": (0.25, 0.70, 0.00, 1.00),
    "TopMetal2": (0.25, 0.70, 0.00, 1.00),
}

DENSITY_LAYERS = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30,
    "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}

# Marks that keep fill away
TRANS_LAYER   = (26, 0)
NOFILL_TYPE   = 23
NO_METAL_FILL = (160, 0)

started = time.time()


def log(text):
    print(f"Fill: {text} ({time.time() - started:.0f} s)", flush=True)


def fail(text):
    print(f"Fill: error, {text}")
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


def layer_index(layer, datatype):
    return layout.layer(layer, datatype)


# Blocks keep their own layout: macros, pads, bond pads and the seal ring
macro_cells = set()
pad_cells = set()
seal_cells = set()
for cell in layout.each_cell():
    if cell.name.startswith("RM_IHPSG13"):
        macro_cells.add(cell.cell_index())
    elif cell.name.startswith("sg13g2_IOPad") or cell.name.startswith("sg13g2_Corner") \
            or cell.name.startswith("sg13g2_Filler") or cell.name.startswith("bondpad"):
        pad_cells.add(cell.cell_index())
    elif cell.name.startswith("sealring"):
        seal_cells.add(cell.cell_index())
if not macro_cells or not pad_cells or not seal_cells:
    fail("macros, pads or seal ring not found")

macro_boxes = pya.Region()
pad_boxes = pya.Region()
cell_boxes = pya.Region()
for instance in top.each_inst():
    index = instance.cell_index
    if index in macro_cells:
        macro_boxes.insert(instance.bbox())
    elif index in pad_cells:
        pad_boxes.insert(instance.bbox())
    elif index not in seal_cells and not layout.cell(index).name.startswith("VIA"):
        cell_boxes.insert(instance.bbox())
macro_boxes.merge()
pad_boxes.merge()

# Inside of the seal ring
seal = pya.Region(top.begin_shapes_rec(layer_index(39, 0))).merged()
inside = seal.holes()
if inside.is_empty():
    fail("the seal ring has no inside")
log(f"{macro_boxes.count()} macros, {pad_boxes.count()} pad boxes, {cell_boxes.count()} cells")


def drawn(layer, skip):
    """Flat drawn shapes of a layer, blocks in skip left out."""
    region = pya.Region()
    for datatype in (DRAWN, PIN):
        iterator = top.begin_shapes_rec(layer_index(layer, datatype))
        if skip:
            iterator.unselect_cells(list(skip))
        region += pya.Region(iterator)
    return region.merged()


def marks(layer, datatype):
    return pya.Region(top.begin_shapes_rec(layer_index(layer, datatype)))


trans = marks(*TRANS_LAYER)
no_metal = marks(*NO_METAL_FILL)


def fill_cell(name, boxes):
    cell = layout.create_cell(name)
    for layer, box in boxes:
        cell.shapes(layer_index(layer, FILL_DATATYPE)).insert(box)
    return cell


def fill(region, cell, footprint, space):
    """Boxes on a grid in each part of the region; returns what is left clear
    of them by space."""
    left = pya.Region()
    step_x = pya.Vector(footprint.width() + space, 0)
    step_y = pya.Vector(0, footprint.height() + space)
    top.fill_region(region, cell.cell_index(), footprint, step_x, step_y, None,
                    left, pya.Vector(space, space), None)
    return left


def drop_close(cells, layer, space):
    """Takes out the fill boxes of a layer that lie closer than space to
    another one; returns how many were taken out."""
    indices = {cell.cell_index() for cell in cells}
    fill_layer = layer_index(layer, FILL_DATATYPE)
    half = um(space) // 2
    boxes = pya.Region()
    boxes.merged_semantics = False
    iterator = top.begin_shapes_rec(fill_layer)
    iterator.unselect_all_cells()
    iterator.select_cells(list(indices))
    boxes.insert(pya.Region(iterator))
    grown = boxes.sized(half)
    grown.merged_semantics = False
    log(f"layer {layer}: {grown.count()} fill boxes")
    close = grown.merged(False, 2)
    log(f"layer {layer}: {close.count()} places with boxes too close")
    if close.is_empty():
        return 0
    bad = grown.interacting(close)
    bad.merged_semantics = False
    bad_boxes = {(polygon.bbox().left + half, polygon.bbox().bottom + half,
                  polygon.bbox().right - half, polygon.bbox().top - half) for polygon in bad.each()}
    # The instances, single or arrays, that hold a box to be taken out
    instances = {}
    outlines = pya.Region()
    outlines.merged_semantics = False
    for instance in top.each_inst():
        if instance.cell_index in indices:
            box = instance.bbox()
            instances.setdefault((box.left, box.bottom, box.right, box.top), []).append(instance)
            outlines.insert(box)
    touched = []
    for polygon in outlines.interacting(bad).each():
        box = polygon.bbox()
        touched += instances.pop((box.left, box.bottom, box.right, box.top), [])
    taken = 0
    for instance in touched:
        cell = layout.cell(instance.cell_index)
        own = cell.bbox_per_layer(fill_layer)
        array = instance.cell_inst
        elements = [trans for trans in array.each_trans()] if array.is_regular_array() else [array.trans]
        keep = []
        for trans in elements:
            box = own.transformed(trans)
            if (box.left, box.bottom, box.right, box.top) in bad_boxes:
                taken += 1
            else:
                keep.append(trans)
        if len(keep) == len(elements):
            continue
        for trans in keep:
            top.insert(pya.CellInstArray(instance.cell_index, trans))
        instance.delete()
    if taken != len(bad_boxes):
        fail(f"layer {layer}: {len(bad_boxes)} fill boxes too close, {taken} taken out")
    return taken


# ------------------------------------------------------------------------------
# Density
# ------------------------------------------------------------------------------

class TileAreas(pya.TileOutputReceiver):
    """Area of each tile, by tile position."""

    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.values[(ix, iy)] = obj


def tile_areas(layer):
    """Drawn and fill area of a layer in square tiles of TILE um."""
    die = top.dbbox()
    processor = pya.TilingProcessor()
    processor.threads = THREADS
    processor.input("drawn", layout, top.cell_index(), pya.LayerInfo(layer, DRAWN))
    processor.input("fill", layout, top.cell_index(), pya.LayerInfo(layer, FILL_DATATYPE))
    processor.tile_size(TILE, TILE)
    processor.tile_origin(die.left, die.bottom)
    processor.frame = die
    receiver = TileAreas()
    processor.output("areas", receiver)
    processor.queue("_output(areas, to_f((drawn + fill).area(_tile.bbox)))")
    processor.execute("density")
    columns = max(ix for ix, _ in receiver.values) + 1
    rows = max(iy for _, iy in receiver.values) + 1
    return [[receiver.values[(ix, iy)] * dbu * dbu for iy in range(rows)] for ix in range(columns)]


def density_table(title):
    """Global density and the range over windows at every tile step."""
    die = top.dbbox()
    span = int(round(WINDOW / TILE))
    lines = [title, f"{'layer':10s} {'global':>8s} {'window min':>11s} {'window max':>11s}  limits"]
    faults = 0
    for name, layer in DENSITY_LAYERS.items():
        areas = tile_areas(layer)
        columns, rows = len(areas), len(areas[0])
        total = sum(map(sum, areas)) / (die.width() * die.height())
        windows = []
        for x in range(columns - span + 1):
            strip = [sum(areas[x + dx][y] for dx in range(span)) for y in range(rows)]
            for y in range(rows - span + 1):
                windows.append(sum(strip[y:y + span]) / (WINDOW * WINDOW))
        low, high, window_low, window_high = DENSITY_LIMITS[name]
        ok = low <= total <= high and min(windows) >= window_low and max(windows) <= window_high
        faults += 0 if ok else 1
        lines.append(f"{name:10s} {100 * total:7.1f}% {100 * min(windows):10.1f}% {100 * max(windows):10.1f}%"
                     f"  {100 * low:.0f}-{100 * high:.0f}%, windows {100 * window_low:.0f}-{100 * window_high:.0f}%"
                     f"{'' if ok else '  FAIL'}")
        log(f"{name} density {100 * total:.1f}%")
    return lines, faults


before, _ = density_table("Before fill")

# ------------------------------------------------------------------------------
# Metal fill
# ------------------------------------------------------------------------------

for name, layer, large, small, space, keep in METAL_FILL:
    skip = set(pad_cells) | seal_cells
    blocked = pad_boxes.sized(um(keep))
    if layer in MACRO_LAYERS:
        skip |= macro_cells
        blocked += macro_boxes.sized(um(keep))
    free = inside.sized(-um(keep)) - blocked - drawn(layer, skip).sized(um(keep)) \
        - trans.sized(um(1.0 + keep)) - marks(layer, NOFILL_TYPE) - no_metal
    cells = []
    for size in (large, small):
        width, height = (um(value) for value in size)
        cell = fill_cell(f"fill_{name}_{size[0]:g}x{size[1]:g}", [(layer, pya.Box(0, 0, width, height))])
        free = fill(free, cell, pya.Box(0, 0, width, height), um(space))
        cells.append(cell)
    taken = drop_close(cells, layer, FILL_SPACE[layer])
    log(f"{name} filled, {taken} boxes too close to another taken out")

# ------------------------------------------------------------------------------
# Active and poly fill
# ------------------------------------------------------------------------------

# Outside every cell: the filler cells carry active and poly of their own
activ_w, activ_h = (um(value) for value in ACTIV_BOX)
poly_w, poly_h = (um(value) for value in POLY_BOX)
gap = um(UNIT_GAP)
space_x, space_y = (um(value) for value in UNIT_SPACE)
unit = fill_cell("fill_Activ_GatPoly", [
    (1, pya.Box(space_x // 2, space_y // 2, space_x // 2 + activ_w, space_y // 2 + activ_h)),
    (5, pya.Box(space_x // 2, space_y // 2 + activ_h + gap,
                space_x // 2 + poly_w, space_y // 2 + activ_h + gap + poly_h)),
])
unit_box = pya.Box(0, 0, activ_w + space_x, activ_h + gap + poly_h + space_y)

# Cell outlines stand for the wells, diffusion and poly inside them
front_blocked = (cell_boxes + macro_boxes + pad_boxes).merged()
front_free = inside.sized(-um(FRONT_KEEP)) - front_blocked.sized(um(FRONT_KEEP)) \
    - trans.sized(um(FRONT_KEEP)) - marks(1, NOFILL_TYPE) - marks(5, NOFILL_TYPE)
fill(front_free, unit, unit_box, 0)
taken = drop_close([unit], 1, FILL_SPACE[1]) + drop_close([unit], 5, FILL_SPACE[5])
log(f"Activ and GatPoly filled, {taken} units too close to another taken out")

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

after, faults = density_table("After fill")
with open(report, "w") as handle:                   # noqa: F821
    handle.write("\n".join(before + [""] + after) + "\n")
print("\n".join(after))

if faults:
    fail(f"{faults} layers miss their density limits")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output_file, save)                     # noqa: F821
log(f"wrote {output_file}")                         # noqa: F821
