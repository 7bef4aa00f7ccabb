import sys

import odb

source, target, banned_list = sys.argv[1:4]
with open(banned_list) as handle:
    banned = {line.strip() for line in handle if line.strip()}

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
site = 480

# OUTLINE
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + site, die.yMax()))
core = block.getCoreArea()
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() - 3780))

# MACRO AND PARTITION VIEW
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
x, y = macros[0].getLocation()
status = macros[0].getPlacementStatus()
macros[0].setPlacementStatus("PLACED")
macros[0].setLocation(x + 10 * site, y)
macros[0].setPlacementStatus(status)
for inst in macros:
    master = inst.getMaster()
    if not master.getName().startswith("RM_IHPSG13_"):
        master.setWidth(master.getWidth() + site)
        break

# PIN
bterm = sorted((bterm for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"), key=lambda bterm: bterm.getName())[0]
bpin = list(bterm.getBPins())[0]
box = list(bpin.getBoxes())[0]
layer, shape = box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())
odb.dbBPin.destroy(bpin)
moved = odb.dbBPin.create(bterm)
odb.dbBox.create(moved, layer, shape[0] + 2 * site, shape[1], shape[2] + 2 * site, shape[3])
moved.setPlacementStatus("PLACED")

# CELLS
# One cell in five of unbanned masters moves by a site, so 80% stay unchanged.
cells = sorted((inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()
                and inst.getMaster().getName() not in banned), key=lambda inst: inst.getName())
for inst in cells[::5]:
    x, y = inst.getLocation()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + site, y)
    inst.setPlacementStatus(status)

odb.write_db(database, target)
print(f"altered copy {target}: die, core, {macros[0].getName()}, {bterm.getName()} and {len(cells[::5])} of {len(cells)} cells moved")
