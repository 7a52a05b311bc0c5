#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT_PCT = 28.0
CELL = re.compile(r"\b(\w+)_ASAP7_75t_(R|L|SL|SRAM)\b")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


# CELL COUNT
# A Verilog netlist names each cell once per instance; a DEF names it once
# per component, and its other sections are skipped.
def count(path):
    text = open(path).read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise ValueError("no COMPONENTS section")
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    else:
        masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M)
    slvt = total = 0
    for master in masters:
        match = CELL.fullmatch(master)
        if not match or match.group(1).startswith(PHYSICAL):
            continue
        total += 1
        slvt += match.group(2) == "SL"
    return slvt, total


def verdict(name, slvt, total):
    if total == 0:
        print(f"FAIL: SLVT share of {name}: no standard cells found")
        return False
    share = 100.0 * slvt / total
    passed = share <= LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'}: SLVT share of {name}: {slvt} of {total} cells,"
          f" {share:.1f}%, limit {LIMIT_PCT:g}%")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", nargs="+", help="netlist (.v) or DEF, with :COPIES for a hardened block")
    arguments = parser.parse_args()

    passed = True
    block_slvt = block_total = 0
    for design in arguments.designs:
        path, _, copies = design.partition(":")
        try:
            slvt, total = count(path)
        except (OSError, ValueError) as error:
            print(f"FAIL: SLVT share of {path}: {error}")
            passed = False
            continue
        passed &= verdict(path, slvt, total)
        block_slvt += slvt * int(copies or 1)
        block_total += total * int(copies or 1)

    # Physical cells (taps, fill, decaps) are left out of both counts.
    if len(arguments.designs) > 1:
        passed &= verdict("all levels together", block_slvt, block_total)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
