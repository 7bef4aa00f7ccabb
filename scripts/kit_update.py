import argparse
import fnmatch
import os
import re
import shutil
import sys
import tempfile
import tkinter

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--set-rc", required=True)
parser.add_argument("--rules", required=True)
parser.add_argument("--settings", nargs="+", required=True)
parser.add_argument("--banned", nargs="+", required=True)
parser.add_argument("--layers", nargs="+", required=True)
parser.add_argument("--scale", type=float, required=True)
parser.add_argument("--corner-scales", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"KIT UPDATE FAIL: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as handle:
        return handle.read()


def scaled(value, scale=None):
    return f"{float(value) * (args.scale if scale is None else scale):.6E}"


# CELLS OF THE KIT
cells_by_view = {}
for path in args.liberty:
    cells_by_view[path] = set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", read(path), re.M))
for path in args.lef:
    cells_by_view[path] = set(re.findall(r"^MACRO\s+(\w+)", read(path), re.M))
for path, cells in cells_by_view.items():
    if not cells:
        fail(f"{path} holds no cell")
library = set.union(*cells_by_view.values())

# BANNED MASTERS
banned = []
for pattern in args.banned:
    matches = sorted(cell for cell in library if fnmatch.fnmatchcase(cell, pattern))
    if not matches:
        fail(f"pattern {pattern} matches no cell of {' '.join(sorted(cells_by_view))}")
    for cell in matches:
        missing = [path for path, cells in cells_by_view.items() if cell not in cells]
        if missing:
            fail(f"{cell} (pattern {pattern}) is missing from {' '.join(missing)}")
        if cell not in banned:
            banned.append(cell)

# CELL LISTS OF THE FLOW
# Each level's settings are sourced in a Tcl interpreter of their own, so that lists built with
# expr or list read as the flow reads them.
def level_lists(path):
    read(path)
    interpreter = tkinter.Tcl()
    interpreter.eval(f"source {{{os.path.abspath(path)}}}")
    lists = {}
    for name in ("dont_use_cells", "repair_dont_use", "cts_buffers", "cts_root_buffer", "fill_cells"):
        if interpreter.eval(f"info exists {name}") != "1":
            fail(f"{path} sets no {name}")
        lists[name] = interpreter.eval(f"set {name}").split()
    return lists


def added(cells, extra):
    return cells + [cell for cell in extra if cell not in cells]


def kept(name, cells):
    unknown = [cell for cell in cells if cell not in library]
    if unknown:
        fail(f"{name} names cells that the kit lacks: {' '.join(unknown)}")
    remaining = [cell for cell in cells if cell not in banned]
    if not remaining:
        fail(f"{name} holds only banned cells: {' '.join(cells)}")
    return remaining


ties = sorted(cell for cell in library if fnmatch.fnmatchcase(cell, "sg13g2_tie*"))
ties = kept("tie cells", ties)

level_names = [os.path.splitext(os.path.basename(path))[0] for path in args.settings]
ordered = ("dont_use_cells", "repair_dont_use", "hold_dont_use", "cts_dont_use", "tie_dont_use",
           "fill_dont_use", "cts_buffers", "cts_root_buffer", "tie_cells", "fill_cells")
per_level = {}
for level, path in zip(level_names, args.settings):
    flow = level_lists(path)
    lists = {}
    lists["dont_use_cells"] = added(flow["dont_use_cells"], banned)
    lists["repair_dont_use"] = added(flow["repair_dont_use"], banned)
    lists["hold_dont_use"] = added(added(flow["dont_use_cells"], flow["repair_dont_use"]), banned)
    lists["cts_dont_use"] = added(flow["dont_use_cells"], banned)
    lists["tie_dont_use"] = added(flow["dont_use_cells"], banned)
    lists["fill_dont_use"] = list(banned)
    lists["cts_buffers"] = kept(f"{path} cts_buffers", flow["cts_buffers"])
    if flow["cts_root_buffer"][0] in banned:
        fail(f"{path} takes the banned {flow['cts_root_buffer'][0]} as its clock root buffer")
    lists["cts_root_buffer"] = kept(f"{path} cts_root_buffer", flow["cts_root_buffer"])
    lists["tie_cells"] = ties
    lists["fill_cells"] = kept(f"{path} fill_cells", flow["fill_cells"])
    per_level[level] = lists

# LAYERS
routing_layers = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\s*;", read(args.tech_lef), re.M)
layer_numbers = {}
for layer in args.layers:
    if layer not in routing_layers:
        fail(f"layer {layer} is not a routing layer of {args.tech_lef}")
    layer_numbers[layer] = routing_layers.index(layer) + 1

# ESTIMATION RC
# set_wire_rc gives the wire of a net that has no layer yet. The platform fits it to routes on
# the lower metals, all of them among the raised layers, so its capacitance is raised too.
rc_lines = []
rc_layers = set()
wire_kinds = set()
for line in read(args.set_rc).splitlines():
    layer_rc = re.match(r"^(set_layer_rc -layer (\S+) -resistance \S+ -capacitance )(\S+)(.*)$", line)
    wire_rc = re.match(r"^(set_wire_rc (-signal|-clock) -resistance \S+ -capacitance )(\S+)(.*)$", line)
    if layer_rc and layer_rc.group(2) in layer_numbers:
        rc_layers.add(layer_rc.group(2))
        line = layer_rc.group(1) + scaled(layer_rc.group(3)) + layer_rc.group(4)
    elif wire_rc:
        wire_kinds.add(wire_rc.group(2))
        line = wire_rc.group(1) + scaled(wire_rc.group(3)) + wire_rc.group(4)
    elif line.startswith(("set_layer_rc -layer", "set_wire_rc")) and not re.match(r"^set_layer_rc -layer \S+ -resistance \S+ -capacitance \S+$", line):
        fail(f"{args.set_rc} has a line that is not understood: {line}")
    rc_lines.append(line)
for layer in args.layers:
    if layer not in rc_layers:
        fail(f"{args.set_rc} gives no capacitance of layer {layer}")
if wire_kinds != {"-signal", "-clock"}:
    fail(f"{args.set_rc} sets set_wire_rc for {' '.join(sorted(wire_kinds)) or 'no kind'}, not for -signal and -clock")

# EXTRACTION RULES
# In every table but RESOVER a row reads distance, coupling, fringe and resistance, so the two
# middle columns are scaled. RESOVER rows hold two distances and a resistance and are kept.
rules_text = read(args.rules)
layer_count = re.search(r"^LayerCount\s+(\d+)", rules_text, re.M)
if not layer_count:
    fail(f"{args.rules} gives no LayerCount")
number_of = {number: layer for layer, number in layer_numbers.items()}
for layer, number in layer_numbers.items():
    if number > int(layer_count.group(1)):
        fail(f"layer {layer} (number {number}) lies beyond LayerCount {layer_count.group(1)} of {args.rules}")

rules_lines = []
rows_scaled = {layer: 0 for layer in args.layers}
tables_scaled = {layer: 0 for layer in args.layers}
table_layer = None
in_table = False
for number, line in enumerate(rules_text.splitlines(keepends=True), 1):
    header = re.match(r"^Metal (\d+) (RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b", line)
    if header:
        layer = number_of.get(int(header.group(1)))
        table_layer = layer if header.group(2) != "RESOVER" else None
    elif line.startswith("DIST count"):
        in_table = True
        if table_layer:
            tables_scaled[table_layer] += 1
    elif line.startswith("END DIST"):
        in_table = False
    elif in_table and table_layer:
        fields = line.split()
        try:
            [float(field) for field in fields]
        except ValueError:
            fail(f"{args.rules} line {number} is not a row of numbers: {line.strip()}")
        if len(fields) != 4:
            fail(f"{args.rules} line {number} has {len(fields)} fields, not 4: {line.strip()}")
        line = f"{fields[0]} {scaled(fields[1])} {scaled(fields[2])} {fields[3]}\n"
        rows_scaled[table_layer] += 1
    rules_lines.append(line)
for layer in args.layers:
    if not rows_scaled[layer]:
        fail(f"{args.rules} has no capacitance table of {layer} (Metal {layer_numbers[layer]})")

# RULES BY CORNER
# Sign-off takes a corner's own rules as given, so each corner gets the updated rules with every
# capacitance scaled as the flow scales its corners' parasitics.
corner_text = re.search(r"^array set capacitance_scale \{([^}]*)\}", read(args.corner_scales), re.M)
if not corner_text:
    fail(f"{args.corner_scales} sets no capacitance_scale by corner")
corner_words = corner_text.group(1).split()
corner_scales = dict(zip(corner_words[0::2], [float(word) for word in corner_words[1::2]]))
if len(corner_words) % 2 or not corner_scales:
    fail(f"{args.corner_scales} gives capacitance_scale as {corner_text.group(1)}")

corner_rules = {corner: [] for corner in corner_scales}
in_table = False
resistance_table = False
for line in rules_lines:
    header = re.match(r"^Metal \d+ (RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b", line)
    if header:
        resistance_table = header.group(1) == "RESOVER"
    elif line.startswith("DIST count"):
        in_table = True
    elif line.startswith("END DIST"):
        in_table = False
    elif in_table and not resistance_table:
        fields = line.split()
        if len(fields) != 4:
            fail(f"{args.rules} has a row of {len(fields)} fields, not 4: {line.strip()}")
        for corner, scale in corner_scales.items():
            corner_rules[corner].append(f"{fields[0]} {scaled(fields[1], scale)} {scaled(fields[2], scale)} {fields[3]}\n")
        continue
    for corner in corner_scales:
        corner_rules[corner].append(line)

# OUTPUT
# Every file is written to a scratch folder first, so a failed run leaves the last good set.
def tcl_list(cells):
    return "{" + " ".join(cells) + "}"


cells_lines = [f"set kit_banned_cells {tcl_list(banned)}", ""]
shared = {name: len({tuple(lists[name]) for lists in per_level.values()}) == 1 for name in ordered}
cells_lines.append("# DON'T-USE")
for name in ordered:
    if name == "cts_buffers":
        cells_lines += ["", "# CELLS IN USE"]
    if shared[name]:
        value = next(iter(per_level.values()))[name]
        cells_lines.append(f"set {name} {value[0] if name == 'cts_root_buffer' else tcl_list(value)}")
if not all(shared.values()):
    cells_lines += ["", "# BY LEVEL"]
    for level, lists in per_level.items():
        cells_lines.append(f"if {{$::env(LEVEL) eq \"{level}\"}} {{")
        for name in ordered:
            if not shared[name]:
                cells_lines.append(f"  set {name} {tcl_list(lists[name])}")
        cells_lines.append("}")

rc_header = [f"# {os.path.basename(args.set_rc)} of the platform, with the capacitance of {' '.join(args.layers)} "
             f"and of set_wire_rc times {args.scale}"]

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
scratch = tempfile.mkdtemp(prefix="kit_update.", dir=os.path.dirname(os.path.abspath(args.out)))
outputs = {
    "banned_cells.txt": "\n".join(banned) + "\n",
    "cells.tcl": "\n".join(cells_lines) + "\n",
    "setRC.tcl": "\n".join(rc_header + rc_lines) + "\n",
    "rcx_patterns.rules": "".join(rules_lines),
}
for corner in corner_scales:
    outputs[f"rcx_patterns_{corner}.rules"] = "".join(corner_rules[corner])
for name, text in outputs.items():
    with open(os.path.join(scratch, name), "w") as handle:
        handle.write(text)
os.makedirs(args.out, exist_ok=True)
for name in outputs:
    shutil.move(os.path.join(scratch, name), os.path.join(args.out, name))
os.rmdir(scratch)

print(f"banned masters ({len(banned)}): {' '.join(banned)}")
for layer in args.layers:
    print(f"{layer} (Metal {layer_numbers[layer]}): {tables_scaled[layer]} tables, {rows_scaled[layer]} rows scaled by {args.scale}")
print(f"KIT UPDATE PASS: {' '.join(outputs)} in {args.out}")
