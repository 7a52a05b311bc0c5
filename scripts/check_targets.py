#!/usr/bin/env python3
import argparse
import os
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", nargs="+", help="netlist (.v) or DEF, with :COPIES for a hardened block")
    parser.add_argument("--power-report", required=True, help="the idle-power check's full-load report")
    parser.add_argument("--max-cells", type=int, required=True)
    parser.add_argument("--max-full-load-mw", type=float, required=True)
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
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
