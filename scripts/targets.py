import argparse
import csv
import json
import math
import os
import statistics

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--session", required=True)
parser.add_argument("--top-report", required=True)
parser.add_argument("--partition-report", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--eco", action="store_true")
arguments = parser.parse_args()

UTILIZATION_TARGET_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
ARRIVAL_ALLOWANCE_NS = 0.1
LEVEL_IR_LIMIT_PCT = 1.5
IR_LIMIT_PCT = 3.0

# Top floorplan rules of the specification
PARTITION_COUNT = 4
PARTITION_SPACING_UM = 40.0
CENTRAL_CHANNEL_UM = 120.0
ROW_END_UM = 30.0
STRIP_UM = 30.0
TOP_ASPECT = 2.5

lines = []
results = []


def say(text=""):
    lines.append(text)
    print(text)


def judge(name, passed, text):
    results.append(passed)
    say(f"{'PASS' if passed else 'FAIL'} {name}: {text}")


# PARTITION UTILIZATION
tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

die = block.getDieArea()
core = block.getCoreArea()
die_width, die_height = die.dx() / dbu, die.dy() / dbu
core_width, core_height = core.dx() / dbu, core.dy() / dbu
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.getType() == "BLOCK":
        macro_area += area
    elif master.getType() != "CORE_SPACER":
        cell_area += area
utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)

say(f"Partition {block.getName()} from {arguments.odb}")
say(f"  die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
say(f"  standard cells {cell_area:,.0f} um2, macros {macro_area:,.0f} um2, utilization {utilization:.2f}%")
# The ECO keeps the frozen outline and replaces banned cells by larger ones, so its utilization is
# given but not judged.
if arguments.eco:
    say(f"NOTE utilization: {utilization:.2f}%, not judged on the ECO's database, which keeps the frozen outline")
else:
    judge("utilization", abs(utilization - UTILIZATION_TARGET_PCT) <= UTILIZATION_TOLERANCE_PCT,
          f"{utilization:.2f}% against {UTILIZATION_TARGET_PCT:.0f}% +- {UTILIZATION_TOLERANCE_PCT:.1f}")

# OUTLINE FOR THE TARGET
# The core keeps its aspect ratio and snaps to the site and row grid. The die keeps the present
# insets of the core and is rounded up to whole microns.
site = block.getRows()[0].getSite()
site_width, row_height = site.getWidth() / dbu, site.getHeight() / dbu
needed = (cell_area + macro_area) / (UTILIZATION_TARGET_PCT / 100.0)
aspect = core_width / core_height
candidates = []
for width_sites in (math.floor, math.ceil):
    for height_rows in (math.floor, math.ceil):
        width = width_sites(math.sqrt(needed * aspect) / site_width) * site_width
        height = height_rows(math.sqrt(needed / aspect) / row_height) * row_height
        candidates.append((abs(100.0 * (cell_area + macro_area) / (width * height) - UTILIZATION_TARGET_PCT), width, height))
_, new_core_width, new_core_height = min(candidates)
new_utilization = 100.0 * (cell_area + macro_area) / (new_core_width * new_core_height)
new_die_width = math.ceil(new_core_width + die_width - core_width)
new_die_height = math.ceil(new_core_height + die_height - core_height)
say(f"  for {UTILIZATION_TARGET_PCT:.0f}%: core {new_core_width:.2f} x {new_core_height:.2f} um "
    f"({new_utilization:.2f}%), die {new_die_width} x {new_die_height} um")

row_width = PARTITION_COUNT * new_die_width + 2 * PARTITION_SPACING_UM + CENTRAL_CHANNEL_UM
top_width = row_width + 2 * ROW_END_UM
top_height = top_width / TOP_ASPECT
band = top_height - STRIP_UM - new_die_height
say(f"  top: row {PARTITION_COUNT} x {new_die_width} + 2 x {PARTITION_SPACING_UM:.0f} + {CENTRAL_CHANNEL_UM:.0f} = "
    f"{row_width:.0f} um, width {row_width:.0f} + 2 x {ROW_END_UM:.0f} = {top_width:.0f} um, "
    f"height {top_width:.0f} / {TOP_ASPECT} = {top_height:.1f} um, "
    f"band {top_height:.1f} - {STRIP_UM:.0f} - {new_die_height} = {band:.1f} um")
say()

# CLOCK ARRIVALS ACROSS THE LEVELS
session_result = os.path.join(arguments.session, "result.tsv")
arrival_file = os.path.join(arguments.session, "arrivals.tsv")
port_file = os.path.join(arguments.session, "port_registers.tsv")
missing = [path for path in (session_result, arrival_file, port_file) if not os.path.isfile(path)]
if missing:
    judge("arrivals", False, f"the flat timing session left no {', '.join(missing)}")
else:
    with open(session_result) as handle:
        mode, corner = handle.readline().split("\t")[:2]
    with open(port_file) as handle:
        port_rows = list(csv.DictReader(handle, delimiter="\t"))
    with open(arrival_file) as handle:
        arrival_rows = list(csv.DictReader(handle, delimiter="\t"))
    partitions = sorted({row["partition"] for row in port_rows})

    # Memories are left out, as sign-off leaves every block master out of its mean.
    arrivals = {}
    level_arrivals = {level: [] for level in ["top"] + partitions}
    for row in arrival_rows:
        if row["clock"] != "clk" or row["cell"].startswith("RM_IHPSG13_"):
            continue
        arrival = float(row["arrival_ns"])
        arrivals[row["instance"]] = arrival
        level = row["instance"].split("/")[0] if "/" in row["instance"] else "top"
        level_arrivals.setdefault(level, []).append(arrival)

    if (mode, corner) != ("func", "slow"):
        judge("arrivals", False, f"the session is {mode} at {corner}, not func at slow")
    elif not level_arrivals["top"] or len(partitions) != PARTITION_COUNT:
        judge("arrivals", False, f"{len(level_arrivals['top'])} top registers and {len(partitions)} partitions found")
    else:
        top_mean = statistics.mean(level_arrivals["top"])
        say(f"Clock arrival of clk, {mode} at {corner}, from {arguments.session}")
        say(f"  top: {len(level_arrivals['top'])} registers, mean {top_mean:.3f} ns "
            f"(insertion delay from the clk pin), spread {min(level_arrivals['top']):.3f} to "
            f"{max(level_arrivals['top']):.3f} ns")
        for partition in partitions:
            registers = level_arrivals.get(partition, [])
            port_registers = [arrivals[row["name"]] for row in port_rows
                              if row["partition"] == partition and row["kind"] in ("capture", "launch")
                              and row["name"] in arrivals]
            clock_pins = [float(row["arrival_ns"]) for row in port_rows
                          if row["partition"] == partition and row["kind"] == "clock_pin"]
            if not registers or not port_registers or not clock_pins:
                judge(f"arrival_{partition}", False, f"{len(registers)} registers, {len(port_registers)} port "
                      f"registers and {len(clock_pins)} clock pin loads found")
                continue
            mean = statistics.mean(registers)
            port_mean = statistics.mean(port_registers)
            pin = min(clock_pins)
            say(f"  {partition}: clk pin {pin:.3f} ns, {len(registers)} registers, mean {mean:.3f} ns, "
                f"insertion delay {mean - pin:.3f} ns; {len(port_registers)} port registers, mean {port_mean:.3f} ns, "
                f"spread {min(port_registers):.3f} to {max(port_registers):.3f} ns")
            judge(f"arrival_{partition}", abs(mean - top_mean) <= ARRIVAL_ALLOWANCE_NS,
                  f"mean {mean - top_mean:+.3f} ns from the top's, allowance {ARRIVAL_ALLOWANCE_NS} ns")
            judge(f"port_arrival_{partition}", abs(port_mean - top_mean) <= ARRIVAL_ALLOWANCE_NS,
                  f"port registers' mean {port_mean - top_mean:+.3f} ns from the top's, "
                  f"allowance {ARRIVAL_ALLOWANCE_NS} ns")
say()

# IR DROP SHARED BETWEEN THE LEVELS
drops = {}
for level, path in (("top", arguments.top_report), ("partition", arguments.partition_report)):
    if not os.path.isfile(path):
        judge(f"ir_{level}", False, f"no sign-off report at {path}")
        continue
    with open(path) as handle:
        report = json.load(handle)
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        judge(f"ir_{level}", False, f"{path} ({report.get('name')}) has no figure ir_drop_pct")
        continue
    drops[level] = float(figure)
    judge(f"ir_{level}", drops[level] <= LEVEL_IR_LIMIT_PCT,
          f"{drops[level]:.3f}% in {path} ({report.get('name')}), limit {LEVEL_IR_LIMIT_PCT}%")
if len(drops) == 2:
    total = sum(drops.values())
    judge("ir_total", total <= IR_LIMIT_PCT,
          f"{drops['top']:.3f} + {drops['partition']:.3f} = {total:.3f}%, limit {IR_LIMIT_PCT}%")
else:
    judge("ir_total", False, "the sum needs both levels' figures")

# VERDICT
failed = results.count(False)
say()
say(f"TARGETS PASS: {len(results)} checks" if not failed else f"TARGETS FAIL: {failed} of {len(results)} checks")
os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
raise SystemExit(1 if failed else 0)
