import fnmatch
import math
import os
import sys

import odb
from openroad import Design, Tech

level = os.environ["LEVEL"]
build = f"build/{level}"

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/4_1_global.odb")
design.evalTclString(f"source flow/settings/{level}.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def tcl(expression):
    return design.evalTclString(expression)


def fail(message):
    print(f"FLOW FAIL: {message}")
    sys.exit(1)


def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def port_centre(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to, through buffers,
# inverters and clock gates.
def clock_domain(flop):
    net = flop.findITerm("CLK").getNet()
    inverted = False
    for _ in range(64):
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm):
            return driver.getName() + ("/falling" if inverted else "")
        inst = driver.getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        clock_input = inst.findITerm("CLK")
        if clock_input is not None and clock_input.getNet() is not None:
            net = clock_input.getNet()
        elif len(inputs) == 1:
            if inst.getMaster().getName().startswith("sg13g2_inv"):
                inverted = not inverted
            net = inputs[0].getNet()
        else:
            fail(f"the clock of {flop.getName()} passes {inst.getName()} ({inst.getMaster().getName()})")
    fail(f"the clock of {flop.getName()} does not reach a port")


prefix = tcl("set scan_twin_prefix")
flops = [inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith(prefix) and inst.findITerm("SCD") and inst.findITerm("SCE")]
if not flops:
    fail("the block holds no scan flops")
domains = {}
for flop in flops:
    domain = clock_domain(flop)
    if domain is None:
        fail(f"{flop.getName()} has no clock")
    domains.setdefault(domain, []).append(flop)

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is kept right ahead of its second stage, so that no chain ends
# on it and its output feeds one flop only.
first_stage_pattern = tcl("set scan_first_stage_pattern")
units = {domain: [] for domain in domains}
for domain, members in domains.items():
    by_data = {}
    for flop in members:
        data = flop.findITerm("D").getNet()
        if data is not None:
            by_data.setdefault(data.getName(), []).append(flop)
    paired = set()
    for flop in members:
        if not fnmatch.fnmatchcase(flop.getName(), first_stage_pattern):
            continue
        output = flop.findITerm("Q").getNet()
        followers = [other for other in by_data.get(output.getName(), []) if other is not flop] if output else []
        if len(followers) != 1 or followers[0].getName() in paired:
            fail(f"synchronizer stage {flop.getName()} feeds {len(followers)} flops")
        units[domain].append([flop, followers[0]])
        paired.update({flop.getName(), followers[0].getName()})
    for flop in members:
        if flop.getName() not in paired:
            units[domain].append([flop])

# CHAINS BY DOMAIN
chains = []
for index in range(int(tcl("llength $scan_chains"))):
    entry = [tcl(f"lindex $scan_chains {index} {field}") for field in range(3)]
    scan_in = block.findBTerm(entry[0])
    scan_out = block.findBTerm(entry[1])
    if scan_in is None or scan_out is None:
        fail(f"scan chain {index} names ports {entry[0]} and {entry[1]}, which the block lacks")
    chains.append({"in": scan_in, "out": scan_out, "domain": entry[2]})

unclaimed = set(domains) - {chain["domain"] for chain in chains}
if unclaimed:
    fail(f"no chain takes the flops of {' '.join(sorted(unclaimed))}")
for chain in chains:
    if chain["domain"] not in domains:
        fail(f"chain {chain['in'].getName()} takes {chain['domain']}, which clocks no scan flop")

split_axis = 0 if tcl("set scan_split_axis") == "x" else 1
strip_width = float(tcl("set scan_strip_width")) * dbu


def unit_centre(unit):
    points = [centre(flop) for flop in unit]
    return sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points)


def serpentine(group, scan_in):
    # Upright strips, taken from the end nearer the chain's input. An even number of strips
    # brings the chain back to the edge where it started.
    xs = [unit_centre(unit)[0] for unit in group]
    left, right = min(xs), max(xs)
    count = max(2, round((right - left) / strip_width))
    count += count % 2
    width = max((right - left) / count, 1.0)
    port_x, port_y = port_centre(scan_in)
    from_east = abs(port_x - right) < abs(port_x - left)
    start_north = port_y > (block.getDieArea().yMin() + block.getDieArea().yMax()) / 2

    def key(unit):
        x, y = unit_centre(unit)
        strip = min(int((x - left) / width), count - 1)
        if from_east:
            strip = count - 1 - strip
        downward = (strip % 2 == 0) == start_north
        return strip, -y if downward else y

    return sorted(group, key=key)


ordered = {}
for domain in domains:
    members = [chain for chain in chains if chain["domain"] == domain]
    pending = sorted(units[domain], key=lambda unit: unit_centre(unit)[split_axis])
    total = sum(len(unit) for unit in pending)
    groups = [[] for _ in members]
    taken = 0
    for unit in pending:
        position = min(int(taken * len(members) / total), len(members) - 1)
        groups[position].append(unit)
        taken += len(unit)
    for chain, group in zip(members, groups):
        sequence = serpentine(group, chain["in"])
        # A first stage without its pair never ends a chain.
        if len(sequence) > 1 and fnmatch.fnmatchcase(sequence[-1][-1].getName(), first_stage_pattern):
            sequence[-1], sequence[-2] = sequence[-2], sequence[-1]
        chain["flops"] = [flop for unit in sequence for flop in unit]

# STITCHING
def output_net(flop):
    output = flop.findITerm("Q")
    if output.getNet() is None:
        output.connect(odb.dbNet.create(block, flop.getName() + "_q"))
    return output.getNet()


def reconnect(iterm, net):
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)


for chain in chains:
    scan_in = chain["in"]
    if scan_in.getNet() is None:
        net = odb.dbNet.create(block, scan_in.getName())
        scan_in.connect(net)
    previous = scan_in.getNet()
    for flop in chain["flops"]:
        reconnect(flop.findITerm("SCD"), previous)
        previous = output_net(flop)

    scan_out = chain["out"]
    old = scan_out.getNet()
    if old is not None:
        scan_out.disconnect()
        ties = [iterm for iterm in old.getITerms() if iterm.getInst().getMaster().getName().startswith("sg13g2_tie")]
        if not list(old.getBTerms()) and len(ties) == len(list(old.getITerms())):
            for tie in ties:
                odb.dbInst.destroy(tie.getInst())
            odb.dbNet.destroy(old)
    scan_out.connect(previous)

# CHECKS
stitched = sum(len(chain["flops"]) for chain in chains)
if stitched != len(flops):
    fail(f"{stitched} of {len(flops)} scan flops are on a chain")
for chain in chains:
    ends = chain["flops"][-1].getName()
    if fnmatch.fnmatchcase(ends, first_stage_pattern):
        fail(f"chain {chain['in'].getName()} ends on the synchronizer stage {ends}")

# REPORT
# One block a chain, scan input first, so that a shift simulation can follow the order.
report = f"{build}/reports/scan_chains.txt"
with open(report, "w") as handle:
    for chain in chains:
        length = 0.0
        points = [port_centre(chain["in"])] + [centre(flop) for flop in chain["flops"]] + [port_centre(chain["out"])]
        for first, second in zip(points, points[1:]):
            length += abs(first[0] - second[0]) + abs(first[1] - second[1])
        handle.write(f"chain {chain['in'].getName()} {chain['out'].getName()} clock {chain['domain']} "
                     f"flops {len(chain['flops'])} length_um {length / dbu:.0f}\n")
        for flop in chain["flops"]:
            handle.write(f"  {flop.getName().replace(chr(92), str())}\n")
        print(f"{chain['in'].getName():14s} -> {chain['out'].getName():14s} {chain['domain']:10s} "
              f"{len(chain['flops']):5d} flops, {length / dbu / 1000:.1f} mm")

design.writeDb(f"{build}/4_2_scan.odb")
