#!/usr/bin/env python3
import argparse
import os
import sys
import time

KEYS = ("kind", "status", "start", "end", "log", "line")


def clock(seconds):
    return time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(seconds))


def duration(seconds):
    seconds = int(seconds)
    return f"{seconds // 3600}:{seconds // 60 % 60:02d}:{seconds % 60:02d}"


# A step with no record, or one that can't be read, was cut off or never
# started, so it counts as not run.
def read_record(folder, name):
    path = os.path.join(folder, name + ".result")
    if not os.path.exists(path):
        return {"kind": "", "status": "CANNOT RUN", "line": "no result record; the step did not finish"}
    record = {}
    for line in open(path):
        key, separator, value = line.rstrip("\n").partition("=")
        if separator and key in KEYS:
            record[key] = value
    try:
        record["start"] = int(record["start"])
        record["end"] = int(record["end"])
        if not record["status"]:
            raise KeyError("status")
    except (KeyError, ValueError):
        return {"kind": record.get("kind", ""), "status": "CANNOT RUN", "line": f"unreadable result record {path}"}
    return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("steps")
    parser.add_argument("--expect", required=True, help="step names in the order of the run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--partial", default="", help="why this run is only a test of the release run")
    parser.add_argument("--left-out", default="", help="own checks that this test leaves out")
    arguments = parser.parse_args()

    names = arguments.expect.split()
    records = {name: read_record(arguments.steps, name) for name in names}
    starts = [record["start"] for record in records.values() if "start" in record]
    started_file = os.path.join(arguments.steps, "started")
    started = int(open(started_file).read()) if os.path.exists(started_file) else min(starts, default=time.time())
    ended = max((record["end"] for record in records.values() if "end" in record), default=started)

    # TABLE
    lines = [f"make signoff from {clock(started)} to {clock(ended)}, wall time {duration(ended - started)}", ""]
    lines.append(f"{'Kind':<6}{'Step':<30}{'Status':<12}{'Started':<21}{'Wall':<10}Result")
    missed = []
    for name in names:
        record = records[name]
        status = record["status"]
        started_at = clock(record["start"]) if "start" in record else "-"
        wall = duration(record["end"] - record["start"]) if "start" in record else "-"
        lines.append(f"{record['kind']:<6}{name:<30}{status:<12}{started_at:<21}{wall:<10}{record['line']}")
        if status != "PASS" and not (status == "PARTIAL" and arguments.partial):
            missed.append(f"{name} ({status})")

    # VERDICT
    lines.append("")
    if arguments.left_out:
        lines.append(f"Left out by this test: {', '.join(arguments.left_out.split())}")
    if missed:
        lines.append(f"make signoff: FAIL, {len(missed)} of {len(names)} steps not passed: {', '.join(missed)}")
    elif arguments.partial:
        lines.append(f"make signoff: PARTIAL, a test of the run ({arguments.partial}), not a sign-off")
    else:
        lines.append("make signoff: PASS, SIGNOFF PASS at every level and every own check passed")

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as summary:
        summary.write(text)
    print(text, end="")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
