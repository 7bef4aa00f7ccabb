import argparse
import collections
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--banned", required=True)
parser.add_argument("--windows", nargs="+", type=float, default=[5.0, 20.0])
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"KIT COUNT FAIL: {message}")
    sys.exit(1)


for path in (args.odb, args.banned):
    if not os.path.isfile(path):
        fail(f"{path} not found")
with open(args.banned) as handle:
    banned = [line.strip() for line in handle if line.strip()]
if not banned:
    fail(f"{args.banned} lists no master")

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# ROW OCCUPANCY
# A site is taken when a cell other than fill covers it, or a macro or its halo does. Fill is
# removed before an ECO places cells, so its sites count as free.
rows = []
for row in block.getRows():
    box = row.getBBox()
    site_width = row.getSite().getWidth()
    rows.append({"box": (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "site": site_width, "taken": bytearray(row.getSiteCount())})
rows.sort(key=lambda row: (row["box"][1], row["box"][0]))
if not rows:
    fail(f"{args.odb} has no rows")


def rows_under(box):
    return [row for row in rows if row["box"][1] < box[3] and row["box"][3] > box[1]
            and row["box"][0] < box[2] and row["box"][2] > box[0]]


def bounds(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def mark(box):
    for row in rows_under(box):
        origin = row["box"][0]
        first = max(0, (box[0] - origin) // row["site"])
        last = min(len(row["taken"]), -(-(box[2] - origin) // row["site"]))
        if last > first:
            row["taken"][first:last] = b"\x01" * (last - first)


banned_instances = []
masters = collections.Counter()
kinds = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    masters[master.getName()] += 1
    if master.isBlock():
        kinds["macros"] += 1
    elif master.isFiller():
        kinds["fill"] += 1
    elif master.getType() == "CORE_ANTENNACELL":
        kinds["diodes"] += 1
    else:
        kinds["cells"] += 1
    if master.isFiller() or not inst.isPlaced():
        continue
    box = bounds(inst)
    if master.isBlock():
        halo = inst.getHalo()
        if halo is not None:
            box = (box[0] - halo.xMin(), box[1] - halo.yMin(), box[2] + halo.xMax(), box[3] + halo.yMax())
    mark(box)
    if master.getName() in banned:
        banned_instances.append(inst)

# FREE SITES BESIDE EACH BANNED INSTANCE
lines = ["level\tinstance\tmaster\tx_um\ty_um\t" + "\t".join(
    f"{side}_{window:g}um" for window in args.windows for side in ("left", "right")) + "\tleft_run\tright_run"]
for inst in sorted(banned_instances, key=lambda inst: inst.getName()):
    box = bounds(inst)
    below = rows_under(box)
    if len(below) != 1:
        fail(f"{inst.getName()} stands on {len(below)} rows")
    row = below[0]
    origin = row["box"][0]
    first = (box[0] - origin) // row["site"]
    last = -(-(box[2] - origin) // row["site"])
    counts = []
    for window in args.windows:
        reach = int(window * dbu) // row["site"]
        left = row["taken"][max(0, first - reach):first]
        right = row["taken"][last:min(len(row["taken"]), last + reach)]
        counts += [len(left) - sum(left), len(right) - sum(right)]
    left_run = 0
    while first - left_run - 1 >= 0 and not row["taken"][first - left_run - 1]:
        left_run += 1
    right_run = 0
    while last + right_run < len(row["taken"]) and not row["taken"][last + right_run]:
        right_run += 1
    lines.append("\t".join([args.level, inst.getName(), inst.getMaster().getName(),
                            f"{box[0] / dbu:.2f}", f"{box[1] / dbu:.2f}"] + [str(count) for count in counts]
                           + [str(left_run), str(right_run)]))

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(os.path.splitext(args.out)[0] + "_masters.tsv", "w") as handle:
    handle.write("level\tmaster\tinstances\n")
    for master in banned:
        handle.write(f"{args.level}\t{master}\t{masters.get(master, 0)}\n")
    for kind in ("cells", "diodes", "fill", "macros"):
        handle.write(f"{args.level}\t{kind}\t{kinds[kind]}\n")
print(f"KIT COUNT {args.level}: {len(banned_instances)} banned instances of {sum(masters.values())}, "
      + ", ".join(f"{master} {masters[master]}" for master in banned if masters.get(master)))
