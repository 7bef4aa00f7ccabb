import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--frozen", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--banned", required=True)
parser.add_argument("--min-unchanged-pct", type=float, default=85.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()

results = []


def record(check, passed, text):
    results.append(f"{'PASS' if passed else 'FAIL'} {check}: {text}")


def load(path):
    if not os.path.isfile(path):
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    return chip.getBlock() if chip else None


def finish():
    verdict = "PASS" if results and all(line.startswith("PASS") for line in results) else "FAIL"
    results.append(f"ECO TARGETS {verdict} {args.level}: {args.eco} against {args.frozen}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(results) + "\n")
    print("\n".join(results))
    sys.exit(0 if verdict == "PASS" else 1)


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def um(value, dbu):
    return f"{value / dbu:.3f}"


# INPUTS
banned = []
if os.path.isfile(args.banned):
    with open(args.banned) as handle:
        banned = [line.strip() for line in handle if line.strip()]
frozen = load(args.frozen)
eco = load(args.eco)
for name, path, value in (("banned list", args.banned, banned), ("frozen database", args.frozen, frozen),
                          ("ECO database", args.eco, eco)):
    if not value:
        record("inputs", False, f"the {name} {path} is missing or empty")
if len(results):
    finish()
record("inputs", True, f"{len(banned)} banned masters, {args.frozen}, {args.eco}")
dbu = frozen.getDbUnitsPerMicron()
if eco.getDbUnitsPerMicron() != dbu:
    record("inputs", False, f"database units differ: {dbu} and {eco.getDbUnitsPerMicron()}")
    finish()

# BANNED MASTERS
present = {}
for inst in eco.getInsts():
    master = inst.getMaster().getName()
    if master in banned:
        present[master] = present.get(master, 0) + 1
record("banned", not present, "no instance of a banned master" if not present else
       f"{sum(present.values())} instances: " + ", ".join(f"{master} {count}" for master, count in sorted(present.items())))

# OUTLINE
for name, reader in (("die", lambda block: block.getDieArea()), ("core", lambda block: block.getCoreArea())):
    before = rect(reader(frozen))
    after = rect(reader(eco))
    record(f"outline_{name}", before == after, f"{name} {' '.join(um(value, dbu) for value in after)} um" +
           ("" if before == after else f", frozen {' '.join(um(value, dbu) for value in before)} um"))

# MACROS
# The SRAMs and, at the top, the partitions: name, master, origin and orientation.
def macros(block):
    return {inst.getName(): (inst.getMaster().getName(), inst.getLocation()[0], inst.getLocation()[1], inst.getOrient())
            for inst in block.getInsts() if inst.getMaster().isBlock()}


before = macros(frozen)
after = macros(eco)
misses = [name for name in sorted(set(before) | set(after)) if before.get(name) != after.get(name)]
record("macros", not misses and bool(before), f"{len(before)} macros unchanged" if not misses else
       f"{len(misses)} of {len(before)} differ: " + "; ".join(f"{name} frozen {before.get(name)} ECO {after.get(name)}"
                                                          for name in misses[:5]))

# PINS
# Each pin's shapes, layer and position; the order along each edge follows from them.
def pins(block):
    found = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(),) + rect(box))
        found[bterm.getName()] = (bterm.getIoType(), tuple(sorted(shapes)))
    return found


before = pins(frozen)
after = pins(eco)
misses = [name for name in sorted(set(before) | set(after)) if before.get(name) != after.get(name)]
record("pins", not misses and bool(before), f"{len(before)} pins unchanged" if not misses else
       f"{len(misses)} of {len(before)} differ, first {', '.join(misses[:5])}")

# A partition's pins as the top sees them, from the views the top reads
def block_pins(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() or master.getName().startswith("RM_IHPSG13_"):
            continue
        shapes = []
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    shapes.append((mterm.getName(), layer.getName() if layer else "", *rect(box)))
        found[master.getName()] = (master.getWidth(), master.getHeight(), tuple(sorted(shapes)))
    return found


before = block_pins(frozen)
after = block_pins(eco)
if before or after:
    misses = [name for name in sorted(set(before) | set(after)) if before.get(name) != after.get(name)]
    record("partition_views", not misses, f"size and pins of {', '.join(sorted(before))} unchanged" if not misses
           else f"size or pins of {', '.join(misses)} differ from the frozen view")

# UNCHANGED CELLS
# Standard cells of unbanned masters in the frozen database, antenna diodes and ties included,
# fill and decap aside. A cell is unchanged when the ECO holds it under its name with the same
# master, origin and orientation.
def cells(block):
    return {inst.getName(): (inst.getMaster().getName(), inst.getLocation()[0], inst.getLocation()[1], inst.getOrient())
            for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()}


before = {name: value for name, value in cells(frozen).items() if value[0] not in banned}
after = cells(eco)
unchanged = sum(1 for name, value in before.items() if after.get(name) == value)
share = 100.0 * unchanged / len(before) if before else 0.0
record("unchanged", bool(before) and share >= args.min_unchanged_pct,
       f"{unchanged} of {len(before)} standard cells of unbanned masters unchanged ({share:.2f}%, at least "
       f"{args.min_unchanged_pct:g}%)")

finish()
