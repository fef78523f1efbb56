#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
THREADS = os.environ.get("THREADS", "4")
SIMULATOR_NOTICE = re.compile(r"^- (\S+:\d+: Verilog \$finish|S i m u l a t i o n   R e p o r t: .*|Verilator: .*)$")


def fail(message):
    print(f"FAIL  {message}")
    print("gate_bench: FAIL")
    sys.exit(1)


def need(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    return path


if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME must name the OpenROAD-flow-scripts folder with the ASAP7 platform")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_flush  # noqa: E402

# The shared helpers report through their own fail, so point it at ours.
scan_flush.fail = fail


# BENCH OF THE CONFIGURATION
def extra_bench(config_path, top):
    config = tomllib.load(open(need(config_path, "sign-off configuration"), "rb"))
    entries = [entry for entry in config.get("extra_bench", []) if entry["top"] == top]
    if len(entries) != 1:
        fail(f"{config_path} has {len(entries)} extra benches with top {top}")
    design = json.load(open(need(os.path.join(ROOT, config["design"]), "design file")))
    return entries[0], design


# Port names from the ANSI header, the last word of each item
def design_ports(design):
    top = design["top"]
    for name in design["files"]:
        text = re.sub(r"//.*", "", open(need(os.path.join(ROOT, name), "RTL file")).read())
        header = re.search(rf"^module\s+{top}\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\);", text, re.S | re.M)
        if header:
            return [re.search(r"(\w+)\s*$", item).group(1) for item in header.group(1).split(",")]
    fail(f"no module {top} in the files of the design")


# NETLIST UNDER THE DESIGN'S NAME
# The bench instantiates the design's top by name, so the netlist module is
# renamed and a wrapper of that name holds it. Inputs that the netlist alone
# has (scan ports added in the layout) are tied to 0 in the wrapper.
def wrap_netlist(netlist, module, top, shared, ports, cells, text, work):
    names = [name for direction, msb, lsb, name in ports]
    missing = [name for name in shared if name not in names]
    if missing:
        fail(f"{netlist} has no port {' '.join(missing)} of {top}")

    simulated = scan_flush.legal_copy(netlist, text, cells, work)
    if simulated != netlist:
        text = open(simulated).read()
    inner = f"{top}_gates"
    text = re.sub(rf"^module\s+{module}\b", f"module {inner}", text, count=1, flags=re.M)
    copy = os.path.join(work, "netlist_gates.v")
    open(copy, "w").write(text)

    declarations, connections, tied = [], [], []
    for direction, msb, lsb, name in ports:
        if name in shared:
            width = f" [{msb}:{lsb}]" if msb else ""
            declarations.append(f"  {direction}{width} {name};")
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
            tied.append(name)
    if tied:
        print(f"note: inputs of the netlist alone tied to 0: {' '.join(tied)}")
    wrapper = os.path.join(work, "netlist_wrapper.v")
    open(wrapper, "w").write(
        f"module {top} ({', '.join(name for name in names if name in shared)});\n"
        + "\n".join(declarations)
        + f"\n  {inner} gates ({', '.join(connections)});\nendmodule\n")
    return [copy, wrapper]


# BUILD
def build_bench(top, sources, defines, work):
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--x-assign", "unique", "--x-initial", "unique",
               "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_SLOW=-O0",
               "--top-module", top, "-Mdir", objects, "-o", top] + defines + sources
    log_path = os.path.join(work, "compile.log")
    started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
    if status != 0:
        fail(f"simulation build failed (exit {status}), see {log_path}")
    print(f"build: {time.time() - started:.0f} s, {len(sources)} sources, {THREADS} threads")
    return os.path.join(objects, top)


# RUNS
# Each plusargs entry is one run from a random start state, unless the entry
# sets its own, and THREADS runs go at once. The simulator's own notices after
# $finish are dropped before the last line is read.
def log_name(arguments):
    return re.sub(r"[^a-zA-Z0-9]", "_", arguments) + ".log"


def run_one(binary, arguments, work):
    words = arguments.split()
    if not any(word.startswith("+verilator+rand+reset+") for word in words):
        words = ["+verilator+rand+reset+2", "+verilator+seed+1"] + words
    log_path = os.path.join(work, log_name(arguments))
    started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run([binary] + words, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                stdin=subprocess.DEVNULL).returncode
    seconds = time.time() - started
    lines = [line.strip() for line in open(log_path, errors="replace") if line.strip()]
    lines = [line for line in lines if not SIMULATOR_NOTICE.match(line)]
    last = lines[-1] if lines else "no output"
    passed = status == 0 and last == "BENCH PASS"
    line = f"{arguments:<28} {last} (exit {status}, {seconds:.0f} s)"
    failures = [text for text in lines[:-1] if text.startswith("BENCH FAIL")]
    if failures and not passed:
        line += f"; first: {failures[0]}"
    return passed, line


def run_all(binary, runs, work):
    with ThreadPoolExecutor(max_workers=int(THREADS)) as pool:
        results = list(pool.map(lambda arguments: run_one(binary, arguments, work), runs))
    for passed, line in results:
        print(line)
    return [passed for passed, line in results]


def main():
    parser = argparse.ArgumentParser(description="an extra bench of the sign-off configuration on a routed netlist")
    parser.add_argument("netlist", help="flat routed netlist, e.g. build/cisticola_attn/6_final.v")
    parser.add_argument("--config", default="signoff/cisticola_attn.toml")
    parser.add_argument("--top", default="error_stop_tb")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "gate_bench"))
    options = parser.parse_args()

    # INPUTS
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    netlist = os.path.abspath(need(options.netlist, "netlist"))
    entry, design = extra_bench(os.path.join(ROOT, options.config), options.top)
    runs = entry.get("plusargs") or []
    if not runs:
        fail(f"the extra bench {options.top} has no plusargs")

    # SOURCES
    module, ports, cells, _, text = scan_flush.read_netlist(netlist)
    print(f"netlist {netlist}: module {module}, {len(cells)} instances, {len(ports)} ports")
    netlist_sources = wrap_netlist(netlist, module, design["top"], design_ports(design), ports, cells, text, work)
    models = scan_flush.write_models(cells, work)
    bench_files = [need(os.path.join(ROOT, name), "bench file") for name in entry["files"]]
    bench_files = [path for path in bench_files if path not in scan_flush.SRAM_MODELS]
    defines = [f"-D{name}={value}" for name, value in (entry.get("defines") or {}).items()]

    binary = build_bench(options.top, models + netlist_sources + bench_files, defines, work)
    results = run_all(binary, runs, work)
    passed = sum(results)
    verdict = "PASS" if passed == len(runs) else "FAIL"
    print(f"gate_bench: {verdict}, {options.top} on {os.path.basename(netlist)}: {passed} of {len(runs)} runs passed, logs in {work}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
