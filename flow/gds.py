#==============================================================================
# gds.py  Stream of the final layout with cells and seal ring
#==============================================================================

import re
import sys

import pya

# Cells that the SRAM layout leaves empty on purpose
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_"
                           r"(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def fail(message):
    print(f"Gds: error, {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Layout from DEF
# ------------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.map_file = layer_map                         # noqa: F821
config.lef_files = lefs.split()                     # noqa: F821
config.read_lef_with_def = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_lef_labels = True
config.produce_fills = True

# Cell outlines would land on the chip boundary layer, which the density
# rules take for the die
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False

layout = pya.Layout()
layout.read(def_file, options)                      # noqa: F821
top_cell = layout.cell(top)                         # noqa: F821
if top_cell is None:
    fail(f"no cell {top} in the DEF")               # noqa: F821

# Abstract views go; the vias that the DEF made stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# ------------------------------------------------------------------------------
# Cell, macro and pad layouts
# ------------------------------------------------------------------------------

for path in gds_files.split():                      # noqa: F821
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)                # noqa: F821
merged_top.copy_tree(top_cell)

empty = [cell.name for cell in merged.each_cell()
         if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name)]
if empty:
    fail(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# ------------------------------------------------------------------------------
# Seal ring
# ------------------------------------------------------------------------------

known = {cell.cell_index() for cell in merged.each_cell()}
merged.read(seal)                                   # noqa: F821
seal_tops = [cell for cell in merged.top_cells() if cell.cell_index() not in known]
if len(seal_tops) != 1:
    fail(f"expected one seal ring cell, found {len(seal_tops)}")
merged_top.insert(pya.CellInstArray(seal_tops[0].cell_index(), pya.Trans()))

if len(merged.top_cells()) != 1:
    fail(f"{len(merged.top_cells())} top cells")

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

box = merged_top.dbbox()
print(f"Gds: top {merged_top.name}, {merged.cells()} cells, "
      f"{box.width():.2f} x {box.height():.2f} um")
save = pya.SaveLayoutOptions()
save.write_context_info = False
merged.write(output, save)                          # noqa: F821
print(f"Gds: wrote {output}")                       # noqa: F821
