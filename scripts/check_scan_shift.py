#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
BENCH = os.path.join(ROOT, "tests/scan_shift/voq_scan_shift_tb.sv")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CHAINS = (("clk", 0), ("ring_clk", 1))


# NETLIST
# A flat netlist of kit cells: instances with named pins, and assigns
# that join a port to an inner net.
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:]
    alias = {}
    cells = {}
    loads = defaultdict(list)
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            alias[left.strip()] = right.strip()
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "module"):
            continue
        master, name = match.group(1), match.group(2)
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^)]*)\)", match.group(3))}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    return cells, loads, alias


# CHAINS
# From a net, buffers, inverters and lockup latches are passed through;
# a scan flop's SI ends the step, and so does the chain's output port.
def next_stage(cells, loads, net, end_net):
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, parity = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == end_net:
            found.append(("end", None, parity))
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", name, parity))
            elif master.startswith(("BUF", "HB")) and pin == "A":
                frontier.append((pins["Y"], parity))
            elif master.startswith("INV") and pin == "A":
                frontier.append((pins["Y"], parity ^ 1))
            elif master.startswith(("DLL", "DHL")) and pin == "D":
                frontier.append((pins["Q"], parity))
    return found


def trace(cells, loads, alias, index):
    net = f"scan_in[{index}]"
    end_net = alias.get(f"scan_out[{index}]", f"scan_out[{index}]")
    length = 0
    inverted = 0
    visited = set()
    while True:
        found = next_stage(cells, loads, net, end_net)
        if len(found) != 1:
            where = f"stage {length}" + (f" ({name})" if length else "")
            raise ValueError(f"{where} reaches {len(found)} scan inputs or ends, not one")
        kind, name, parity = found[0]
        inverted ^= parity
        if kind == "end":
            return length, inverted
        if name in visited:
            raise ValueError(f"the chain loops at {name}")
        visited.add(name)
        length += 1
        inverted ^= 1
        net = cells[name][1]["QN"]


# BROKEN LINK
# A copy with the middle flop of the clk chain taking 0 in place of the
# previous stage, simulated against the lengths traced on the original.
def break_link(text, cells, loads, length):
    net = "scan_in[0]"
    for _ in range(length // 2):
        name = next_stage(cells, loads, net, None)[0][1]
        net = cells[name][1]["QN"]
    name = next_stage(cells, loads, net, None)[0][1]
    start = re.search(r"\s" + re.escape(name) + r"\s*\(", text).start()
    end = text.index(";", start)
    instance = re.sub(r"\.SI\s*\([^)]*\)", ".SI(1'b0)", text[start:end])
    print(f"note: scan shift: link into {name} (stage {length // 2 + 1} of the clk chain) cut in the copy")
    return text[:start] + instance + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the stitched voq_slice netlist")
    parser.add_argument("out", help="work folder")
    parser.add_argument("--break-link", action="store_true", help="cut one link in a copy, which must fail")
    arguments = parser.parse_args()

    simulator = os.environ.get("SCAN_SHIFT_SIM")
    if not simulator:
        print("FAIL: scan shift: no simulator command in SCAN_SHIFT_SIM")
        return 1
    try:
        text = open(arguments.netlist).read()
        cells, loads, alias = read_netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL: scan shift: {error}")
        return 1

    plusargs = []
    lengths = {}
    for clock, index in CHAINS:
        try:
            length, inverted = trace(cells, loads, alias, index)
        except (ValueError, KeyError) as error:
            print(f"FAIL: scan shift: {clock} chain from scan_in[{index}]: {error}")
            return 1
        lengths[clock] = length
        print(f"note: scan shift: {clock} chain scan_in[{index}] to scan_out[{index}]: {length} flops,"
              f" {'inverting' if inverted else 'not inverting'}")
        plusargs += [f"+{clock.split('_')[0]}_length={length}", f"+{clock.split('_')[0]}_invert={inverted}"]

    flops = sum(1 for master, _ in cells.values() if master.startswith("SDF"))
    chained = sum(lengths.values())
    if chained != flops:
        print(f"FAIL: scan shift: the chains hold {chained} of {flops} scan flops")
        return 1

    # SIMULATION
    # Every threshold flavour is simulated with the regular cell's model.
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.break_link:
        text = break_link(text, cells, loads, lengths["clk"])
    copy = os.path.join(arguments.out, "voq_slice.v")
    with open(copy, "w") as file:
        file.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))
    with open(os.path.join(arguments.out, "files.f"), "w") as file:
        models = sorted(os.path.join(ROOT, "models", name) for name in os.listdir(os.path.join(ROOT, "models")))
        cell_models = [f"-v {os.path.join(CELLS, name)}" for name in sorted(os.listdir(CELLS)) if name.endswith(".v")]
        file.write("\n".join([copy] + models + cell_models + [BENCH]) + "\n")

    command = shlex.split(simulator) + ["--top", "voq_scan_shift_tb", "-f", os.path.join(arguments.out, "files.f")]
    with open(os.path.join(arguments.out, "sim.log"), "w") as log:
        status = subprocess.run(command + plusargs, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = [line.rstrip() for line in open(os.path.join(arguments.out, "sim.log")) if line.startswith("SCAN SHIFT")]
    for line in lines:
        if line not in ("SCAN SHIFT PASS", "SCAN SHIFT FAIL"):
            print(re.sub(r"^SCAN SHIFT (PASS|FAIL): ", r"\1: scan shift: ", line))
    if status != 0 or "SCAN SHIFT PASS" not in lines:
        print(f"FAIL: scan shift on {arguments.netlist}, log {arguments.out}/sim.log")
        return 1
    print(f"PASS: scan shift on {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
