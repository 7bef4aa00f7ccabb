import collections
import csv
import glob
import math
import os
import re
import sys

sessions_dir = sys.argv[1]
liberty = sys.argv[2]
hold_margins = (0.0, 0.06)
fanout_limit = 8


def number(text):
    return math.inf if text.lower() == "inf" else float(text)


# SESSIONS
sessions = {}
for path in sorted(glob.glob(f"{sessions_dir}/*/cells.tsv")):
    with open(path) as handle:
        sessions[os.path.basename(os.path.dirname(path))] = {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}
print("sessions: " + ", ".join(sessions))

# OUTPUT CAPACITANCE LIMITS
limits = {}
cell = None
pin = None
with open(liberty) as handle:
    for line in handle:
        match = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*max_capacitance\s*:\s*([\d.]+)", line)
        if match and cell:
            limits[(cell, pin)] = float(match.group(1))


def level(name):
    return "hist_channel" if "/" in name else "wadi_hist"


def master_name(name):
    return name.split("/")[-1]


# HOLD CELLS
# A hold cell is not needed when every path through it keeps its hold slack without the cell's own
# delay, in every session. Cells in series share their paths, so a chain drops its cells from the
# shortest delay up while the chain's slack allows.
# A partition's cell counts once, at the worst of its four copies.
hold = {}
for name in next(iter(sessions.values())):
    if not re.match(r"hold\d+$", master_name(name)):
        continue
    key = (level(name), master_name(name))
    excess, slack, delay, driver = hold.get(key, (math.inf, math.inf, 0.0, None))
    for rows in sessions.values():
        row = rows[name]
        for edge in ("rise", "fall"):
            cell_slack = number(row[f"slack_min_{edge}"])
            cell_delay = float(row[f"delay_min_{edge}"])
            if cell_slack - cell_delay < excess:
                excess = cell_slack - cell_delay
                slack = cell_slack
                delay = cell_delay
    driver = (key[0], master_name(next(iter(sessions.values()))[name]["input_driver"].rsplit("/", 1)[0]))
    hold[key] = (excess, slack, delay, driver)

chains = []
heads = [name for name, value in hold.items() if value[3] not in hold]
followers = collections.defaultdict(list)
for name, value in hold.items():
    if value[3] in hold:
        followers[value[3]].append(name)
for head in heads:
    chain = [head]
    while len(followers[chain[-1]]) == 1:
        chain.append(followers[chain[-1]][0])
    chains.append(chain)
covered = sum(len(chain) for chain in chains)

print("\n# hold cells: level, cells, chains, lengths, not needed alone at margin 0 / 0.06 ns, not needed by chain at 0 / 0.06 ns")
by_level = collections.defaultdict(lambda: collections.Counter())
for chain in chains:
    group = chain[0][0]
    counter = by_level[group]
    counter["cells"] += len(chain)
    counter["chains"] += 1
    counter[f"length {len(chain)}"] += 1
    chain_slack = min(hold[name][1] for name in chain)
    for margin in hold_margins:
        counter[f"alone {margin}"] += sum(1 for name in chain if hold[name][0] >= margin)
        room = chain_slack - margin
        for delay in sorted(hold[name][2] for name in chain):
            if delay > room:
                break
            room -= delay
            counter[f"chain {margin}"] += 1
for group, counter in sorted(by_level.items()):
    lengths = ", ".join(f"{key} x {value}" for key, value in sorted(counter.items()) if key.startswith("length"))
    print(f"{group}\t{counter['cells']}\t{counter['chains']}\t{lengths}\t"
          + " / ".join(str(counter[f"alone {m}"]) for m in hold_margins) + "\t"
          + " / ".join(str(counter[f"chain {m}"]) for m in hold_margins))
print(f"hold cells in chains {covered} of {len(hold)}")
slacks = sorted(value[1] for value in hold.values())
print("hold slack through the cells, worst session: min %.3f, median %.3f ns" % (slacks[0], slacks[len(slacks) // 2]))
delays = sorted(value[2] for value in hold.values())
print("hold cell delay at the worst session: min %.3f, median %.3f, max %.3f ns" % (delays[0], delays[len(delays) // 2], delays[-1]))

# BUFFERS
# A repair buffer is not needed by the fanout or capacitance limits when the net that it splits,
# merged again, keeps its driver within both. Slew and wire length are not judged here.
kinds = [(r"place\d+$", "global placement repair"), (r"(input|output)\d+$", "port buffer"),
         (r"(rebuffer|split|wire|fanout|load_slew|max_cap|max_length)\d+$", "repair buffer")]
setup_session = sessions.get("func_slow")
print("\n# repair buffers: level, kind, buffers, setup slack > 1 ns / > 3 ns at func slow, "
      "merged net within fanout and capacitance, both and setup slack > 1 ns")
buffers = {}
for name, row in setup_session.items():
    label = next((text for pattern, text in kinds if re.match(pattern, master_name(name))), None)
    if label is None:
        continue
    key = (level(name), label, master_name(name))
    slack = number(row["slack_max"])
    fanout = int(row["input_loads"]) - 1 + int(row["output_loads"])
    cap = float(row["input_cap_pf"]) + float(row["output_cap_pf"]) - float(row["pin_cap_pf"])
    driver_cell = row["input_driver_cell"]
    driver_pin = row["input_driver"].rsplit("/", 1)[-1]
    limit = limits.get((driver_cell, driver_pin))
    within = driver_cell != "port" and limit is not None and fanout <= fanout_limit and cap <= limit
    previous_slack, previous_within = buffers.get(key, (math.inf, True))
    buffers[key] = (min(slack, previous_slack), within and previous_within)
table = collections.defaultdict(collections.Counter)
for (group, label, _), (slack, within) in buffers.items():
    counter = table[(group, label)]
    counter["buffers"] += 1
    counter["slack 1"] += slack > 1.0
    counter["slack 3"] += slack > 3.0
    counter["within"] += within
    counter["within and slack"] += within and slack > 1.0
for (group, label), counter in sorted(table.items()):
    print(f"{group}\t{label}\t{counter['buffers']}\t{counter['slack 1']} / {counter['slack 3']}\t{counter['within']}\t{counter['within and slack']}")
