#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ("3_place", "4_cts", "6_final")
OPENROAD = os.environ.get("OPENROAD_EXE", "openroad")
THREADS = "4"


def grade_periods():
    """The clock periods in ps of the grade that GRADE_FILE names, or of the 1.4 GHz grade."""
    periods = {"core": 714.0, "control": 1428.0}
    grade_file = os.environ.get("GRADE_FILE", "")
    if grade_file:
        with open(os.path.join(ROOT, grade_file)) as handle:
            text = handle.read()
        for name in periods:
            found = re.search(rf"^set ::grade_{name}_period ([0-9.]+)$", text, re.MULTILINE)
            if not found:
                sys.exit(f"power_report: FAIL  no {name} period in {grade_file}")
            periods[name] = float(found.group(1))
    return periods


PERIODS_PS = grade_periods()
PERIOD_NS = PERIODS_PS["core"] / 1000.0
DESIGN_JSON = os.path.join(ROOT, os.environ.get("DESIGN_JSON") or "design.json")
SAIF_SCOPE = "TOP/tb/dut"
UNANNOTATED_LIMIT = 0.01
TOTAL_TOLERANCE = 0.001
SUPPLY_V = 0.70
KNOWN_WARNINGS = {"STA-1212"}
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOPS = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
SYNTHESIZED = re.compile(r"^_\d+_")
REPAIR_NAMES = re.compile(r"^(rebuffer|load_slew|input|output|split)\d")
CLOCK_PINS = {"CLK", "clk"}
CLASSES = ["SRAM macros (view)", "SRAM output nets", "SRAM fixed adder", "flip-flops", "clock tree buffers",
           "clock gates", "hold buffers", "repair and port buffers", "other logic"]
CLASS_LABELS = dict(zip(CLASSES, ["SRAM", "SRAM nets", "SRAM fixed", "flops", "tree", "gates", "hold", "repair",
                                  "logic"]))
PIPE_UNITS = ["u_tap", "u_score", "u_bias", "u_softmax", "u_accum", "u_normalizer", "macros", "sequencer"]
SHARED_UNITS = ["u_spine", "u_egress", "u_regs, u_bridge", "reset synchronizers", "spare cells", "clock tree",
                "no unit"]
# A derivative's top holds the block as u_attn, and the units keep the block's names.
BLOCK_PREFIX = re.compile(r"^u_attn\.")
PIPE_NAME = re.compile(r"^(?:u_attn\.)?g_pipe\[(\d+)\]\.")


def fail(message):
    print(f"FAIL  {message}")
    print("power_report: FAIL")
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
PLATFORM = scan_flush.PLATFORM


def run_logged(command, log_path, **options):
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, **options).returncode


def openroad(environment, log_path):
    settings = dict(os.environ, **environment)
    command = [OPENROAD, "-no_splash", "-no_init", "-threads", THREADS, "-exit",
               os.path.join(ROOT, "scripts", "power_report.tcl")]
    status = run_logged(command, log_path, env=settings, cwd=ROOT, stdin=subprocess.DEVNULL)
    text = open(log_path).read()
    failure = re.search(r"^FAIL  (.*)$", text, re.M)
    if failure:
        error = re.search(r"^\[ERROR \S+\] (.*)$", text, re.M)
        cause = f" ({error.group(1).strip().rstrip(',')})" if error else ""
        fail(f"{failure.group(1).strip()}{cause}, see {log_path}")
    for line in text.splitlines():
        if line.startswith(("[ERROR", "Error:")):
            fail(f"openroad: {line.strip()} (log {log_path})")
        # Every warning fails but the one on timing groups from output pins, which many kit cells carry.
        warning = re.match(r"^\[WARNING (\S+)\]", line)
        if warning and warning.group(1) not in KNOWN_WARNINGS:
            fail(f"openroad: {line.strip()} (log {log_path})")
    if status != 0:
        fail(f"openroad exit {status}, see {log_path}")
    return text


# PHYSICAL VIEWS
def lef_files(vts):
    lef = os.path.join(PLATFORM, "lef")
    files = [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
    return files + [os.path.join(lef, name) for name in ("fakeram_256x128.lef", "fakeram7_64x256.lef")]


def pin_directions(vts):
    directions = {}
    for path in lef_files(vts):
        macro = pin = None
        for line in open(need(path, "cell LEF")):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# The netlist joins SRAM buses by concatenation, most significant bit first,
# which the shared reader leaves out.
def add_macro_buses(text, cells):
    for name, body in re.findall(r"^\s*fakeram\w+\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", text, re.S | re.M):
        pins = cells[name.lstrip("\\")][1]
        for pin, nets in re.findall(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", body, re.S):
            bits = [net.strip().lstrip("\\").strip() for net in nets.split(",")]
            for index, net in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = net


def design_vts(cells):
    return sorted({cell.rsplit("_", 1)[1] for cell, pins in cells.values() if "_ASAP7_75t_" in cell})


# NETLIST GRAPH
class Graph:
    def __init__(self, cells, loads, directions):
        self.cells = cells
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.loads = defaultdict(list)
        self.driver = {}
        unknown = set()
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                direction = directions.get((cell, pin))
                if direction is None:
                    unknown.add(f"{cell}/{pin}")
                elif direction == "OUTPUT":
                    self.outputs[name].append(net)
                    self.driver[net] = name
                else:
                    self.inputs[name].append((pin, net))
                    self.loads[net].append((name, pin))
        if unknown:
            fail(f"no direction in the LEFs for {len(unknown)} pins: {' '.join(sorted(unknown)[:5])}")

        # Assignments left by repair join two nets, so each side sees the other's driver and loads.
        self.targets = defaultdict(list)
        for source, users in list(loads.items()):
            for name, target in users:
                if name is None:
                    self.targets[source].append(target)
        for source in list(self.targets):
            for target in self.targets[source]:
                if source in self.driver:
                    self.driver[target] = self.driver[source]
                self.loads[source].extend(self.loads.get(target, []))

    def clock_nets(self, ports):
        nets, front = set(ports), list(ports)
        while front:
            following = []
            for net in front:
                following += self.targets.get(net, [])
                for name, pin in self.loads.get(net, []):
                    cell = self.cells[name][0]
                    if BUFFERS.match(cell) or (cell.startswith("ICG") and pin == "CLK"):
                        following += self.outputs[name]
            front = [net for net in following if net not in nets]
            nets.update(front)
        return nets


# CLASSES AND UNITS
def cell_class(name, cell, graph, clock_nets):
    if cell.startswith("fakeram"):
        return "SRAM macros (view)"
    if cell.startswith("ICG"):
        return "clock gates"
    if FLOPS.match(cell):
        return "flip-flops"
    buffer = bool(BUFFERS.match(cell))
    if buffer and any(net in clock_nets for net in graph.outputs[name]):
        return "clock tree buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if REPAIR_NAMES.match(name) or (buffer and not SYNTHESIZED.match(name) and "." not in name):
        return "repair and port buffers"
    return "other logic"


def unit_names(pipes):
    return [f"g_pipe[{pipe}].{unit}" for pipe in pipes for unit in PIPE_UNITS] + SHARED_UNITS


def named_unit(name):
    name = BLOCK_PREFIX.sub("", name)
    found = re.match(r"g_pipe\[(\d+)\]\.u_pipe\.(\w+)", name)
    if found:
        pipe, part = found.groups()
        if part in PIPE_UNITS:
            return f"g_pipe[{pipe}].{part}"
        if part == "macro" or part.startswith("launch_"):
            return f"g_pipe[{pipe}].macros"
        return f"g_pipe[{pipe}].sequencer"
    top = name.split(".")[0]
    if top in ("u_spine", "u_egress"):
        return top
    if top in ("u_regs", "u_bridge"):
        return "u_regs, u_bridge"
    if top in ("u_core_reset", "u_ctl_reset"):
        return "reset synchronizers"
    if name.startswith("spare_"):
        return "spare cells"
    return None


def vote(votes, unit_of):
    chosen = {}
    for name, counts in votes.items():
        chosen[name] = min(counts, key=lambda unit: (-counts[unit], unit))
    unit_of.update(chosen)
    return list(chosen)


# A cell without a hierarchical name takes the unit that most of its loads
# carry at the first level of its output cone where named cells are reached.
# What reaches no named cell (port buffers and their logic) takes the unit of
# its fanin in the same way.
def attribute_units(graph, classes):
    unit_of, rule = {}, {}
    for name in graph.cells:
        if classes[name] == "clock tree buffers":
            unit_of[name], rule[name] = "clock tree", "clock"
        else:
            unit = named_unit(name)
            if unit:
                unit_of[name], rule[name] = unit, "name"
    seeds = [name for name, how in rule.items() if how == "name"]

    front = seeds
    while front:
        votes = defaultdict(Counter)
        for name in front:
            for pin, net in graph.inputs[name]:
                if pin in CLOCK_PINS:
                    continue
                source = graph.driver.get(net)
                if source and source not in unit_of:
                    votes[source][unit_of[name]] += 1
        front = vote(votes, unit_of)
        rule.update((name, "output cone") for name in front)

    front = [name for name in unit_of if rule[name] != "clock"]
    while front:
        votes = defaultdict(Counter)
        for name in front:
            for net in graph.outputs[name]:
                for load, pin in graph.loads.get(net, []):
                    if load not in unit_of:
                        votes[load][unit_of[name]] += 1
        front = vote(votes, unit_of)
        rule.update((name, "input cone") for name in front)

    for name in graph.cells:
        if name not in unit_of:
            unit_of[name], rule[name] = "no unit", "none"
    return unit_of, rule


# SIMULATION
# Verilator's SAIF writer counts from time 0 wherever the file is opened, so
# the main loop opens it at the window's start and the header and T0 of every
# net are shifted back by that start afterwards.
MAIN = r"""#include <cmath>
#include <cstdint>
#include <cstdlib>
#include <memory>
#include <string>
#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vbench.h"

static double plusarg(VerilatedContext* context, const char* name, double otherwise) {
    const std::string match = context->commandArgsPlusMatch(name);
    if (match.empty()) return otherwise;
    return std::atof(match.c_str() + std::string(name).size() + 1);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    context->quiet(true);
    const std::unique_ptr<Vbench> bench{new Vbench{context.get(), "TOP"}};

    const std::string saif_match = context->commandArgsPlusMatch("power_saif=");
    const std::string saif_path = saif_match.substr(std::string("+power_saif=").size());
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t start = static_cast<uint64_t>(plusarg(context.get(), "power_start_ns=", 0.0) * ticks_per_ns);
    const double stop_ns = plusarg(context.get(), "power_stop_ns=", -1.0);
    const uint64_t stop = stop_ns < 0 ? UINT64_MAX : static_cast<uint64_t>(stop_ns * ticks_per_ns);

    VerilatedSaifC saif;
    saif.dumpvars(99, "TOP.tb.dut");
    bench->trace(&saif, 99);
    bool open = false;
    bool closed = false;
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (!open && !closed && now >= start) {
            saif.open(saif_path.c_str());
            open = true;
            VL_PRINTF("power window opened at %llu\n", static_cast<unsigned long long>(now));
        }
        if (open) saif.dump(now);
        if (open && now >= stop) {
            saif.close();
            open = false;
            closed = true;
            VL_PRINTF("power window closed at %llu\n", static_cast<unsigned long long>(now));
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    if (open) saif.close();
    bench->final();
    return 0;
}
"""


def shift_saif(path, start_ticks):
    text = open(path).read()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if duration is None:
        fail(f"{path}: no DURATION")
    text = text.replace(duration.group(0), f"(DURATION {int(duration.group(1)) - start_ticks})", 1)
    text = re.sub(r"\(T0 (\d+)\)", lambda found: f"(T0 {int(found.group(1)) - start_ticks})", text)
    open(path, "w").write(text)


# Only the cell ports carry activity for the power tool, so the internal
# wires and state of every cell model are kept out of the trace. They come
# after the ports in each module, and tracing them would double the build.
def trace_ports_only(path):
    def quiet(found):
        body = re.sub(r"^(\s*(?:wire|reg)\s+(?:\[[^\]]*\]\s*)?_)", r"/*verilator tracing_off*/\n\1",
                      found.group(0), count=1, flags=re.M)
        return body.replace("\nendmodule", "\n/*verilator tracing_on*/\nendmodule")
    text = open(path).read()
    open(path, "w").write(re.sub(r"^module .*?^endmodule", quiet, text, flags=re.S | re.M))


# The design file names the bench files and defines. Its SRAM models come
# with the cell models.
def bench_sources():
    bench = json.load(open(need(DESIGN_JSON, "design file")))["bench"]
    files = [os.path.join(ROOT, name) for name in bench["files"] if not name.startswith("models/")]
    defines = [f"-D{name}={value}" for name, value in (bench.get("defines") or {}).items()]
    return files, defines


def build_bench(netlist, cells, text, sim, times):
    bench_files, defines = bench_sources()
    simulated = scan_flush.legal_copy(netlist, text, cells, sim)
    main = os.path.join(sim, "power_main.cpp")
    open(main, "w").write(MAIN)
    models = scan_flush.write_models(cells, sim)
    trace_ports_only(models[0])
    sources = models + [simulated] + bench_files + [main]
    objects = os.path.join(sim, "obj")
    # Cold code runs once, and gcc takes minutes a file on the trace
    # declarations unless it is built at -O0.
    compile_command = ["verilator", "--cc", "--exe", "--build", "--timing", "-j", THREADS,
                       "--trace-saif", "--trace-underscore", "--output-split-cfuncs", "1000",
                       "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
                       "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_SLOW=-O0",
                       "--top-module", "tb", "--prefix", "Vbench", "-Mdir", objects, "-o", "power_bench"]
    compile_command += defines + sources
    # A build of the same sources and command is kept, since it takes minutes.
    bench = os.path.join(objects, "power_bench")
    digest = hashlib.md5(" ".join(compile_command).encode())
    for source in sources:
        digest.update(open(source, "rb").read())
    stamp = os.path.join(sim, "build.md5")
    if os.path.isfile(bench) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        times["simulation build (kept)"] = 0.0
        return bench
    started = time.time()
    compile_log = os.path.join(sim, "compile.log")
    if run_logged(compile_command, compile_log) != 0:
        fail(f"simulation build failed, see {compile_log}")
    times["simulation build"] = time.time() - started
    open(stamp, "w").write(digest.hexdigest())
    return bench


# The simulator adds its own notice of $finish after the bench's last line.
def run_bench(bench, saif, window, log_name, times):
    if os.path.exists(saif):
        os.remove(saif)
    arguments = ["+test=workload", f"+period_ns={PERIOD_NS}", f"+power_saif={saif}"]
    if window:
        arguments += [f"+power_start_ns={window[0]}", f"+power_stop_ns={window[1]}"]
    started = time.time()
    run = subprocess.run([bench] + arguments, cwd=ROOT, capture_output=True, text=True, stdin=subprocess.DEVNULL)
    times[log_name.replace("_", " ")] = time.time() - started
    run_log = os.path.join(os.path.dirname(bench), "..", f"{log_name}.log")
    open(run_log, "w").write(run.stdout + run.stderr)
    lines = [line.strip() for line in (run.stdout + run.stderr).splitlines() if line.strip()]
    notice = re.compile(r"^(- \S+:\d+: Verilog \$finish|power window \w+ at \d+)$")
    lines = [line for line in lines if not notice.match(line)]
    if run.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
        last = lines[-1] if lines else "no output"
        fail(f"workload simulation did not pass (exit {run.returncode}, last line: {last}), see {run_log}")
    if not os.path.isfile(saif):
        fail(f"the simulation wrote no activity file {saif}")
    opened = re.search(r"^power window opened at (\d+)$", run.stdout, re.M)
    if opened is None:
        fail(f"the simulation did not open its activity file, see {run_log}")
    return lines, int(opened.group(1))


# The bench prints the span from the second window start of the first pipe's
# head to its last window start, over which both pipes run back to back.
def steady_window(lines):
    for line in lines:
        found = re.match(r"^steady state from (\d+) to (\d+) ns$", line)
        if found:
            return int(found.group(1)), int(found.group(2))
    fail("the bench printed no steady state line")


def simulate(netlist, cells, text, work, steady, times):
    sim = os.path.join(work, "sim")
    os.makedirs(sim, exist_ok=True)
    bench = build_bench(netlist, cells, text, sim, times)
    saif = os.path.join(work, "activity_run.saif")
    lines, opened = run_bench(bench, saif, None, "simulation_run", times)
    window = None
    if steady:
        window = steady_window(lines)
        saif = os.path.join(work, "activity_steady.saif")
        lines, opened = run_bench(bench, saif, window, "steady_run", times)
        shift_saif(saif, opened)
    notes = [line for line in lines if line.startswith(("steady state", "FIGURE", "windows checked"))]
    return saif, window, notes


# NETLIST OF AN UNROUTED STAGE
def stage_netlist(def_path, vts, work, times):
    netlist = os.path.join(work, "netlist_from_def.v")
    started = time.time()
    openroad({"POWER_STEP": "netlist", "POWER_DEF": def_path, "POWER_VTS": " ".join(vts),
              "POWER_NETLIST": netlist}, os.path.join(work, "netlist.log"))
    times["netlist from DEF"] = time.time() - started
    return need(netlist, "written netlist")


def def_vts(def_path):
    vts = set()
    with open(def_path) as handle:
        for line in handle:
            for vt in re.findall(r"_ASAP7_75t_(SL|L|R)\b", line):
                vts.add(vt)
            if line.startswith("END COMPONENTS"):
                break
    return sorted(vts)


# POWER TABLE
def read_instance_table(path):
    rows = {}
    for number, line in enumerate(open(need(path, "instance power table")), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            name, master = fields[0].replace("\\", ""), fields[1]
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:6])
        except (ValueError, IndexError):
            fail(f"{path} line {number} not parsed: {line.strip()[:80]}")
        if len(fields) != 6:
            fail(f"{path} line {number} not parsed: {line.strip()[:80]}")
        rows[name] = (master, internal, switching, leakage, total)
    return rows


def parse_log(log):
    design = re.search(r"^POWER TOTAL ([-0-9.eE+]+) ([-0-9.eE+]+) ([-0-9.eE+]+) ([-0-9.eE+]+)$", log, re.M)
    if design is None:
        fail("no POWER TOTAL line in the power log")
    return [float(value) * 1e3 for value in design.groups()]


# The summary count of OpenSTA can undercount, so the listed pins are counted.
def read_annotation(path):
    counts, unannotated, listing = Counter(), [], False
    for number, line in enumerate(open(need(path, "annotation report")), 1):
        words = line.split()
        if listing and len(words) == 1:
            unannotated.append(words[0])
        elif line.startswith("Unannotated pins:"):
            listing = True
        elif len(words) == 2 and words[0] in ("vcd", "saif", "input", "unannotated") and words[1].isdigit():
            counts[words[0]] = int(words[1])
        elif words:
            fail(f"{path} line {number} not parsed: {line.strip()[:80]}")
    if not listing:
        fail(f"{path} has no list of unannotated pins")
    return counts["saif"] + counts["vcd"] + counts["input"] + len(unannotated), unannotated


# ACTIVITY FILE
def saif_span(path):
    with open(path) as handle:
        head = handle.read(4096)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if timescale is None or duration is None:
        fail(f"{path}: no TIMESCALE or DURATION in its header")
    unit = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}[timescale.group(2)]
    return int(duration.group(1)) * int(timescale.group(1)) * unit


def sram_output_power(path, saif, seconds):
    capacitance = {}
    for number, line in enumerate(open(need(path, "SRAM output table")), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            capacitance[(fields[0].replace("\\", ""), fields[1])] = float(fields[2])
        except (ValueError, IndexError):
            fail(f"{path} line {number} not parsed: {line.strip()[:80]}")
    power = defaultdict(float)
    if not saif:
        return power, 0
    text = open(saif).read()
    counted = 0
    for name in sorted({name for name, pin in capacitance}):
        block = re.search(r"\(INSTANCE " + re.escape(name) + r"\n(.*?)\n\s*\)\n", text, re.S)
        if block is None:
            fail(f"{saif} has no scope for SRAM {name}")
        for bus, bit, toggles in re.findall(r"\((\w+)\\\[(\d+)\\\] \(T0 \d+\) \(T1 \d+\) \(TZ \d+\) \(TX \d+\) "
                                            r"\(TB \d+\) \(TC (\d+)\)\)", block.group(1)):
            pin = f"{bus}[{bit}]"
            if (name, pin) in capacitance:
                power[name] += 0.5 * capacitance[(name, pin)] * SUPPLY_V ** 2 * int(toggles) / seconds * 1e3
                counted += 1
    if counted != len(capacitance):
        fail(f"{saif} gives toggles for {counted} of {len(capacitance)} SRAM outputs")
    return power, counted


def sram_adder(rows, top):
    limits_path = need(os.path.join(ROOT, "signoff", f"{top}.limits.toml"), "limits file")
    limits = tomllib.load(open(limits_path, "rb"))
    adder = limits["power"]["macro_mw"]
    extra = {}
    for name, row in rows.items():
        if row[0].startswith("fakeram"):
            if row[0] not in adder:
                fail(f"no fixed power for SRAM {row[0]} in the limits file")
            extra[name] = adder[row[0]]
    return extra


# TABLES
def format_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells))
    return "\n".join(lines)


def write_tsv(path, header, rows):
    with open(path, "w") as handle:
        for row in [header] + rows:
            handle.write("\t".join(str(value) for value in row) + "\n")


def tabulate(rows, classes, unit_of, rule, extras, units):
    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    instance_rows = []
    for name in sorted(rows):
        master, internal, switching, leakage, total = rows[name]
        group = classes[name]
        by_class[group][0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            by_class[group][index] += value
        by_unit[unit_of[name]][group] += total
        instance_rows.append([name, master, group, unit_of[name], rule[name]]
                             + [f"{value:.6f}" for value in (internal, switching, leakage, total)])

    # The output nets switch and the fixed adder is counted as leakage.
    for group, column, values in extras:
        for name, value in values.items():
            by_class[group][0] += 1
            by_class[group][column] += value
            by_class[group][4] += value
            by_unit[unit_of[name]][group] += value

    class_rows = [[group, by_class[group][0]] + [f"{value:.2f}" for value in by_class[group][1:]]
                  for group in CLASSES]
    class_rows.append(["total", sum(entry[0] for entry in by_class.values())]
                      + [f"{sum(entry[index] for entry in by_class.values()):.2f}" for index in range(1, 5)])
    unit_rows = []
    for unit in units:
        values = [by_unit[unit][group] for group in CLASSES]
        unit_rows.append([unit] + [f"{value:.2f}" for value in values] + [f"{sum(values):.2f}"])
    unit_rows.append(["total"] + [f"{sum(by_unit[unit][group] for unit in units):.2f}" for group in CLASSES]
                     + [f"{sum(entry[4] for entry in by_class.values()):.2f}"])
    return class_rows, unit_rows, instance_rows, sum(entry[4] for entry in by_class.values())


def main():
    parser = argparse.ArgumentParser(description="power of a layout stage at TT, by unit and by class")
    parser.add_argument("build", help="build folder, e.g. build/cisticola_attn")
    parser.add_argument("stage", choices=STAGES)
    parser.add_argument("--default-activity", action="store_true",
                        help="OpenSTA's default activity, no simulation (to compare two builds)")
    parser.add_argument("--saif", help="take the activity from this SAIF and do not simulate")
    parser.add_argument("--steady", action="store_true",
                        help="record activity over the steady part of the workload that a first run prints")
    options = parser.parse_args()
    started = time.time()
    times = {}

    # INPUTS
    work = os.path.abspath(os.environ.get("POWER_DIR", os.path.join(ROOT, "build", "checks", "power_report")))
    os.makedirs(work, exist_ok=True)
    build = os.path.abspath(options.build)
    def_path = need(os.path.join(build, f"{options.stage}.def"), "layout")
    routed = options.stage == "6_final"
    spef = need(os.path.join(build, "6_final.spef"), "parasitics") if routed else ""
    if routed:
        netlist = need(os.path.join(build, "6_final.v"), "netlist")
    else:
        netlist = stage_netlist(def_path, def_vts(def_path), work, times)
    saif = ""
    if options.saif:
        saif = need(os.path.abspath(options.saif), "activity file")

    # NETLIST
    top, ports, cells, loads, text = scan_flush.read_netlist(netlist)
    cells = {name.lstrip("\\"): entry for name, entry in cells.items()}
    add_macro_buses(text, cells)
    pipes = sorted({int(found.group(1)) for found in map(PIPE_NAME.match, cells) if found})
    if not pipes:
        fail(f"no pipe in the instance names of {netlist}")
    vts = design_vts(cells)
    graph = Graph(cells, loads, pin_directions(vts))
    clock_nets = graph.clock_nets(["clk", "ctl_clk"])
    classes = {name: cell_class(name, cell, graph, clock_nets) for name, (cell, pins) in cells.items()}
    unit_of, rule = attribute_units(graph, classes)

    # ACTIVITY
    notes = []
    if options.default_activity:
        activity = ("default activity, 0.1 a clock period and duty 0.5 on every input port and flip-flop output, "
                    "scan_en and scan_mode held at 0, no simulation")
    elif saif:
        activity = f"SAIF {saif}"
    else:
        saif, window, notes = simulate(netlist, cells, text, work, options.steady, times)
        span = f"steady part from {window[0]} to {window[1]} ns" if window else "whole run"
        activity = (f"workload simulation of {os.path.basename(netlist)} "
                    f"(+test=workload +period_ns={PERIOD_NS}), {span}")
    seconds = saif_span(saif) if saif else 0.0
    if saif:
        activity += f", {seconds * 1e6:.3f} us recorded, scope {SAIF_SCOPE}"

    # POWER
    table = os.path.join(work, "power_instances.raw")
    for stale in (table, table + ".annotation", table + ".macro_nets"):
        if os.path.exists(stale):
            os.remove(stale)
    environment = {"POWER_STEP": "power", "POWER_DEF": def_path, "POWER_SPEF": spef, "POWER_SAIF": saif,
                   "POWER_SCOPE": SAIF_SCOPE, "POWER_VTS": " ".join(vts), "POWER_TABLE": table,
                   "POWER_TREE_BUILT": "0" if options.stage == "3_place" else "1",
                   "POWER_SDC": os.path.join(ROOT, "constraints", "func.sdc")}
    power_started = time.time()
    log = openroad(environment, os.path.join(work, "power.log"))
    times["power analysis"] = time.time() - power_started
    design_total = parse_log(log)
    rows = read_instance_table(table)

    # CHECKS
    missing = sorted(set(cells) - set(rows))
    if missing:
        fail(f"{len(missing)} netlist instances have no power in the layout ({missing[0]})")
    instance_sum = sum(row[4] for row in rows.values())
    difference = abs(instance_sum - design_total[3]) / design_total[3]
    if difference > TOTAL_TOLERANCE:
        fail(f"sum of instances {instance_sum:.3f} mW differs from the report_power total "
             f"{design_total[3]:.3f} mW by {100 * difference:.2f}%")

    # Filler and tap cells are in the layout alone, and must draw nothing.
    strangers = sorted(name for name in set(rows) - set(cells) if any(rows[name][1:]))
    if strangers:
        fail(f"{len(strangers)} layout instances with power are not in the netlist ({strangers[0]})")
    physical = len(rows) - len(cells)
    rows = {name: rows[name] for name in cells}

    annotation = "not applicable, default activity"
    if saif:
        pins, unannotated = read_annotation(table + ".annotation")
        annotation = f"{len(unannotated)} of {pins} pins ({100 * len(unannotated) / pins:.3f}%)"
        if len(unannotated) > UNANNOTATED_LIMIT * pins:
            fail(f"{len(unannotated)} of {pins} pins have no activity from the SAIF, over "
                 f"{100 * UNANNOTATED_LIMIT:g}% (first: {' '.join(unannotated[:5])})")

    # TABLES
    fixed = sram_adder(rows, top)
    sram_nets, counted = sram_output_power(table + ".macro_nets", saif, seconds)
    class_rows, unit_rows, instance_rows, grand_total = tabulate(
        rows, classes, unit_of, rule, [("SRAM output nets", 2, sram_nets), ("SRAM fixed adder", 3, fixed)],
        unit_names(pipes))
    class_header = ["class", "cells", "internal", "switching", "leakage", "total"]
    unit_header = ["unit"] + [CLASS_LABELS[group] for group in CLASSES] + ["total"]
    write_tsv(os.path.join(work, "classes.tsv"), class_header, class_rows)
    write_tsv(os.path.join(work, "units.tsv"), ["unit"] + CLASSES + ["total"], unit_rows)
    write_tsv(os.path.join(work, "instances.tsv"),
              ["instance", "master", "class", "unit", "unit rule", "internal", "switching", "leakage", "total"],
              instance_rows)

    # REPORT
    if routed:
        parasitics = (f"{spef}, extracted by the flow with the platform's rcx_patterns.rules, "
                      "model 0, its only corner, at TT wire values")
    else:
        parasitics = "estimate_parasitics -placement after setRC.tcl and set_wire_rc -clock -layer M5"
        if options.stage == "3_place":
            parasitics += ", no clock tree (each clock port drives its sinks on one ideal net)"
    left = Counter(rule.values())
    sram_note = (f"{sum(sram_nets.values()):.2f} mW on the {counted} SRAM output nets at the SAIF's toggles"
                 if saif else "SRAM output nets not charged, default activity")
    times["total"] = time.time() - started
    report = [
        f"power of {options.stage} in {build} at TT (0.70 V, 25 C), clk {PERIODS_PS['core']:.0f} ps, ctl_clk {PERIODS_PS['control']:.0f} ps, in mW",
        f"activity: {activity}",
    ]
    report += [f"bench: {line}" for line in notes]
    report += [
        f"parasitics: {parasitics}",
        f"unannotated pins: {annotation}",
        f"instances: {len(rows)} in the netlist, {physical} filler and tap cells left out",
        f"units: by name {left['name']}, by output cone {left['output cone']}, "
        f"by input cone {left['input cone']}, "
        f"clock tree {left['clock']}, no unit {left['none']}",
        f"report_power total {design_total[3]:.3f} mW, sum of instances {instance_sum:.3f} mW",
        f"added: {sram_note}, {sum(fixed.values()):.1f} mW fixed for {len(fixed)} SRAMs",
        "",
        format_table(class_header, class_rows),
        "",
        format_table(unit_header, unit_rows),
        "",
        f"total {grand_total:.2f} mW",
        "time: " + ", ".join(f"{step} {value:.0f} s" for step, value in times.items()),
    ]
    text_report = "\n".join(report) + "\n"
    open(os.path.join(work, "report.txt"), "w").write(text_report)
    print(text_report, end="")
    print(f"power_report: PASS, {grand_total:.2f} mW, tables in {work}")


if __name__ == "__main__":
    main()
