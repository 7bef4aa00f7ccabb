import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import traceback

PDK = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
STDCELL_LIB = f"{PDK}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIB = PDK + "/sg13g2_sram/lib/{}_typ_1p20V_25C.lib"

# Shift mode as the tester holds it, every other input low. In test mode the reset pins drive
# every reset directly.
HELD_HIGH = ["scan_en", "test_mode", "rst_n", "host_rst_n"]
PERIOD_NS = 40
COMPILE_SECONDS = 1200
RUN_SECONDS = 300
MARGIN = 64


class ScanFail(Exception):
    pass


def run(command, log, timeout, directory=None):
    log = os.path.join(directory or "", log)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=directory)
        except subprocess.TimeoutExpired:
            raise ScanFail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-20:]), end="")
        raise ScanFail(f"{command[0]} failed, see {log}")


# NETLIST
def read_netlist(path):
    if not os.path.isfile(path):
        raise ScanFail(f"netlist {path} is missing")
    with open(path) as handle:
        return handle.read()


def top_module(text):
    match = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
    if match is None:
        raise ScanFail("the netlist holds no module")
    return match.group(1)


def ports(text, module):
    body = text.split("endmodule")[0]
    found = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        found[name] = (direction, width)
    if not found:
        raise ScanFail(f"no ports found in {module}")
    return found


def masters(text):
    return set(re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", text, re.M)) - {"module"}


def instances_of(text, master):
    return re.findall(rf"^\s*{master}\s+(\S+)\s*\(", text, re.M)


def scan_flop_count(text):
    return len(re.findall(r"^\s*sg13g2_sdf\w+\s", text, re.M))


def swap_scan_inputs(text, first, second):
    def scan_input(name):
        if not re.fullmatch(r"\w+", name):
            name = "\\" + name
        match = re.search(rf"\s{re.escape(name)}\s+\([^;]*?\.SCD\(([^()]*?)\)", text)
        if match is None:
            raise ScanFail(f"flop {name} not found in the netlist")
        return match

    one = scan_input(first)
    two = scan_input(second)
    edits = sorted([(one.span(1), two.group(1)), (two.span(1), one.group(1))], reverse=True)
    for (start, end), net in edits:
        text = text[:start] + net + text[end:]
    return text


# CHAIN LISTS
def read_chains(path):
    if not os.path.isfile(path):
        raise ScanFail(f"chain list {path} is missing")
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                if len(fields) < 8 or fields[3] != "clock" or fields[5] != "flops":
                    raise ScanFail(f"{path}: cannot read '{line.strip()}'")
                chains.append({"in": fields[1], "out": fields[2], "clock": fields[4],
                               "length": int(fields[6]), "flops": []})
            elif chains:
                chains[-1]["flops"].append(fields[0])
            else:
                raise ScanFail(f"{path}: flop listed before any chain")
    if not chains:
        raise ScanFail(f"{path} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise ScanFail(f"{path}: chain {chain['in']} counts {chain['length']} flops "
                           f"and lists {len(chain['flops'])}")
    return chains


def bit_index(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if match is None:
        raise ScanFail(f"scan port {port} is not a bit of a bus")
    return match.group(1), int(match.group(2))


# Top chains 2c and 2c+1 run through the partition instance whose name ends in c. They hold that
# partition's flops alone, since the top's own list takes every top flop.
def expected_chains(chains, block_chains, block_instances):
    expected = []
    for chain in chains:
        expected.append({"in": chain["in"], "out": chain["out"], "clock": chain["clock"],
                         "length": chain["length"]})
    per_block = len(block_chains)
    for instance in block_instances:
        channel = int(re.search(r"(\d+)$", instance.lstrip("\\").strip()).group(1))
        for chain in block_chains:
            in_port, in_bit = bit_index(chain["in"])
            out_port, out_bit = bit_index(chain["out"])
            expected.append({"in": f"{in_port}[{per_block * channel + in_bit}]",
                             "out": f"{out_port}[{per_block * channel + out_bit}]",
                             "clock": chain["clock"], "length": chain["length"],
                             "through": instance.lstrip("\\").strip()})
    return sorted(expected, key=lambda chain: bit_index(chain["in"])[1])


# MODELS
# yosys writes the kit's cells from their Liberty functions. The clock gate is a statetable in
# Liberty, which yosys leaves out, so its model here follows the kit's Verilog model.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def write_models(out, macros):
    if not os.path.isfile(STDCELL_LIB):
        raise ScanFail(f"no cell library at {STDCELL_LIB}")
    script = [f"read_liberty -ignore_miss_func {STDCELL_LIB}"]
    for macro in sorted(macros):
        library = SRAM_LIB.format(macro)
        if not os.path.isfile(library):
            raise ScanFail(f"no Liberty view for {macro}")
        script.append(f"read_liberty -lib {library}")
    script.append(f"write_verilog -noattr {out}/cells.v")
    script.append(f"write_verilog -noattr -blackboxes {out}/memories.v")
    with open(f"{out}/models.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", f"{out}/models.ys"], f"{out}/models.log", 120)

    # The memories are empty stand-ins. Shift never reads their outputs, which are tied low.
    with open(f"{out}/memories.v") as handle:
        text = handle.read()
    for macro in macros:
        start = text.index(f"module {macro}(")
        end = text.index("endmodule", start)
        outputs = re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+);", text[start:end], re.M)
        ties = "".join(f"  assign {name} = '0;\n" for name in outputs)
        text = text[:end] + ties + text[end:]
    with open(f"{out}/cells.v") as handle:
        cells = handle.read()
    text = cells + text + CLOCK_GATE_MODEL
    with open(f"{out}/models.v", "w") as handle:
        handle.write(text)
    return set(re.findall(r"^module\s+(\w+)", text, re.M))


# BENCH
def write_bench(out, module, port_list, clocks, scan_width):
    declarations = []
    connections = []
    settings = []
    for name, (direction, width) in sorted(port_list.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name in clocks:
            connections.append(f"    .{name}(clock)")
            continue
        if name == "scan_in":
            connections.append(f"    .{name}(scan_in)")
            continue
        if name == "scan_out":
            connections.append(f"    .{name}(scan_out)")
            continue
        declarations.append(f"  {'logic' if direction == 'input' else 'wire'} {vector}{name};")
        connections.append(f"    .{name}({name})")
        if direction == "input":
            settings.append(f"    {name} = {'1' if name in HELD_HIGH else chr(39) + '0'};")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  logic clock = 1'b0;",
        f"  logic [{scan_width - 1}:0] scan_in;",
        f"  wire [{scan_width - 1}:0] scan_out;",
        *declarations,
        "  int cycles;",
        "  int log;",
        "",
        f"  always #{PERIOD_NS // 2} clock = ~clock;",
        "",
        f"  {module} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  initial begin",
        *settings,
        "    scan_in = '0;",
        "    if (!$value$plusargs(\"cycles=%d\", cycles)) $fatal(1, \"no +cycles\");",
        "    log = $fopen(\"shift.txt\", \"w\");",
        "    repeat (cycles) begin",
        "      @(negedge clock);",
        f"      scan_in = {scan_width}'($urandom);",
        "      $fdisplay(log, \"%b %b\", scan_in, scan_out);",
        "    end",
        "    $fclose(log);",
        "    $display(\"shift done after %0d cycles\", cycles);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(f"{out}/scan_shift_tb.sv", "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ANALYSIS
# Each line holds scan_out as sampled at a falling edge and scan_in as driven from then on, so a
# chain of L flops shows at scan_out in line t + L the bit that scan_in had in line t.
def read_shift(path, width):
    inputs = [[] for _ in range(width)]
    outputs = [[] for _ in range(width)]
    with open(path) as handle:
        for line in handle:
            driven, sampled = line.split()
            if len(driven) != width or len(sampled) != width:
                raise ScanFail(f"{path}: cannot read '{line.strip()}'")
            for bit in range(width):
                inputs[bit].append(driven[width - 1 - bit])
                outputs[bit].append(sampled[width - 1 - bit])
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def mismatches(driven, sampled, delay):
    count = len(driven) - delay
    difference = int(driven[:count], 2) ^ int(sampled[delay:], 2)
    return difference.bit_count(), count


def measure(driven, sampled):
    # The delay at which scan_out repeats scan_in, plainly or inverted, with at least half of
    # the run compared
    best = None
    for delay in range(len(driven) // 2 + 1):
        wrong, compared = mismatches(driven, sampled, delay)
        for inverted, errors in ((False, wrong), (True, compared - wrong)):
            if best is None or errors * best[3] < best[2] * compared:
                best = (delay, inverted, errors, compared)
        if wrong == 0:
            break
    return best


def check(expected, driven, sampled, width):
    failed = 0
    rows = []
    for chain in expected:
        in_bit = bit_index(chain["in"])[1]
        out_bit = bit_index(chain["out"])[1]
        if in_bit >= width or out_bit >= width:
            raise ScanFail(f"chain {chain['in']} names a bit beyond the scan ports")
        delay, inverted, errors, compared = measure(driven[in_bit], sampled[out_bit])
        clean = errors == 0
        if clean and not inverted and delay == chain["length"]:
            verdict, seen = "pass", str(delay)
        else:
            failed += 1
            verdict = "FAIL"
            tail = set(sampled[out_bit][len(sampled[out_bit]) // 2:])
            if len(tail) == 1:
                seen = f"none (scan_out stuck at {tail.pop()})"
            elif not clean:
                seen = f"none (nearest {delay}, {errors} of {compared} bits wrong)"
            elif inverted:
                seen = f"{delay} inverted"
            else:
                seen = str(delay)
        through = f" via {chain['through']}" if "through" in chain else ""
        rows.append(f"chain {chain['in']:13s} -> {chain['out']:14s} {chain['clock']:9s} "
                    f"expected {chain['length']:5d} seen {seen} {verdict}{through}")
    return failed, rows


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block", help="netlist of the partition that the top instantiates")
    parser.add_argument("--block-chains", help="chain list of that partition")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--swap", nargs=2, type=int, metavar="POSITION",
                        help="swap the scan inputs of two flops of the first chain in the simulated copy")
    arguments = parser.parse_args()

    start = time.time()
    out = arguments.out
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    text = read_netlist(arguments.netlist)
    module = top_module(text)
    chains = read_chains(arguments.chains)
    if arguments.swap:
        flops = chains[0]["flops"]
        if not all(1 <= position <= len(flops) for position in arguments.swap):
            raise ScanFail(f"the first chain has {len(flops)} flops")
        first, second = (flops[position - 1] for position in arguments.swap)
        print(f"scan_shift: swapping the scan inputs of {first} and {second} in a copy of the netlist")
        text = swap_scan_inputs(text, first, second)
    sources = [f"{out}/{module}.v"]
    with open(sources[0], "w") as handle:
        handle.write(text)

    # LEVELS
    # Every scan flop of a level must sit on one of its listed chains
    flops = scan_flop_count(text)
    listed = sum(chain["length"] for chain in chains)
    if flops != listed:
        raise ScanFail(f"{module} holds {flops} scan flops and its chains list {listed}")
    used = masters(text)
    block_instances = []
    block_chains = []
    if arguments.block:
        block_text = read_netlist(arguments.block)
        block = top_module(block_text)
        block_chains = read_chains(arguments.block_chains)
        block_instances = instances_of(text, block)
        if not block_instances:
            raise ScanFail(f"{module} instantiates no {block}")
        flops = scan_flop_count(block_text)
        listed = sum(chain["length"] for chain in block_chains)
        if flops != listed:
            raise ScanFail(f"{block} holds {flops} scan flops and its chains list {listed}")
        used = (used - {block}) | masters(block_text)
        sources.append(arguments.block)
    expected = expected_chains(chains, block_chains, block_instances)

    port_list = ports(text, module)
    if "scan_in" not in port_list or "scan_out" not in port_list:
        raise ScanFail(f"{module} has no scan_in or scan_out port")
    width = port_list["scan_in"][1]
    if port_list["scan_out"][1] != width:
        raise ScanFail("scan_in and scan_out differ in width")
    for port in ("scan_en", "test_mode"):
        if port not in port_list:
            raise ScanFail(f"{module} has no {port} port")
    outputs = sorted(bit_index(chain["out"])[1] for chain in expected)
    if outputs != list(range(width)):
        raise ScanFail(f"the chains reach scan_out bits {outputs}, not each of the {width} once")
    clocks = {chain["clock"] for chain in expected}
    for clock in clocks:
        if clock not in port_list:
            raise ScanFail(f"chain clock {clock} is not a port of {module}")

    # MODELS AND BENCH
    macros = {name for name in used if name.startswith("RM_IHPSG13_")}
    modelled = write_models(out, macros)
    missing = sorted(name for name in used if name not in modelled)
    if missing:
        raise ScanFail(f"no model for {' '.join(missing)}")
    write_bench(out, module, port_list, clocks, width)
    longest = max(chain["length"] for chain in expected)
    cycles = 2 * longest + 2 * MARGIN

    # SIMULATION
    # The C++ is compiled without optimization, which takes a fifth of the time at the top, since
    # the shift itself runs in seconds either way. Flops start from random values, as at power-up.
    verilator = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs),
                 "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
                 "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-PINMISSING",
                 "-CFLAGS", "-O0", "-Mdir", f"{out}/obj", "-o", "scan_shift",
                 f"{out}/scan_shift_tb.sv", f"{out}/models.v", *sources]
    compiling = time.time()
    run(verilator, f"{out}/compile.log", COMPILE_SECONDS)

    simulating = time.time()
    run(["obj/scan_shift", f"+cycles={cycles}", "+verilator+seed+7", "+verilator+rand+reset+2"],
        "simulation.log", RUN_SECONDS, out)
    finished = time.time()

    driven, sampled = read_shift(f"{out}/shift.txt", width)
    if len(driven[0]) != cycles:
        raise ScanFail(f"the simulation logged {len(driven[0])} of {cycles} cycles")
    failed, rows = check(expected, driven, sampled, width)
    print("\n".join(rows))
    print(f"scan_shift: {module}, {len(expected)} chains, {cycles} shift cycles; "
          f"models {compiling - start:.0f} s, compilation {simulating - compiling:.0f} s, "
          f"simulation {finished - simulating:.0f} s")
    return failed, len(expected), module


if __name__ == "__main__":
    try:
        failed, total, module = main()
    except ScanFail as error:
        print(f"scan_shift: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    if failed:
        print(f"SCAN SHIFT FAIL {module}, {failed} of {total} chains")
        sys.exit(1)
    print(f"SCAN SHIFT PASS {module}, {total} chains")
