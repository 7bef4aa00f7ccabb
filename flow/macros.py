import os
import re
import sys

from openroad import Design, Tech

level = os.environ["LEVEL"]
build = f"build/{level}"

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_floorplan.odb")
design.evalTclString(f"source flow/settings/{level}.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def tcl(expression):
    return design.evalTclString(expression)


def fail(message):
    print(f"FLOW FAIL: {message}")
    sys.exit(1)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def snap_up(value, pitch):
    return -(-value // pitch) * pitch


core = block.getCoreArea()
grid = tech.getDB().getTech().getManufacturingGrid()

# Hardened blocks stand on the routing grid so that their pins meet the tracks of this level.
# SRAMs only need the manufacturing grid, since their pins are off the tracks anyway.
track_pitch_x = round(float(tcl("set block_grid_x")) * dbu)
track_pitch_y = round(float(tcl("set block_grid_y")) * dbu)
halo = round(float(tcl("set macro_halo")) * dbu)

# PLACEMENT BY GROUP
placed = []
for index in range(int(tcl("llength $macro_groups"))):
    group = f"[lindex $macro_groups {index}]"
    pattern = tcl(f"lindex {group} 0")
    direction = tcl(f"lindex {group} 1")
    x = round(float(tcl(f"lindex {group} 2")) * dbu)
    y = round(float(tcl(f"lindex {group} 3")) * dbu)
    orientations = tcl(f"lindex {group} 4").split()
    gaps = [round(float(gap) * dbu) for gap in tcl(f"lindex {group} 5").split()]

    regex = re.compile(pattern.replace("*", ".*") + "$")
    instances = sorted(
        (inst for inst in block.getInsts() if regex.match(inst.getMaster().getName())),
        key=lambda inst: natural_key(inst.getName()),
    )
    if len(instances) != len(orientations):
        fail(f"{len(instances)} instances of {pattern}, but the settings place {len(orientations)}")
    order = [int(position) for position in tcl(f"lindex {group} 6").split()] or list(range(len(instances)))
    if sorted(order) != list(range(len(instances))):
        fail(f"the order {order} of {pattern} is not a permutation of its {len(instances)} instances")
    instances = [instances[position] for position in order]

    for position, inst in enumerate(instances):
        master = inst.getMaster()
        width = master.getWidth()
        height = master.getHeight()
        is_block = master.getType() == "BLOCK" and not master.getName().startswith("RM_IHPSG13_")

        left = x
        bottom = y - height if direction == "column" else y

        if is_block:
            left = snap_up(left, track_pitch_x)
            bottom = snap_up(bottom, track_pitch_y)
        else:
            left = round(left / grid) * grid
            bottom = round(bottom / grid) * grid

        inst.setOrient(orientations[position])
        inst.setLocation(left, bottom)
        inst.setPlacementStatus("FIRM")
        placed.append(inst)
        print(f"{inst.getName():40s} {master.getName():34s} {orientations[position]:3s} "
              f"{left / dbu:9.3f} {bottom / dbu:9.3f}")

        if position < len(gaps):
            if direction == "column":
                y = bottom - gaps[position]
            else:
                x = left + width + gaps[position]

# LEGALITY
for inst in placed:
    box = inst.getBBox()
    name = inst.getName()
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"{name} lies outside the core")
    if box.xMin() % grid or box.yMin() % grid:
        fail(f"{name} is off the manufacturing grid")
for first in range(len(placed)):
    for second in range(first + 1, len(placed)):
        a = placed[first].getBBox()
        b = placed[second].getBBox()
        if a.xMin() - halo < b.xMax() and b.xMin() - halo < a.xMax() and a.yMin() - halo < b.yMax() and b.yMin() - halo < a.yMax():
            fail(f"{placed[first].getName()} and {placed[second].getName()} overlap within their halo")

# ROWS UNDER MACROS
tcl(f"cut_rows -halo_width_x {halo / dbu} -halo_width_y {halo / dbu}")

design.writeDb(f"{build}/2_2_macros.odb")
