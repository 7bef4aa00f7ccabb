import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

level = os.environ["LEVEL"]
build = f"build/{level}"

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_2_macros.odb")
design.evalTclString(f"source flow/settings/{level}.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
layers = tech.getDB().getTech()


def tcl(expression):
    return design.evalTclString(expression)


def fail(message):
    print(f"FLOW FAIL: {message}")
    sys.exit(1)


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def matches(name, pattern):
    base, bit = split_name(name)
    selection = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", pattern)
    if selection:
        high, low = sorted((int(selection.group(2)), int(selection.group(3))), reverse=True)
        return fnmatch.fnmatchcase(base, selection.group(1)) and low <= bit <= high
    return fnmatch.fnmatchcase(base, pattern)


def snap(value, pitch):
    return round(value / pitch) * pitch


vertical = layers.findLayer(tcl("set pin_layer_vertical"))
horizontal = layers.findLayer(tcl("set pin_layer_horizontal"))
pin_width = vertical.getWidth()
pin_length = round(float(tcl("set pin_length")) * dbu)
pitch_x = round(float(tcl("set pin_pitch_x")) * dbu)
pitch_y = round(float(tcl("set pin_pitch_y")) * dbu)


def block_pin_x(bterm):
    # The x of the hardened block's pin on the same net, for pins that feed a block directly.
    net = bterm.getNet()
    for iterm in net.getITerms() if net else []:
        if iterm.getInst().getMaster().getType() == "BLOCK":
            box = iterm.getBBox()
            return (box.xMin() + box.xMax()) // 2
    return None


def place(bterm, side, position):
    if side in ("north", "south"):
        layer = vertical
        x = snap(position, pitch_x)
        y = die.yMax() - pin_length if side == "north" else die.yMin()
        box = (x - pin_width // 2, y, x + pin_width // 2, y + pin_length)
    else:
        layer = horizontal
        y = snap(position, pitch_y)
        x = die.xMax() - pin_length if side == "east" else die.xMin()
        box = (x, y - pin_width // 2, x + pin_length, y + pin_width // 2)
    for old in list(bterm.getBPins()):
        odb.dbBPin.destroy(old)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")
    return box


# ASSIGNMENT BY PREFIX
bterms = sorted(block.getBTerms(), key=lambda bterm: split_name(bterm.getName()))
assigned = {}
used = set()
for index in range(int(tcl("llength $pin_groups"))):
    group = f"[lindex $pin_groups {index}]"
    side = tcl(f"lindex {group} 0")
    mode = tcl(f"lindex {group} 1")
    patterns = tcl(f"lindex {group} 2").split()
    members = []
    for pattern in patterns:
        for bterm in bterms:
            if bterm.getName() not in used and matches(bterm.getName(), pattern):
                members.append(bterm)
                used.add(bterm.getName())
    if not members:
        fail(f"pin group {index} ({side}) matches no port")

    if mode == "align":
        for bterm in members:
            x = block_pin_x(bterm)
            if x is None:
                fail(f"{bterm.getName()} drives or reads no hardened block pin to align with")
            assigned[bterm.getName()] = (side, place(bterm, side, x))
        continue

    start = round(float(tcl(f"lindex {group} 3")) * dbu)
    end = round(float(tcl(f"lindex {group} 4")) * dbu)
    step = (end - start) / max(len(members) - 1, 1)
    for count, bterm in enumerate(members):
        assigned[bterm.getName()] = (side, place(bterm, side, start + count * step))

# CHECKS
missing = [bterm.getName() for bterm in bterms if bterm.getName() not in assigned]
if missing:
    fail(f"ports without a pin group: {' '.join(missing[:10])}")

positions = {}
for name, (side, box) in assigned.items():
    key = (side, box[0], box[1])
    if key in positions:
        fail(f"{name} and {positions[key]} share one pin position")
    positions[key] = name

for side in ("north", "south", "east", "west"):
    count = sum(1 for placed_side, _ in assigned.values() if placed_side == side)
    print(f"{side:6s} {count:4d} pins")

design.writeDb(f"{build}/2_3_pins.odb")
