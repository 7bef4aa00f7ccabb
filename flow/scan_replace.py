import os
import re
import sys

import odb
from openroad import Design, Tech

level = os.environ["LEVEL"]
build = f"build/{level}"

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_3_pins.odb")
design.evalTclString(f"source flow/settings/{level}.tcl")
block = design.getBlock()
db = tech.getDB()


def fail(message):
    print(f"FLOW FAIL: {message}")
    sys.exit(1)


enable = block.findBTerm(design.evalTclString("set scan_enable_port"))
if enable is None or enable.getNet() is None:
    fail("the scan enable port is missing or drives nothing")
enable_net = enable.getNet()

# SCAN TWINS
# Each flop of the kit has a scan twin with the same pins plus SCD and SCE.
twin_pattern = re.compile(design.evalTclString("set scan_flop_pattern"))
twins = {}
for library in db.getLibs():
    for master in library.getMasters():
        match = twin_pattern.fullmatch(master.getName())
        if match:
            twin = db.findMaster(design.evalTclString("set scan_twin_prefix") + match.group(1))
            if twin is None:
                fail(f"{master.getName()} has no scan twin")
            twins[master.getName()] = twin

# REPLACEMENT
# Until the chains are stitched, each flop shifts its own output, so SCD reads Q.
flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in twins]
for inst in flops:
    name = inst.getName()
    twin = twins[inst.getMaster().getName()]
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    inst.rename(name + "_unscanned")
    scan = odb.dbInst.create(block, twin, name)
    for pin, net in connections.items():
        if net is not None:
            scan.findITerm(pin).connect(net)
    odb.dbInst.destroy(inst)

    output = scan.findITerm("Q")
    if output.getNet() is None:
        output.connect(odb.dbNet.create(block, name + "_q"))
    scan.findITerm("SCD").connect(output.getNet())
    scan.findITerm("SCE").connect(enable_net)

remaining = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in twins]
if remaining:
    fail(f"{len(remaining)} flops were not replaced")
scan_masters = {twin.getName() for twin in twins.values()}
scanned = sum(1 for inst in block.getInsts() if inst.getMaster().getName() in scan_masters)
print(f"replaced {len(flops)} flops, {scanned} scan flops in the block")

design.writeDb(f"{build}/2_floorplan.odb")
