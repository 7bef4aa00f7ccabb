import fnmatch
import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

database, settings = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(database)
design.evalTclString(f"source {settings}")
block = design.getBlock()
level = block.getName()
dbu = block.getDbUnitsPerMicron()
misses = []


def tcl(expression):
    return design.evalTclString(expression)


def miss(message):
    misses.append(message)
    print(f"FLOORPLAN MISS: {message}")


def um(value):
    return value / dbu


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pattern_matches(name, pattern):
    base, bit = split_name(name)
    selection = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", pattern)
    if selection:
        high, low = sorted((int(selection.group(2)), int(selection.group(3))), reverse=True)
        return fnmatch.fnmatchcase(base, selection.group(1)) and low <= bit <= high
    return fnmatch.fnmatchcase(base, pattern)


def overlaps(a, b, margin=0):
    return (a.xMin() - margin < b.xMax() and b.xMin() - margin < a.xMax()
            and a.yMin() - margin < b.yMax() and b.yMin() - margin < a.yMax())


die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().getType() == "BLOCK"]
cells = [inst for inst in insts if inst.getMaster().getType() != "BLOCK"]

# OUTLINE
expected_die = [round(float(value) * dbu) for value in tcl("set die_area").split()]
if [die.xMin(), die.yMin(), die.xMax(), die.yMax()] != expected_die:
    miss(f"die is {um(die.dx()):.2f} x {um(die.dy()):.2f} um, the settings give {tcl('set die_area')}")

# UTILIZATION
core_area = core.dx() * core.dy()
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
utilization = 100.0 * (cell_area + macro_area) / core_area
limit = float(tcl("set utilization_target"))
print(f"placed utilization {utilization:.1f}% (cells and macros over core), target {limit:.0f}% when routed")
if utilization > limit:
    miss(f"placed utilization {utilization:.1f}% is above the routed target of {limit:.0f}%")

# PLACEMENT
unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
if unplaced:
    miss(f"{len(unplaced)} instances are not placed, for example {unplaced[0]}")

# MACROS
halo = round(float(tcl("set macro_halo")) * dbu)
for index in range(int(tcl("llength $macro_groups"))):
    group = f"[lindex $macro_groups {index}]"
    pattern = tcl(f"lindex {group} 0")
    direction = tcl(f"lindex {group} 1")
    orientations = tcl(f"lindex {group} 4").split()
    gaps = [round(float(gap) * dbu) for gap in tcl(f"lindex {group} 5").split()]
    members = sorted((inst for inst in macros if fnmatch.fnmatchcase(inst.getMaster().getName(), pattern)),
                     key=lambda inst: natural_key(inst.getName()))
    if len(members) != len(orientations):
        miss(f"{len(members)} macros match {pattern}, the settings place {len(orientations)}")
        continue
    order = [int(position) for position in tcl(f"lindex {group} 6").split()] or list(range(len(members)))
    members = [members[position] for position in order]
    for position, inst in enumerate(members):
        if inst.getOrient() != orientations[position]:
            miss(f"{inst.getName()} is {inst.getOrient()}, the settings want {orientations[position]}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            miss(f"{inst.getName()} is not fixed ({inst.getPlacementStatus()})")
        if position == 0:
            continue
        previous = members[position - 1].getBBox()
        box = inst.getBBox()
        if direction == "column":
            if box.xMin() != previous.xMin():
                miss(f"{inst.getName()} leaves the column at x = {um(box.xMin()):.2f} um")
            if previous.yMin() - box.yMax() < gaps[position - 1]:
                miss(f"{inst.getName()} stands {um(previous.yMin() - box.yMax()):.2f} um below its neighbour, "
                     f"the settings want {um(gaps[position - 1]):.2f}")
        else:
            if box.yMin() != previous.yMin():
                miss(f"{inst.getName()} leaves the row at y = {um(box.yMin()):.2f} um")
            if box.xMin() - previous.xMax() < gaps[position - 1]:
                miss(f"{inst.getName()} stands {um(box.xMin() - previous.xMax()):.2f} um from its neighbour, "
                     f"the settings want {um(gaps[position - 1]):.2f}")

for inst in macros:
    box = inst.getBBox()
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        miss(f"{inst.getName()} lies outside the core")

# KEEP-OUTS
for inst in macros:
    box = inst.getBBox()
    for row in block.getRows():
        if overlaps(row.getBBox(), box, halo):
            miss(f"row {row.getName()} runs within the {um(halo):.1f} um halo of {inst.getName()}")
            break
    crowded = [cell.getName() for cell in cells if cell.isPlaced() and overlaps(cell.getBBox(), box, halo)]
    if crowded:
        miss(f"{len(crowded)} cells sit within the halo of {inst.getName()}, for example {crowded[0]}")

# PINS
signal_terms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
supply_terms = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
sides = {}
for bterm in signal_terms:
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.yMax() == die.yMax():
                side = "north"
            elif box.yMin() == die.yMin():
                side = "south"
            elif box.xMax() == die.xMax():
                side = "east"
            elif box.xMin() == die.xMin():
                side = "west"
            else:
                side = "inside"
            sides[bterm.getName()] = (side, box)

checked = set()
for index in range(int(tcl("llength $pin_groups"))):
    group = f"[lindex $pin_groups {index}]"
    side = tcl(f"lindex {group} 0")
    mode = tcl(f"lindex {group} 1")
    patterns = tcl(f"lindex {group} 2").split()
    for bterm in signal_terms:
        name = bterm.getName()
        if name in checked or not any(pattern_matches(name, pattern) for pattern in patterns):
            continue
        checked.add(name)
        if name not in sides:
            miss(f"port {name} has no pin")
            continue
        placed_side, box = sides[name]
        if placed_side != side:
            miss(f"port {name} is on the {placed_side} edge, the settings want {side}")
            continue
        along = (box.xMin() + box.xMax()) // 2 if side in ("north", "south") else (box.yMin() + box.yMax()) // 2
        if mode == "spread":
            start = round(float(tcl(f"lindex {group} 3")) * dbu)
            end = round(float(tcl(f"lindex {group} 4")) * dbu)
            if not start - dbu <= along <= end + dbu:
                miss(f"port {name} stands at {um(along):.2f} um, outside {um(start):.0f} to {um(end):.0f} um")
        else:
            # The port buffer stands between the port and the block pin.
            nets, targets = [bterm.getNet()] if bterm.getNet() else [], []
            for net in nets:
                for iterm in net.getITerms():
                    inst = iterm.getInst()
                    if inst.getMaster().getType() == "BLOCK":
                        targets.append(iterm.getBBox())
                    elif inst.getMaster().getName().startswith("sg13g2_buf_") and len(nets) < 8:
                        nets += [other.getNet() for other in inst.getITerms()
                                 if other.getNet() is not None and other.getNet() not in nets
                                 and other.getNet().getSigType() not in ("POWER", "GROUND")]
            if not any(abs((target.xMin() + target.xMax()) // 2 - along) <= dbu for target in targets):
                miss(f"port {name} is not aligned with the block pin that it feeds")

unassigned = [bterm.getName() for bterm in signal_terms if bterm.getName() not in checked]
if unassigned:
    miss(f"{len(unassigned)} ports belong to no pin group, for example {unassigned[0]}")

# ROUTING LAYERS
limits_file = f"signoff/{level}.limits.toml"
if not os.path.exists(limits_file):
    miss(f"{limits_file} is missing, so the routing layers cannot be held to the specification")
else:
    with open(limits_file, "rb") as handle:
        routing = tomllib.load(handle).get("routing", {})
    top_layer = tcl("set max_routing_layer")
    if top_layer != routing.get("top_layer"):
        miss(f"the flow routes up to {top_layer}, the specification's top layer is {routing.get('top_layer')}")
    layers = tech.getDB().getTech()
    highest = layers.findLayer(top_layer).getRoutingLevel()
    lowest = layers.findLayer(tcl("set min_routing_layer")).getRoutingLevel()
    for name, (side, box) in sides.items():
        level_of_pin = box.getTechLayer().getRoutingLevel()
        if not lowest <= level_of_pin <= highest:
            miss(f"port {name} is on {box.getTechLayer().getName()}, outside the routing layers")
    supply_layers = tcl("set supply_pin_layers").split()
    supply_top = routing.get("top_supply_layer")
    if supply_layers and supply_layers != [supply_top]:
        miss(f"the supply pins are on {' '.join(supply_layers)}, the specification's supply layer is {supply_top}")
    for bterm in supply_terms:
        pin_layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if supply_layers and pin_layers != set(supply_layers):
            miss(f"supply port {bterm.getName()} has pins on {' '.join(sorted(pin_layers)) or 'no layer'}")

# SCAN
flop_pattern = re.compile(tcl("set scan_flop_pattern"))
scan_prefix = tcl("set scan_twin_prefix")
plain = [inst.getName() for inst in cells if flop_pattern.fullmatch(inst.getMaster().getName())]
if plain:
    miss(f"{len(plain)} flops have no scan twin in place, for example {plain[0]}")
scan_flops = [inst for inst in cells if inst.getMaster().findMTerm("SCE") and inst.getMaster().findMTerm("SCD")
              and inst.getMaster().getName().startswith(scan_prefix)]
if not scan_flops:
    miss("the design holds no scan flops")

enable = block.findBTerm(tcl("set scan_enable_port"))
enable_nets = set()
if enable is None or enable.getNet() is None:
    miss("the scan enable port is missing")
else:
    # The enable tree is the port's net and every net behind the buffers that it feeds.
    pending = [enable.getNet()]
    while pending:
        net = pending.pop()
        if net.getName() in enable_nets:
            continue
        enable_nets.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith("sg13g2_buf_"):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    loose = [inst.getName() for inst in scan_flops
             if inst.findITerm("SCE").getNet() is None or inst.findITerm("SCE").getNet().getName() not in enable_nets]
    if loose:
        miss(f"{len(loose)} scan flops are not enabled by {enable.getName()}, for example {loose[0]}")

# SCAN CHAINS
# Each chain runs from its input port to its output port through scan flops of one clock, and
# buffers or delay cells that the repairs put between them.
def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_of(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        driver = driver_of(net) if net is not None else None
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm):
            return driver.getName()
        inst = driver.getInst()
        clock_input = inst.findITerm("CLK")
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if clock_input is not None and clock_input.getNet() is not None:
            net = clock_input.getNet()
        elif len(inputs) == 1:
            net = inputs[0].getNet()
        else:
            return None
    return None


def shift_loads(net):
    # The scan inputs and output ports that a net reaches through single-input buffers
    flops_found, ports_found, pending, seen = [], [], [net], set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        ports_found += [bterm for bterm in current.getBTerms() if bterm.getName() in chain_outputs]
        for iterm in current.getITerms():
            inst = iterm.getInst()
            name = iterm.getMTerm().getName()
            if name == "SCD" and inst in scan_set:
                flops_found.append(inst)
            elif iterm.isInputSignal() and re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return flops_found, ports_found


scan_set = set(scan_flops)
chain_outputs = {tcl(f"lindex $scan_chains {index} 1") for index in range(int(tcl("llength $scan_chains")))}
first_stage = tcl("set scan_first_stage_pattern")
on_chain = set()
lengths = {}
for index in range(int(tcl("llength $scan_chains"))):
    scan_in_name, scan_out_name, clock = (tcl(f"lindex $scan_chains {index} {field}") for field in range(3))
    scan_in = block.findBTerm(scan_in_name)
    if scan_in is None or scan_in.getNet() is None:
        miss(f"chain {index} has no input port {scan_in_name}")
        continue
    net, chain, ending = scan_in.getNet(), [], None
    while True:
        next_flops, next_ports = shift_loads(net)
        if len(next_flops) + len(next_ports) != 1:
            miss(f"chain {scan_in_name} forks or stops after {len(chain)} flops")
            break
        if next_ports:
            ending = next_ports[0].getName()
            break
        flop = next_flops[0]
        if flop in on_chain:
            miss(f"{flop.getName()} is on two chains or twice on one")
            break
        on_chain.add(flop)
        chain.append(flop)
        net = flop.findITerm("Q").getNet()
        if net is None:
            miss(f"chain {scan_in_name} stops at {flop.getName()}, whose output is open")
            break
    if ending is not None and ending != scan_out_name:
        miss(f"chain {scan_in_name} ends at {ending}, the settings want {scan_out_name}")
    foreign = [flop.getName() for flop in chain if clock_of(flop) != clock]
    if foreign:
        miss(f"chain {scan_in_name} of {clock} holds {len(foreign)} flops of another clock, for example {foreign[0]}")
    if chain and fnmatch.fnmatchcase(chain[-1].getName(), first_stage):
        miss(f"chain {scan_in_name} ends on the synchronizer stage {chain[-1].getName()}")
    lengths.setdefault(clock, []).append(len(chain))
    print(f"chain {scan_in_name} -> {ending}: {len(chain)} flops of {clock}")

off_chain = [inst.getName() for inst in scan_flops if inst not in on_chain]
if off_chain:
    miss(f"{len(off_chain)} scan flops are on no chain, for example {off_chain[0]}")
for clock, counts in lengths.items():
    if max(counts) - min(counts) > 2:
        miss(f"the chains of {clock} hold {' '.join(map(str, counts))} flops, more than two apart")

print(f"{level}: {len(macros)} macros, {len(cells)} cells, {len(scan_flops)} scan flops, "
      f"{len(signal_terms)} signal ports checked against {settings}")
if misses:
    print(f"check_floorplan: {len(misses)} misses")
    sys.exit(1)
print("check_floorplan: pass")
