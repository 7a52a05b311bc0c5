#!/usr/bin/env python3
import argparse
import csv
import re
import sys

GROUPS = [
    ("ingress inputs", r"ing[01]_(?!ready)", "input"),
    ("ingress ready", r"ing[01]_ready", "output"),
    ("egress outputs", r"egr[01]_(?!credit)", "output"),
    ("egress credits", r"egr[01]_credit", "input"),
    ("ring inputs", r"ring_in_", "input"),
    ("ring outputs", r"ring_out_", "output"),
    ("scan inputs", r"scan_in", "input"),
    ("scan outputs", r"scan_out", "output"),
    ("resets", r"(ring_)?rst_n", "input"),
    ("test controls", r"(scan_en|test_mode)$", "input"),
]


def group_of(port, direction):
    for name, pattern, group_direction in GROUPS:
        if re.match(pattern, port) and direction == group_direction:
            return name
    return "other"


def read_slacks(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} holds no port")
    return {row["port"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "FLAT", "MODEL"), required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    failed = False
    for corner, flat_path, model_path in arguments.corner:
        try:
            flat = read_slacks(flat_path)
            model = read_slacks(model_path)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL: hand-off port timing {corner}: {error}")
            failed = True
            continue
        if set(flat) != set(model):
            print(f"FAIL: hand-off port timing {corner}: the two sides list different ports")
            failed = True
            continue

        # worst slack of each side and the largest difference at one port
        summary = {}
        for port, row in flat.items():
            group = group_of(port, row["direction"])
            for check in ("setup", "hold"):
                flat_slack = row[f"{check}_ps"]
                model_slack = model[port][f"{check}_ps"]
                if flat_slack == "-" and model_slack == "-":
                    continue
                if flat_slack == "-" or model_slack == "-":
                    print(f"FAIL: hand-off port timing {corner} {check}: {port} is timed on one side only "
                          f"(flat {flat_slack}, model {model_slack})")
                    failed = True
                    continue
                flat_slack = float(flat_slack)
                model_slack = float(model_slack)
                entry = summary.setdefault((group, check), [0, float("inf"), float("inf"), 0.0, ""])
                entry[0] += 1
                entry[1] = min(entry[1], flat_slack)
                entry[2] = min(entry[2], model_slack)
                if abs(model_slack - flat_slack) > abs(entry[3]):
                    entry[3] = model_slack - flat_slack
                    entry[4] = port

        lines.append(f"corner {corner}")
        lines.append(f"  {'group':16} {'check':6} {'ports':>5} {'flat ps':>9} {'model ps':>9} {'worst diff':>10}  at port")
        order = [name for name, _, _ in GROUPS] + ["other"]
        for (group, check), (count, flat_worst, model_worst, difference, port) in sorted(
                summary.items(), key=lambda item: (order.index(item[0][0]), item[0][1] != "setup")):
            lines.append(f"  {group:16} {check:6} {count:5d} {flat_worst:9.2f} {model_worst:9.2f} "
                         f"{difference:+10.2f}  {port}")
        # The resets' maximum delay ignores clock latency, which a view cannot hold.
        for check in ("setup", "hold"):
            entries = [value for key, value in summary.items() if key[1] == check and key[0] != "resets"]
            if entries:
                flat_worst = min(entry[1] for entry in entries)
                model_worst = min(entry[2] for entry in entries)
                largest = max(entries, key=lambda entry: abs(entry[3]))
                lines.append(f"  {'all but resets':16} {check:6} {sum(entry[0] for entry in entries):5d} "
                             f"{flat_worst:9.2f} {model_worst:9.2f} {largest[3]:+10.2f}  {largest[4]}")
        lines.append("")

    with open(arguments.out, "w") as report:
        report.write("\n".join(lines))
    print("\n".join(lines))
    if failed:
        return 1
    print("PASS: hand-off port timing: every port timed in flat is timed by the views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
