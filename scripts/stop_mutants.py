#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_TOP = "error_stop_tb"
RUN_TIMEOUT = 300

REGS = "rtl/ctl_regs.sv"
TOP = "rtl/cisticola_attn.sv"
STOP_TERM = r"^(\s*assign\s+pipe_stopped\[p\]\s*=\s*).*;$"
IDLE_TERM = r"^(\s*assign\s+idle\[p\]\s*=\s*).*;$"
GATE = r"^(\s*\.cfg_hold\s*)\(cfg_hold\[p\] \| pipe_stopped\[p\]\)(,?)$"

# Each edit is (file, pattern, replacement, place). With place None the pattern
# must match exactly once; otherwise place is (anchor, n), and the edit takes the
# first match after the nth line that matches the anchor.
WRITE_BRANCH = (r"^\s*ERROR_STOP_ADDRESS: begin$", 1)
READ_BRANCH = (r"^\s*ERROR_STOP_ADDRESS: begin$", 2)

# These move a pipe index or repeat bit 0 of the write data, which with one
# pipe leaves the design as it is, so they are drawn for two pipes only.
TWO_PIPES_ONLY = {"write.data_bit_0", "stop.bit_of_pipe_0", "stop.errors_of_pipe_0", "stop.other_pipe",
                  "gate.stop_of_pipe_0"}

MUTANTS = [
    ("decode.address_084", [(REGS, r"^(\s*localparam logic \[11:0\] ERROR_STOP_ADDRESS = )12'h080;$", r"\g<1>12'h084;", None)]),
    ("decode.alias_084", [(REGS, r"^(\s*)ERROR_STOP_ADDRESS: begin$", r"\1ERROR_STOP_ADDRESS, 12'h084: begin", (r"^\s*write_error_stop = 1'b0;$", 1))]),
    ("write.never_legal", [(REGS, r"^(\s*)write_legal = 1'b1;$", r"\1write_legal = 1'b0;", WRITE_BRANCH)]),
    ("write.needs_core", [(REGS, r"^(\s*)write_legal = 1'b1;$", r"\1write_legal = core_ready;", WRITE_BRANCH)]),
    ("write.enable_off", [(REGS, r"^(\s*)write_error_stop = 1'b1;$", r"\1write_error_stop = 1'b0;", None)]),
    ("write.enable_every_write", [(REGS, r"^(\s*)if \(write_error_stop\) begin$", r"\1if (1'b1) begin", None)]),
    ("write.enable_with_irq", [(REGS, r"^(\s*)if \(write_error_stop\) begin$", r"\1if (write_error_stop | write_irq_enable) begin", None)]),
    ("write.data_bit_0", [(REGS, r"^(\s*)cfg_stop <= write_data\[PIPES-1:0\];$", r"\1cfg_stop <= {PIPES{write_data[0]}};", None)]),
    ("write.data_sets_only", [(REGS, r"^(\s*)cfg_stop <= write_data\[PIPES-1:0\];$", r"\1cfg_stop <= cfg_stop | write_data[PIPES-1:0];", None)]),
    ("write.data_inverted", [(REGS, r"^(\s*)cfg_stop <= write_data\[PIPES-1:0\];$", r"\1cfg_stop <= ~write_data[PIPES-1:0];", None)]),
    ("read.zero", [(REGS, r"^(\s*)read_value = 32'\(cfg_stop\);$", r"\g<1>read_value = 32'h0;", None)]),
    ("read.upper_bits", [(REGS, r"^(\s*)read_value = 32'\(cfg_stop\);$", r"\1read_value = 32'({cfg_stop, cfg_stop});", None)]),
    ("read.needs_core", [(REGS, r"^(\s*)read_legal = 1'b1;$", r"\1read_legal = core_ready;", READ_BRANCH)]),
    ("reset.value_1", [(REGS, r"^(\s*)cfg_stop <= '0;$", r"\1cfg_stop <= '1;", None)]),
    ("reset.lost", [(REGS, r"^(\s*)cfg_stop <= '0;$", r"\1cfg_stop <= cfg_stop;", None)]),
    ("stop.no_error_needed", [(REGS, STOP_TERM, r"\1cfg_stop[p];", None)]),
    ("stop.no_stop_bit", [(REGS, STOP_TERM, r"\1|error[4*p +: 4];", None)]),
    ("stop.or_for_and", [(REGS, STOP_TERM, r"\1cfg_stop[p] | (|error[4*p +: 4]);", None)]),
    ("stop.without_result_overrun", [(REGS, STOP_TERM, r"\1cfg_stop[p] & (|error[4*p +: 3]);", None)]),
    ("stop.without_token_overrun", [(REGS, STOP_TERM, r"\1cfg_stop[p] & (|error[4*p+1 +: 3]);", None)]),
    ("stop.without_sequence", [(REGS, STOP_TERM, r"\1cfg_stop[p] & (error[4*p] | error[4*p+2] | error[4*p+3]);", None)]),
    ("stop.without_nan", [(REGS, STOP_TERM, r"\1cfg_stop[p] & (error[4*p] | error[4*p+1] | error[4*p+3]);", None)]),
    ("stop.bit_of_pipe_0", [(REGS, STOP_TERM, r"\1cfg_stop[0] & (|error[4*p +: 4]);", None)]),
    ("stop.errors_of_pipe_0", [(REGS, STOP_TERM, r"\1cfg_stop[p] & (|error[0 +: 4]);", None)]),
    ("stop.other_pipe", [(REGS, STOP_TERM, r"\1cfg_stop[PIPES-1-p] & (|error[4*(PIPES-1-p) +: 4]);", None)]),
    ("idle.without_stop", [(REGS, IDLE_TERM, r"\1!pipe_busy[p] & (cfg_hold[p] | !cfg_enable[p]);", None)]),
    ("idle.stop_bit_alone", [(REGS, IDLE_TERM, r"\1!pipe_busy[p] & (cfg_hold[p] | !cfg_enable[p] | cfg_stop[p]);", None)]),
    ("idle.busy_ignored", [(REGS, IDLE_TERM, r"\1cfg_hold[p] | !cfg_enable[p] | pipe_stopped[p];", None)]),
    ("gate.no_stop", [(TOP, GATE, r"\1(cfg_hold[p])\2", None)]),
    ("gate.stop_of_pipe_0", [(TOP, GATE, r"\1(cfg_hold[p] | pipe_stopped[0])\2", None)]),
    ("gate.stop_for_disable", [(TOP, GATE, r"\1(cfg_hold[p])\2", None),
                               (TOP, r"^(\s*\.cfg_enable\s*)\(cfg_enable\[p\]\)(,?)$", r"\1(cfg_enable[p] & !pipe_stopped[p])\2", None)]),
    ("gate.stop_one_edge_late", [(TOP, GATE, r"\1(cfg_hold[p] | stopped_late[p])\2", None),
                                 (TOP, r"^(\s*logic \[PIPES-1:0\]\s+pipe_stopped;)$",
                                  r"\1 logic [PIPES-1:0] stopped_late; always_ff @(posedge clk) stopped_late <= pipe_stopped;", None)]),
]


class PatternError(Exception):
    pass


# MUTANTS
def apply_edits(edits):
    texts = {}
    changed = 0
    for path, pattern, replacement, place in edits:
        lines = texts.setdefault(path, open(os.path.join(ROOT, path)).read().splitlines(keepends=True))
        expression = re.compile(pattern)
        found = [i for i, line in enumerate(lines) if expression.match(line.rstrip("\n"))]
        if place is None:
            if len(found) != 1:
                raise PatternError(f"{path}: {pattern} found {len(found)} times")
            index = found[0]
        else:
            anchors = [i for i, line in enumerate(lines) if re.match(place[0], line.rstrip("\n"))]
            after = [i for i in found if len(anchors) >= place[1] and i > anchors[place[1] - 1]]
            if not after:
                raise PatternError(f"{path}: {pattern} not found after {place[0]} number {place[1]}")
            index = after[0]
        new = expression.sub(replacement, lines[index].rstrip("\n")) + "\n"
        if new == lines[index]:
            raise PatternError(f"{path}:{index + 1}: the edit changes nothing")
        lines[index] = new
        changed += 1
    return texts, changed


def changed_lines(texts):
    for path, lines in texts.items():
        original = open(os.path.join(ROOT, path)).read().splitlines(keepends=True)
        for i, (old, new) in enumerate(zip(original, lines)):
            if old != new:
                yield path, i


# RUNS
def run_bench(command, file_list, arguments, log):
    words = [word.replace("{files}", file_list) for word in shlex.split(command)] + shlex.split(arguments)
    start = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(words, cwd=ROOT, stdin=subprocess.DEVNULL, stdout=output,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=RUN_TIMEOUT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    lines = open(log, errors="replace").read().splitlines()
    last = lines[-1].strip() if lines else ""
    failures = [line.strip() for line in lines if line.startswith("BENCH FAIL")]
    if status is None:
        outcome = "timeout"
    elif status == 0 and last == "BENCH PASS":
        outcome = "pass"
    else:
        outcome = "fail"
    return {"arguments": arguments, "outcome": outcome, "seconds": time.time() - start,
            "first": failures[0] if failures else last}


def write_list(bench_list, rtl_files, folder):
    entries = []
    for entry in open(bench_list).read().split():
        if entry in rtl_files:
            entry = os.path.join(folder, "rtl", os.path.basename(entry))
        entries.append(entry)
    path = os.path.join(folder, "bench.f")
    open(path, "w").write("\n".join(entries) + "\n")
    return path


def run_mutant(name, edits, settings):
    folder = os.path.join(settings["work"], name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "rtl"))
    try:
        texts, changed = apply_edits(edits)
    except PatternError as error:
        return {"name": name, "error": str(error), "runs": [], "change": ""}
    for path in settings["rtl"]:
        shutil.copy(os.path.join(ROOT, path), os.path.join(folder, "rtl"))
    for path, lines in texts.items():
        open(os.path.join(folder, "rtl", os.path.basename(path)), "w").write("".join(lines))
    change = "; ".join(f"{path}:{i + 1}: {texts[path][i].strip()}" for path, i in changed_lines(texts))
    file_list = write_list(settings["list"], settings["rtl"], folder)
    runs = []
    for number, arguments in enumerate(settings["plusargs"]):
        run = run_bench(settings["command"], file_list, arguments, os.path.join(folder, f"run{number}.log"))
        runs.append(run)
        if run["outcome"] != "pass":
            break
    return {"name": name, "error": "", "runs": runs, "change": change}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", default="", help="run only mutants whose name contains this text")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    design = json.load(open(os.path.join(ROOT, os.environ.get("DESIGN_JSON", "design.json"))))
    pipes = 1 if "ONE_PIPE" in ((design["bench"].get("defines") or {})) else 2
    configuration = tomllib.load(open(os.path.join(ROOT, "signoff", "cisticola_attn.toml"), "rb"))
    benches = [bench for bench in configuration.get("extra_bench", []) if bench["top"] == BENCH_TOP]
    settings = {
        "command": os.environ.get("SIM_COMMAND", ""),
        "list": os.environ.get("BENCH_LIST", ""),
        "work": os.path.abspath(os.environ.get("STOP_WORK", os.path.join(ROOT, "build", "stop_mutants"))),
        "rtl": design["files"],
        "plusargs": benches[0]["plusargs"] if benches else [],
        "jobs": max(1, min(options.jobs, 4)),
    }
    if "{files}" not in settings["command"] or not os.path.isfile(settings["list"]) or not settings["plusargs"]:
        sys.exit("stop_mutants: SIM_COMMAND must hold {files}, BENCH_LIST must name the bench file list, "
                 f"and the sign-off configuration must list the runs of {BENCH_TOP}")
    os.makedirs(settings["work"], exist_ok=True)

    mutants = [(name, edits) for name, edits in MUTANTS if options.only in name]
    if pipes == 1:
        left_out = [name for name, edits in mutants if name in TWO_PIPES_ONLY]
        mutants = [(name, edits) for name, edits in mutants if name not in TWO_PIPES_ONLY]
        print(f"one pipe: {len(left_out)} mutants drawn for two pipes only ({', '.join(left_out)})")
    print(f"{len(mutants)} mutants, {settings['jobs']} at once, work in {settings['work']}")
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(settings["jobs"]) as pool:
        results = list(pool.map(lambda mutant: run_mutant(mutant[0], mutant[1], settings), mutants))

    missed = []
    for result in results:
        if result["error"]:
            verdict = "ERROR"
        elif any(run["outcome"] != "pass" for run in result["runs"]):
            verdict = "caught"
        else:
            verdict = "MISSED"
        if verdict != "caught":
            missed.append(result["name"])
        print(f"{verdict:7s} {result['name']}")
        if result["error"]:
            print(f"        {result['error']}")
            continue
        print(f"        {result['change']}")
        for run in result["runs"]:
            print(f"        {run['outcome']:8s} {run['seconds']:5.1f} s  {run['arguments']:16s} {run['first']}")
    print(f"{len(results) - len(missed)} of {len(results)} caught, {time.time() - start:.0f} s")
    print("stop mutants: " + (f"FAIL ({', '.join(missed)})" if missed else "PASS"))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
