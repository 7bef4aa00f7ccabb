import collections
import re
import sys

import odb

build = sys.argv[1]
banned = {"sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1",
          "sg13g2_buf_1", "sg13g2_inv_1", "sg13g2_xor2_1", "sg13g2_xnor2_1"}
stages = ["2_floorplan", "3_pdn", "4_1_global", "4_2_scan", "4_place", "5_cts", "6_1_groute", "6_2_route", "6_3_eco", "6_final"]

# KINDS BY NAME
# The first matching rule names the step that made an instance.
name_rules = [
    (r"edge_antenna_\d+$", "edge antenna diode"),
    (r"ANTENNA_", "antenna repair diode"),
    (r"hold\d+$", "hold repair"),
    (r"clkload\d+$", "CTS dummy load"),
    (r"delaybuf_", "CTS latency buffer"),
    (r"clkbuf_reach_sink_", "ECO distant sink buffer"),
    (r"clkbuf_reach_", "CTS distant sink buffer"),
    (r"clkbuf_pin_", "ECO partition clock pin buffer"),
    (r"clkbuf_", "CTS tree buffer"),
    (r"(input|output)\d+$", "port buffer"),
    (r"place\d+$", "global placement repair"),
    (r"(rebuffer|split|wire|fanout|load_slew|max_cap|max_length|buffer|gate_clone|clone)\d+$", "repair buffer"),
]


def kind(name, master):
    kind_name = master.getType()
    if kind_name == "CORE_SPACER":
        return "fill"
    if kind_name == "BLOCK":
        return "macro or partition"
    cell = master.getName()
    if "tie" in cell:
        return "tie"
    for pattern, label in name_rules:
        if re.match(pattern, name):
            return label
    if "slgcp" in cell or "lgcp" in cell:
        return "clock gate"
    if master.isSequential():
        return "flop"
    if re.match(r"sg13g2_buf_\d+$", cell):
        return "synthesis buffer"
    if re.match(r"sg13g2_inv_\d+$", cell):
        return "synthesis logic (inverter)"
    return "synthesis logic"


def plain(name):
    return name.replace("\\", "")


# SYNTHESIZED NETLIST
synth = {}
with open(f"{build}/1_synth.v") as handle:
    for line in handle:
        match = re.match(r"\s+(sg13g2_\w+|RM_IHPSG13_\w+|hist_channel)\s+(\\\S+|\S+)\s*\(", line)
        if match:
            synth[plain(match.group(2)).strip()] = match.group(1)

# STAGES
tables = collections.OrderedDict()
first_seen = {}
for stage in stages:
    db = odb.dbDatabase.create()
    odb.read_db(db, f"{build}/{stage}.odb")
    block = db.getChip().getBlock()
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        cells[plain(name)] = (master.getName(), kind(name, master), master.getType())
    tables[stage] = cells
    for name, (cell, label, _) in cells.items():
        if name not in first_seen:
            first_seen[name] = (stage, cell)
    if stage != stages[-1]:
        odb.dbDatabase.destroy(db)

final = tables["6_final"]

# SYNTHESIS KINDS
def synth_kind(name, cell):
    if cell.startswith("RM_") or cell == "hist_channel":
        return "macro or partition"
    if "tie" in cell:
        return "tie"
    if "lgcp" in cell:
        return "clock gate"
    if re.match(r"sg13g2_s?dfr", cell) or "dfr" in cell or "dll" in cell:
        return "flop"
    if re.match(r"sg13g2_buf_\d+$", cell):
        return "synthesis buffer"
    if re.match(r"sg13g2_inv_\d+$", cell):
        return "synthesis logic (inverter)"
    return "synthesis logic"


counts = collections.OrderedDict()
counts["1_synth"] = collections.Counter(synth_kind(n, c) for n, c in synth.items())
for stage, cells in tables.items():
    counts[stage] = collections.Counter(label for _, label, _ in cells.values())
labels = sorted({label for counter in counts.values() for label in counter})

print("# kinds by stage")
print("kind\t" + "\t".join(counts))
for label in labels:
    print(label + "\t" + "\t".join(str(counter.get(label, 0)) for counter in counts.values()))
placed = {stage: sum(v for k, v in counter.items() if k not in ("fill", "macro or partition"))
          for stage, counter in counts.items()}
print("standard cells without fill\t" + "\t".join(str(placed[s]) for s in counts))

# MASTERS OF EACH KIND IN THE FINAL DATABASE
print("\n# final masters by kind")
by_kind = collections.defaultdict(collections.Counter)
for name, (cell, label, _) in final.items():
    by_kind[label][cell] += 1
for label in labels:
    if label == "fill":
        continue
    print(label + "\t" + ", ".join(f"{cell} {count}" for cell, count in by_kind[label].most_common()))

# BANNED MASTERS BY ORIGIN
# An instance's origin is the step that made it, or synthesis when the netlist holds its name. A
# synthesis cell that now has a banned master either kept it or was sized to it.
print("\n# banned masters in the final database by origin")
origin = collections.Counter()
for name, (cell, label, _) in final.items():
    if cell not in banned:
        continue
    if name in synth:
        source = "synthesis, master kept" if synth[name] == cell else f"synthesis, sized from {synth[name]}"
    else:
        stage, first_cell = first_seen[name]
        source = f"{label}, made by {stage}" + ("" if first_cell == cell else f" as {first_cell}")
    origin[(cell, source)] += 1
for (cell, source), count in sorted(origin.items()):
    print(f"{cell}\t{source}\t{count}")
totals = collections.Counter()
for (cell, _), count in origin.items():
    totals[cell] += count
print("banned total\t" + ", ".join(f"{cell} {totals[cell]}" for cell in sorted(banned)) + f"\tall {sum(totals.values())}")

# SYNTHESIS CELLS REMOVED OR RESIZED
removed = collections.Counter(synth_kind(n, c) for n, c in synth.items() if n not in final)
resized = sum(1 for n, c in synth.items() if n in final and final[n][0] != c)
print("\n# synthesis instances missing from the final database by kind\t" + ", ".join(f"{k} {v}" for k, v in removed.items()))
print(f"synthesis instances with a new master\t{resized}")

# TIE LOADS
final_db = db
block = final_db.getChip().getBlock()
tie_loads = collections.Counter()
tie_count = 0
for inst in block.getInsts():
    if "tie" not in inst.getMaster().getName():
        continue
    tie_count += 1
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for load in net.getITerms():
            if load.getInst() != inst:
                pin = re.sub(r"\[\d+\]$", "[*]", load.getMTerm().getName())
                tie_loads[f"{inst.getMaster().getName()} -> {load.getInst().getMaster().getName()}/{pin}"] += 1
print(f"\n# tie loads\t{tie_count} ties")
for key, count in tie_loads.most_common():
    print(f"{key}\t{count}")

# BUFFER TREES
# A tree starts at a net whose driver is no repair buffer and runs through repair buffers to its
# sinks. Under the fanout limit of 8 a tree of S sinks needs at least ceil((S - 8) / 7) buffers.
tree_kinds = {"global placement repair", "repair buffer", "port buffer"}


def buffer_kind(inst):
    return kind(inst.getName(), inst.getMaster())


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


trees = collections.defaultdict(lambda: [0, 0, 0])
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    driver = None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm.getInst()
    if driver is not None and buffer_kind(driver) in tree_kinds:
        continue
    buffers = sinks = 0
    tree_buffers = collections.Counter()
    stack = [net]
    while stack:
        current = stack.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            label = buffer_kind(load)
            if label in tree_kinds:
                tree_buffers[label] += 1
                following = output_net(load)
                if following is not None:
                    stack.append(following)
            else:
                sinks += 1
        sinks += len([b for b in current.getBTerms() if b.getIoType() == "OUTPUT"])
    total = sum(tree_buffers.values())
    if not total:
        continue
    bound = max(0, -(-(sinks - 8) // 7))
    root = "port" if driver is None else ("tie" if "tie" in driver.getMaster().getName() else "cell")
    for label, count in tree_buffers.items():
        trees[(label, root)][0] += count
    trees[("all", root)][0] += total
    trees[("all", root)][1] += bound
    trees[("all", root)][2] += 1
    if total > bound:
        trees[("all", root + ", over the fanout bound")][0] += total - bound
print("\n# buffer trees: kind, root, buffers, fanout bound, trees")
for (label, root), (count, bound, number) in sorted(trees.items()):
    print(f"{label}\t{root}\t{count}\t{bound}\t{number}")
