#!/usr/bin/env python3
import fnmatch
import sys
from pathlib import Path

# Each report line is NAME [ITEM ...] VALUE. A count fails above zero and a
# slack below zero. Each check is covered by its own pending key, or by the
# sign-off check that judges the same thing on the final layout.
CHECKS = {
    "sdc_unmatched": ("count", "flow_sdc", "exceptions"),
    "unconstrained_endpoints": ("count", "flow_unconstrained", "constrained"),
    "unclocked_pins": ("count", "flow_unconstrained", "constrained"),
    "other_setup_warnings": ("count", "flow_unconstrained", "constrained"),
    "illegal_macros": ("count", "flow_macros", "macros"),
    "placement_faults": ("count", "flow_placement", "placement"),
    "supply_grid_faults": ("count", "flow_supply", "grid"),
    "unconnected_supply_pins": ("count", "flow_supply", "grid"),
    "unrouted_nets": ("count", "flow_unrouted", "routing"),
    "route_drc": ("count", "flow_drc", "routing"),
    "route_drc_unread": ("count", "flow_drc", "routing"),
    "setup_slack": ("slack", "flow_slack", "slack"),
    "hold_slack": ("slack", "flow_slack", "slack"),
}
INFORMATION = {"design", "macros", "exception_bounded_endpoints", "end"}
REQUIRED = set(CHECKS) - {"route_drc_unread"}


def read_pending(path):
    rows = []
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key = line.split()[0]
        if key.startswith("early/"):
            continue
        rows.append(key)
    return rows


def listed(rows, design, own_key, signoff_check):
    for key in rows:
        if ":" not in key:
            if key == own_key:
                return key
            continue
        parts = key.split(":")
        if fnmatch.fnmatchcase(design, parts[0].split("-")[0]) and parts[1] == signoff_check:
            return key
    return None


def main():
    if len(sys.argv) != 3:
        print("usage: ci_gate.py GATE_REPORT PENDING")
        return 2
    report = Path(sys.argv[1])
    rows = read_pending(Path(sys.argv[2]))
    if not report.exists():
        print(f"FAIL  {report} is missing")
        return 1

    design = None
    seen = set()
    failures = 0
    covered = set()
    complete = False
    for number, line in enumerate(report.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        name = fields[0]
        if complete:
            print(f"FAIL  line {number} follows the end line: {line}")
            failures += 1
            continue
        if name == "end" and len(fields) == 1:
            complete = True
            continue
        if name == "design" and len(fields) == 2:
            design = fields[1]
            continue
        if name in INFORMATION and len(fields) >= 2:
            print(f"info  {line}")
            continue
        if name not in CHECKS or len(fields) < 2:
            print(f"FAIL  line {number} is not understood: {line}")
            failures += 1
            continue
        kind, own_key, signoff_check = CHECKS[name]
        try:
            value = float(fields[-1])
        except ValueError:
            print(f"FAIL  line {number} has no number: {line}")
            failures += 1
            continue
        seen.add(name)
        bad = value < 0 if kind == "slack" else value != 0
        if not bad:
            print(f"ok    {line}")
            continue
        key = listed(rows, design or "", own_key, signoff_check)
        if key:
            print(f"open  {line} (pending: {key})")
            covered.add(key)
        else:
            print(f"FAIL  {line} (no pending row {own_key} or {design}:{signoff_check})")
            failures += 1

    if design is None:
        print("FAIL  the report names no design")
        failures += 1
    if not complete:
        print("FAIL  the report has no end line, so the flow step stopped early")
        failures += 1
    for name in sorted(REQUIRED - seen):
        print(f"FAIL  the report has no {name} line")
        failures += 1
    for key in rows:
        if ":" not in key and key.startswith("flow_") and key not in covered:
            print(f"note  pending row {key} covers nothing that fails here")

    print(f"ci_gate: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
