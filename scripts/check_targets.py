#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_slvt import count  # noqa: E402


# FULL-LOAD POWER
# Standard cells are the report's total less its macros and pads.
def full_load_mw(report):
    groups = {}
    for line in open(report):
        words = line.split()
        if len(words) >= 5 and words[0] in ("Macro", "Pad", "Total"):
            groups.setdefault(words[0], float(words[4]))
    if "Total" not in groups or "Macro" not in groups:
        raise ValueError("no Total or Macro row")
    return 1e3 * (groups["Total"] - groups["Macro"] - groups.get("Pad", 0.0))


# SLACK
# The worst setup and the worst hold over every mode and corner, in ps.
def level_slack_ps(report):
    figures = json.load(open(report))["figures"]
    return 1e3 * figures["setup_slack_ns"], 1e3 * figures["hold_slack_ns"]


def flat_slack_ps(logs):
    found = {}
    pattern = re.compile(r"^(PASS|FAIL): flat timing \w+ \w+ (setup|hold): WNS (-?[0-9.]+) ps")
    for log in logs:
        for line in open(log):
            match = pattern.match(line)
            if match:
                found[match.group(2)] = min(found.get(match.group(2), float("inf")), float(match.group(3)))
    if "setup" not in found or "hold" not in found:
        raise ValueError("no setup or hold line")
    return found["setup"], found["hold"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", nargs="+", help="netlist (.v) or DEF, with :COPIES for a hardened block")
    parser.add_argument("--power-report", required=True, help="the idle-power check's full-load report")
    parser.add_argument("--max-cells", type=int, required=True)
    parser.add_argument("--max-full-load-mw", type=float, required=True)
    parser.add_argument("--level-report", action="append", default=[], metavar="LEVEL:REPORT",
                        help="a level's sign-off report (report.json)")
    parser.add_argument("--flat-logs", nargs="+", default=[], help="the flat timing check's logs")
    parser.add_argument("--min-setup-ps", type=float, required=True)
    parser.add_argument("--min-hold-ps", type=float, required=True)
    arguments = parser.parse_args()

    passed = True
    total = 0
    try:
        for design in arguments.designs:
            path, _, copies = design.partition(":")
            total += count(path)[1] * int(copies or 1)
    except (OSError, ValueError) as error:
        print(f"FAIL: release targets: cells not counted: {error}")
        return 1
    below = 0 < total <= arguments.max_cells
    print(f"{'PASS' if below else 'FAIL'}: release targets: {total} standard cells in all levels,"
          f" at most {arguments.max_cells}")
    passed &= below

    try:
        power = full_load_mw(arguments.power_report)
    except (OSError, ValueError) as error:
        print(f"FAIL: release targets: no full-load power in {arguments.power_report}: {error}")
        return 1
    below = power <= arguments.max_full_load_mw
    print(f"{'PASS' if below else 'FAIL'}: release targets: standard cells at full load {power:.2f} mW,"
          f" at most {arguments.max_full_load_mw:g} mW")
    passed &= below

    slacks = []
    for entry in arguments.level_report:
        level, _, report = entry.partition(":")
        try:
            slacks.append((f"level {level}", *level_slack_ps(report)))
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL: release targets: no slack of {level} in {report}: {error}")
            passed = False
    if arguments.flat_logs:
        try:
            slacks.append(("flat timing", *flat_slack_ps(arguments.flat_logs)))
        except (OSError, ValueError) as error:
            print(f"FAIL: release targets: no flat slack in {' '.join(arguments.flat_logs)}: {error}")
            passed = False
    if not arguments.level_report or not arguments.flat_logs:
        print("FAIL: release targets: slack needs the levels' reports and the flat timing logs")
        passed = False
    for name, setup, hold in slacks:
        met = setup >= arguments.min_setup_ps and hold >= arguments.min_hold_ps
        print(f"{'PASS' if met else 'FAIL'}: release targets: {name} worst setup {setup:+.1f} ps, worst hold {hold:+.1f} ps,"
              f" at least {arguments.min_setup_ps:+g} and {arguments.min_hold_ps:+g} ps")
        passed &= met
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
