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

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK_MESSAGE = "gate check:"
ARMED_MESSAGE = "gate checks armed"
RUN_TIMEOUT = 900

GATE = re.compile(r"^\s*clock_gate\s+(\w+)\s*\(")
ENABLE = re.compile(r"^(\s*\.enable\s*)\((.*)\)(\s*,?\s*)$")

# The row reuse of the bias gather, taken away in two ways: a read on every
# key, and a row load on every key. The third is the sign-off check's
# survivor, the held-row flag inverted at both of its readers. It takes
# three edits, because the flag then loads on every edge.
ROW_MUTANTS = [
    ("bias_gather.read_every_key", "rtl/bias_gather.sv", [
        (re.compile(r"^(\s*assign\s+read_next\s*=\s*).*;(\s*)$"), r"\1read_wanted;\2"),
    ]),
    ("bias_gather.load_every_key", "rtl/bias_gather.sv", [
        (re.compile(r"^(\s*assign\s+row_load\s*=\s*).*;(\s*)$"), r"\1advance & read_valid;\2"),
    ]),
    ("bias_gather.row_held_inverted", "rtl/bias_gather.sv", [
        (re.compile(r"^(\s*assign\s+read_next\s*=.*!\()row_held(\s*&.*;\s*)$"), r"\1!row_held\2"),
        (re.compile(r"^(\s*end\s+else\s+)if\s*\(read_next\)\s*(begin\s*)$"), r"\1\2"),
        (re.compile(r"^(\s*row_held\s*<=\s*)1'b1;(\s*)$"), r"\1!row_held | read_next;\2"),
    ]),
]


class PatternError(Exception):
    pass


# MUTANTS
def gate_sites(rtl_files):
    sites = []
    for path in rtl_files:
        lines = open(os.path.join(ROOT, path)).read().splitlines(keepends=True)
        names = [GATE.match(line).group(1) for line in lines if GATE.match(line)]
        for name in dict.fromkeys(names):
            sites.append((path, name))
    return sites


def gate_mutant(path, name, value):
    lines = open(os.path.join(ROOT, path)).read().splitlines(keepends=True)
    starts = [i for i, line in enumerate(lines) if GATE.match(line) and GATE.match(line).group(1) == name]
    if len(starts) != 1:
        raise PatternError(f"{path}: clock_gate {name} found {len(starts)} times")
    end = starts[0]
    while ");" not in lines[end]:
        end += 1
    enables = [i for i in range(starts[0], end + 1) if ENABLE.match(lines[i].rstrip("\n"))]
    if len(enables) != 1:
        raise PatternError(f"{path}: clock_gate {name} has {len(enables)} enable lines")
    index = enables[0]
    new = ENABLE.sub(lambda found: f"{found.group(1)}({value}){found.group(3)}", lines[index].rstrip("\n")) + "\n"
    return lines, {index: new}


def line_mutant(path, edits):
    lines = open(os.path.join(ROOT, path)).read().splitlines(keepends=True)
    changes = {}
    for pattern, replacement in edits:
        found = [i for i, line in enumerate(lines) if pattern.match(line.rstrip("\n"))]
        if len(found) != 1:
            raise PatternError(f"{path}: pattern {pattern.pattern} found {len(found)} times")
        changes[found[0]] = pattern.sub(replacement, lines[found[0]].rstrip("\n")) + "\n"
    return lines, changes


def mutant_list(rtl_files, stuck_at_zero):
    mutants = []
    for path, name in gate_sites(rtl_files):
        module = os.path.splitext(os.path.basename(path))[0]
        mutants.append({"name": f"{module}.{name}.stuck_1", "file": path, "required": True,
                        "make": lambda path=path, name=name: gate_mutant(path, name, "1'b1")})
        if stuck_at_zero:
            mutants.append({"name": f"{module}.{name}.stuck_0", "file": path, "required": False,
                            "make": lambda path=path, name=name: gate_mutant(path, name, "1'b0")})
    for name, path, edits in ROW_MUTANTS:
        mutants.append({"name": name, "file": path, "required": True,
                        "make": lambda path=path, edits=edits: line_mutant(path, edits)})
    return mutants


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
    seconds = time.time() - start
    lines = open(log, errors="replace").read().splitlines()
    checks = [line.strip() for line in lines if CHECK_MESSAGE in line]
    armed = sum(ARMED_MESSAGE in line for line in lines)
    last = lines[-1].strip() if lines else ""
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    bench = verdicts[-1] if verdicts else "no bench verdict"
    if status is None:
        outcome = "timeout"
    elif armed == 0:
        outcome = "not run"
    elif checks:
        outcome = "check"
    elif status != 0 or last != "BENCH PASS":
        outcome = "bench fail"
    else:
        outcome = "pass"
    return {"arguments": arguments, "outcome": outcome, "status": status, "seconds": seconds,
            "armed": armed, "first": checks[0] if checks else "", "bench": bench, "log": log}


def write_list(bench_list, rtl_files, folder):
    entries = []
    for entry in open(bench_list).read().split():
        if entry in rtl_files:
            entry = os.path.join(folder, "rtl", os.path.basename(entry))
        entries.append(entry)
    path = os.path.join(folder, "bench.f")
    open(path, "w").write("\n".join(entries) + "\n")
    return path


def run_mutant(mutant, settings):
    folder = os.path.join(settings["work"], mutant["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "rtl"))
    try:
        lines, changes = mutant["make"]()
    except PatternError as error:
        return {"mutant": mutant, "error": str(error), "runs": []}
    for path in settings["rtl"]:
        shutil.copy(os.path.join(ROOT, path), os.path.join(folder, "rtl"))
    mutated = [changes.get(index, line) for index, line in enumerate(lines)]
    changed = sum(old != line for old, line in zip(lines, mutated))
    if changed != len(changes):
        return {"mutant": mutant, "error": f"{changed} lines changed of {len(changes)}", "runs": []}
    open(os.path.join(folder, "rtl", os.path.basename(mutant["file"])), "w").write("".join(mutated))
    change = "\n           ".join(f"{mutant['file']}:{index + 1}: {lines[index].strip()} -> {changes[index].strip()}"
                                  for index in sorted(changes))
    file_list = write_list(settings["list"], settings["rtl"], folder)
    runs = []
    for number, arguments in enumerate(settings["plusargs"]):
        log = os.path.join(folder, f"run{number:02d}.log")
        run = run_bench(settings["command"], file_list, arguments, log)
        runs.append(run)
        if run["outcome"] in ("check", "not run"):
            break
    return {"mutant": mutant, "change": change, "error": "", "runs": runs}


# REPORT
def verdict(result):
    if result["error"]:
        return "ERROR"
    outcomes = [run["outcome"] for run in result["runs"]]
    if "not run" in outcomes:
        return "ERROR"
    if "check" in outcomes:
        return "caught"
    if result["mutant"]["required"]:
        return "MISSED"
    return "bench only" if any(outcome != "pass" for outcome in outcomes) else "survived"


def describe(result):
    print(f"{verdict(result):10s} {result['mutant']['name']}")
    if result["error"]:
        print(f"           {result['error']}")
        return
    print(f"           {result['change']}")
    for run in result["runs"]:
        print(f"           {run['outcome']:10s} {run['seconds']:6.1f} s  {run['arguments']:56s} {run['bench']}")
        if run["first"]:
            print(f"                      {run['first']}")


def clean_runs(settings):
    folder = os.path.join(settings["work"], "clean")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(settings["jobs"]) as pool:
        for number, arguments in enumerate(settings["plusargs"]):
            log = os.path.join(folder, f"run{number:02d}.log")
            jobs.append(pool.submit(run_bench, settings["command"], settings["list"], arguments, log))
    failed = False
    for job in jobs:
        run = job.result()
        print(f"{run['outcome']:10s} {run['seconds']:6.1f} s  armed {run['armed']}  {run['arguments']:56s} {run['bench']}")
        if run["first"]:
            print(f"           {run['first']}")
        failed |= run["outcome"] != "pass"
    print("gate checks: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clean", action="store_true", help="run every bench entry on the design as it is")
    parser.add_argument("--stuck-at-zero", action="store_true", help="add a stuck-at-0 mutant of every gate")
    parser.add_argument("--only", default="", help="run only mutants whose name contains this text")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    design = json.load(open(os.path.join(ROOT, "design.json")))
    settings = {
        "command": os.environ.get("SIM_COMMAND", ""),
        "list": os.environ.get("BENCH_LIST", ""),
        "work": os.path.abspath(os.environ.get("GATE_WORK", os.path.join(ROOT, "build", "gate_checks"))),
        "rtl": design["files"],
        "plusargs": design["bench"]["plusargs"],
        "jobs": max(1, min(options.jobs, 4)),
    }
    if "{files}" not in settings["command"] or not os.path.isfile(settings["list"]):
        sys.exit("gate_mutants: SIM_COMMAND must hold {files}, and BENCH_LIST must name the bench file list")
    os.makedirs(settings["work"], exist_ok=True)

    if options.clean:
        sys.exit(clean_runs(settings))

    mutants = [mutant for mutant in mutant_list(settings["rtl"], options.stuck_at_zero) if options.only in mutant["name"]]
    print(f"{len(mutants)} mutants, {settings['jobs']} at once, work in {settings['work']}")
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(settings["jobs"]) as pool:
        results = list(pool.map(lambda mutant: run_mutant(mutant, settings), mutants))
    for result in results:
        describe(result)

    verdicts = [verdict(result) for result in results]
    counts = {name: verdicts.count(name) for name in dict.fromkeys(verdicts)}
    print(", ".join(f"{count} {name}" for name, count in counts.items()) + f", {time.time() - start:.0f} s")
    bad = [result["mutant"]["name"] for result in results if verdict(result) in ("ERROR", "MISSED")]
    print("gate mutants: " + (f"FAIL ({', '.join(bad)})" if bad else "PASS"))
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
