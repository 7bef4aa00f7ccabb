import os
import re
import sys

import klayout.db as db

level = os.environ["LEVEL"]
build = f"build/{level}"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_views = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
blocks = os.environ.get("BLOCKS", "").split()


def fail(message):
    print(f"FLOW FAIL: {message}")
    sys.exit(1)


with open(f"{build}/6_final.def") as handle:
    definition = handle.read()
srams = sorted(set(re.findall(r"\bRM_IHPSG13_\w+", definition)))

# LIBRARIES
# Every LEF is named with its full path, since the reader otherwise looks for LEFs beside the
# DEF and streams the wires without their vias.
lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
lefs += [f"{sram_views}/lef/{sram}.lef" for sram in srams]
lefs += [os.path.abspath(f"build/{block}/5_abstract/{block}.lef") for block in blocks]
gds_files = [f"{platform}/gds/sg13g2_stdcell.gds"]
gds_files += [f"{sram_views}/gds/{sram}.gds" for sram in srams]
gds_files += [f"build/{block}/6_final.gds" for block in blocks]
for path in lefs + gds_files:
    if not os.path.exists(path):
        fail(f"{path} is missing")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = f"{platform}/sg13g2.map"
config.read_lef_with_def = False
config.lef_files = lefs
config.dbu = 0.001

# DEF
layout = db.Layout()
layout.read(f"{build}/6_final.def", options)
top = layout.cell(level)
if top is None:
    fail(f"the DEF holds no cell {level}")

# CELL LAYOUTS
# The cells that the DEF made from LEF are emptied and filled again from the kit's GDS, except
# the vias that the reader built from the technology LEF.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# Cells that come again in a later file, such as the partition's own copies of the kit's cells,
# replace the earlier ones rather than doubling their shapes.
stream_options = db.LoadLayoutOptions()
stream_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, stream_options)

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(level)
final_top.copy_tree(top)

# CHECKS
# The SRAMs' bit-cell children are empty in the kit's GDS on purpose.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and not allowed_empty.match(cell.name)]
if empty:
    fail(f"{len(empty)} cells have no layout, for example {empty[0]}")
orphans = [cell.name for cell in final.each_cell() if cell.name != level and cell.parent_cells() == 0]
if orphans:
    fail(f"{len(orphans)} cells are not placed under {level}, for example {orphans[0]}")

final.write(f"{build}/6_final.gds")
print(f"wrote {build}/6_final.gds with {final.cells()} cells")
