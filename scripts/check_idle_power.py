#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
BENCH = ["tb/voq_ref_model.sv", "tb/voq_agents.sv", "tb/voq_tb.sv"]
RUNS = (("workload", "+test=workload +seed=1"), ("idle", "+test=idle +seed=11"))
LIMIT_PCT = 15.0


def run(command, log):
    with open(log, "w") as file:
        return subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, cwd=ROOT).returncode


# SIMULATION
# The run is simulated whole first, which must pass and gives the window;
# the second time it stops at the window's end with the window dumped.
def simulate(simulator, files, out, name, plusargs):
    base = shlex.split(simulator) + ["--top", "voq_tb", "-f", files] + plusargs.split() + ["+period_ns=1.0"]
    log = os.path.join(out, f"{name}.log")
    status = run(base, log)
    text = open(log).read()
    window = [re.search(rf"^FIGURE {name}_{edge}_ns (\S+)", text, re.M) for edge in ("start", "end")]
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    if status != 0 or not lines or lines[-1] != "BENCH PASS" or not all(window):
        raise RuntimeError(f"the {name} run did not pass on the netlist or gave no window, log {log}")
    start, end = (float(match.group(1)) for match in window)

    dump = os.path.join(out, f"{name}.vcd")
    log = os.path.join(out, f"{name}_dump.log")
    status = run(base + [f"+dump_from_ns={start}", f"+dump_to_ns={end}", f"+dump_file={dump}"], log)
    if status != 0 or "DUMP DONE" not in open(log).read():
        raise RuntimeError(f"the {name} window was not dumped, log {log}")
    return start, end, dump


# POWER
# Standard cells are every group but the macros (and pads, which the block
# has none of).
def power(timer, out, name, dump, arguments):
    report = os.path.join(out, f"{name}_power.txt")
    environment = dict(os.environ, POWER_ROOT=ROOT, POWER_VCD=dump, POWER_REPORT=report,
                       POWER_TOP_NETLIST=arguments.top_netlist, POWER_SLICE_NETLIST=arguments.slice_netlist,
                       POWER_TOP_SPEF=arguments.top_spef or "", POWER_SLICE_SPEF=arguments.slice_spef or "")
    log = os.path.join(out, f"{name}_power.log")
    with open(log, "w") as file:
        status = subprocess.run(shlex.split(timer) + [os.path.join(ROOT, "scripts/power.tcl")], env=environment,
                                stdout=file, stderr=subprocess.STDOUT).returncode
    groups = {}
    if os.path.exists(report):
        for line in open(report):
            words = line.split()
            if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                groups.setdefault(words[0], float(words[4]))
    if status != 0 or "Total" not in groups:
        raise RuntimeError(f"no power report for the {name} window, log {log}")
    if not arguments.keep_dumps:
        os.remove(dump)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="work folder")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef")
    parser.add_argument("--slice-spef")
    parser.add_argument("--keep-dumps", action="store_true")
    parser.add_argument("--open-root-gate", action="store_true", help="the bad case, which must fail")
    arguments = parser.parse_args()

    simulator = os.environ.get("POWER_SIM")
    timer = os.environ.get("POWER_TIMER")
    if not simulator or not timer:
        print("FAIL: idle power: no simulator or timer command in POWER_SIM and POWER_TIMER")
        return 1
    arguments.top_netlist = os.path.abspath(arguments.top_netlist)
    arguments.slice_netlist = os.path.abspath(arguments.slice_netlist)
    for path in (arguments.top_netlist, arguments.slice_netlist, arguments.top_spef, arguments.slice_spef):
        if path and not os.path.isfile(path):
            print(f"FAIL: idle power: no {path}")
            return 1
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    # Every threshold flavour is simulated with the regular cell's model. The
    # bad case holds each slice's root clock gate open in the simulated copy,
    # which keeps the function and loses the gating of idle slices.
    copies = []
    for level, netlist in (("top", arguments.top_netlist), ("slice", arguments.slice_netlist)):
        text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", open(netlist).read())
        if arguments.open_root_gate:
            text = re.sub(r"(\bICG\w+\s+\\u_root_gate\.u_icg\s*\([^;]*?\.SE\s*\()[^)]*\)", r"\g<1>1'b1)", text)
        # The routed netlists of both levels share one file name
        copy = os.path.join(out, f"{level}_{os.path.basename(netlist)}")
        with open(copy, "w") as file:
            file.write(text)
        copies.append(copy)
    files = os.path.join(out, "files.f")
    with open(files, "w") as file:
        models = sorted(os.path.join(ROOT, "models", name) for name in os.listdir(os.path.join(ROOT, "models")))
        cells = [f"-v {os.path.join(CELLS, name)}" for name in sorted(os.listdir(CELLS)) if name.endswith(".v")]
        bench = [os.path.join(ROOT, name) for name in BENCH] + [os.path.join(ROOT, "tests/power/voq_power_dump.sv")]
        file.write("\n".join(copies + models + cells + bench) + "\n")

    cell_power = {}
    try:
        for name, plusargs in RUNS:
            start, end, dump = simulate(simulator, files, out, name, plusargs)
            groups = power(timer, out, name, dump, arguments)
            cell_power[name] = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
            print(f"note: idle power: {name} window {start:.1f} to {end:.1f} ns: standard cells"
                  f" {1e3 * cell_power[name]:.2f} mW, macros {1e3 * groups.get('Macro', 0.0):.2f} mW")
    except RuntimeError as error:
        print(f"FAIL: idle power: {error}")
        return 1

    if not arguments.top_spef:
        print("note: idle power: no parasitics, so wires and any clock tree are left out; the figures are estimates")
    share = 100.0 * cell_power["idle"] / cell_power["workload"]
    passed = share <= LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'}: idle power: standard cells idle {1e3 * cell_power['idle']:.2f} mW,"
          f" full load {1e3 * cell_power['workload']:.2f} mW, {share:.1f}% of full load, limit {LIMIT_PCT:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
