#!/usr/bin/env python3
import glob
import json
import os
import re
import sys

TOP = "wadi_hist"
PARTITION = "hist_channel"
BENCH = "wadi_hist_tb"
TOP_JSON = "design.json"
PARTITION_JSON = "designs/hist_channel.json"
MACRO = re.compile(r"\b(RM_IHPSG13_\w+)(?:\s*#|\s+[A-Za-z_\\])")
DOCUMENTS = ["Signal analyzer with FPGA", "Digital oscilloscope on FITkit"]


# SOURCE SCAN
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def scan(paths):
    units = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for kind, name in re.findall(r"^\s*(package|module|interface)\s+(?:automatic\s+|static\s+)?(\w+)", text, flags=re.M):
            if name in units:
                sys.exit(f"design_files: {name} is defined in {units[name]['path']} and {path}")
            units[name] = {"kind": kind, "path": path, "text": text}
    for name, unit in units.items():
        text = unit["text"]
        used = set(re.findall(r"\b(\w+)\s*::", text))
        for other, candidate in units.items():
            if other != name and candidate["kind"] != "package":
                if re.search(rf"\b{other}(?:\s*#|\s+[A-Za-z_\\])", text):
                    used.add(other)
        unit["uses"] = sorted(used & set(units) - {name})
        unit["macros"] = sorted(set(MACRO.findall(text)))
    return units


# ORDERING
def reachable(units, roots):
    seen = set()
    stack = list(roots)
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        if name not in units:
            sys.exit(f"design_files: no source defines {name}")
        seen.add(name)
        stack.extend(units[name]["uses"])
    return seen


def ordered(units, names):
    done = []
    visiting = set()

    def visit(name):
        if name in done:
            return
        if name in visiting:
            sys.exit(f"design_files: {name} depends on itself")
        visiting.add(name)
        for used in units[name]["uses"]:
            visit(used)
        visiting.discard(name)
        done.append(name)

    packages = sorted(name for name in names if units[name]["kind"] == "package")
    for name in packages + sorted(set(names) - set(packages)):
        visit(name)
    packages_first = [name for name in done if units[name]["kind"] == "package"]
    packages_first += [name for name in done if units[name]["kind"] != "package"]
    paths = []
    for name in packages_first:
        if units[name]["path"] not in paths:
            paths.append(units[name]["path"])
    return paths


def macros(units, names):
    return sorted({macro for name in names for macro in units[name]["macros"]})


# DESCRIPTIONS
def load(path, default):
    if os.path.exists(path):
        with open(path) as handle:
            return json.load(handle)
    return default


def save(path, design):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


def main():
    rtl = scan(sorted(glob.glob("rtl/*.sv")))
    for name in (TOP, PARTITION):
        if name not in rtl:
            sys.exit(f"design_files: rtl/ defines no {name} yet")
    top_units = reachable(rtl, [TOP])
    partition_units = reachable(rtl, [PARTITION])
    top_files = ordered(rtl, top_units)
    partition_files = ordered(rtl, partition_units)
    rest_files = [path for path in top_files if path not in partition_files]

    bench = scan(sorted(glob.glob("tb/*.sv")))
    bench_files = ordered(bench, reachable(bench, [BENCH])) if BENCH in bench else []

    top = load(TOP_JSON, {
        "top": TOP,
        "files": [],
        "inc": [],
        "clocks": [
            {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
            {"port": "host_clk", "period_ns": 20.0, "target_ns": 20.0},
        ],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "host_rst_n", "active": "low", "sync": False}],
        "bench": {"top": BENCH, "files": [], "inc": [], "data": [], "plusargs": ["+test=workload"]},
        "spec": "doc/spec.rst",
        "model": "model/wadi_model.py",
        "macros": [],
        "platform": "ihp-sg13g2",
        "flow": {"config": "flow/settings/wadi_hist.tcl", "sdc": ["constraints/wadi_hist/flow.sdc"]},
        "goal": None,
        "lineage": {"kind": "own", "documents": DOCUMENTS},
    })
    top["files"] = top_files
    top["macros"] = sorted(macros(rtl, top_units) + [PARTITION])
    top["bench"]["files"] = bench_files

    partition = load(PARTITION_JSON, {
        "top": PARTITION,
        "files": [],
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 8.51, "target_ns": 8.51}],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "bench": {"top": BENCH, "files": [], "inc": [], "data": [], "instance": "dut.u_channel0",
                  "plusargs": ["+test=workload"]},
        "spec": "doc/spec.rst",
        "model": "model/wadi_model.py",
        "macros": [],
        "platform": "ihp-sg13g2",
        "flow": {"config": "flow/settings/hist_channel.tcl", "sdc": ["constraints/hist_channel/flow.sdc"]},
        "goal": None,
        "lineage": {"kind": "own", "documents": DOCUMENTS},
    })
    partition["files"] = partition_files
    partition["macros"] = macros(rtl, partition_units)
    partition["bench"]["files"] = rest_files + bench_files

    save(TOP_JSON, top)
    save(PARTITION_JSON, partition)
    unused = sorted(set(glob.glob("rtl/*.sv")) - set(top_files))
    for path in unused:
        print(f"design_files: {path} is not used by {TOP}")
    if BENCH not in bench:
        print(f"design_files: tb/ defines no {BENCH} yet, so the bench lists are empty")
    print(f"design_files: wrote the file lists of {TOP_JSON} ({len(top_files)} RTL files) "
          f"and {PARTITION_JSON} ({len(partition_files)}); the other keys are kept as edited")


if __name__ == "__main__":
    main()
