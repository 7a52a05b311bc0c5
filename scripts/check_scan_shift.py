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
BENCHES = os.path.join(ROOT, "tests/scan_shift")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BLOCK = "voq_slice"

# Bench and chain clocks of each level
DESIGNS = {
    "voq_slice": ("voq_scan_shift_tb", ["clk", "ring_clk"]),
    "voq_top": ("voq_top_scan_shift_tb", ["clk"] * 8 + ["ring_clk"]),
}


# NETLIST
# One module of kit cells and hardened blocks. A bus pin joined to a
# concatenation is split into its bits, so that a block's scan pins are
# found bit by bit.
def pin_bits(pin, value):
    value = value.strip()
    if not value.startswith("{"):
        return {pin: value}
    parts = [part.strip() for part in value[1:-1].split(",")]
    return {f"{pin}[{len(parts) - 1 - offset}]": part for offset, part in enumerate(parts)}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        header = re.search(r"\bmodule\s+(\w+)", self.text)
        if not header:
            raise ValueError(f"{path}: no module")
        self.name = header.group(1)
        width = re.search(r"input\s+\[(\d+):0\]\s+scan_in\s*;", self.text)
        self.chains = int(width.group(1)) + 1 if width else 0
        self.cells = {}
        self.loads = defaultdict(list)
        self.assigned = defaultdict(list)
        body = self.text[self.text.index(";", header.start()) + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=")
                self.assigned[right.strip()].append(left.strip())
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not match or match.group(1) in ("input", "output", "wire", "module"):
                continue
            master, name = match.group(1), match.group(2)
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(([^)]*)\)", match.group(3)):
                pins.update(pin_bits(pin, value))
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin not in OUTPUTS and not pin.startswith("scan_out"):
                    self.loads[net].append((name, pin))

    def count(self, prefixes):
        return sum(1 for master, _ in self.cells.values() if master.startswith(prefixes))


# CHAINS
# From a net, buffers, inverters, assigns and lockup latches are passed
# through. A scan flop's SI ends the step, and so do a block's scan input
# and a scan output port.
def next_stages(netlist, net, blocks):
    found = []
    frontier = [(net, 0, 0)]
    seen = set()
    while frontier:
        current, parity, latches = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        port = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if port:
            found.append(("end", None, int(port.group(1)), parity, latches))
        for left in netlist.assigned.get(current, []):
            frontier.append((left, parity, latches))
        for name, pin in netlist.loads.get(current, []):
            master, pins = netlist.cells[name]
            block_pin = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", name, None, parity, latches))
            elif master in blocks and block_pin:
                found.append(("block", name, int(block_pin.group(1)), parity, latches))
            elif master.startswith(("BUF", "HB")) and pin == "A":
                frontier.append((pins["Y"], parity, latches))
            elif master.startswith(("INV", "CKINV")) and pin == "A":
                frontier.append((pins["Y"], parity ^ 1, latches))
            elif master.startswith(("DLL", "DHL")) and pin == "D":
                frontier.append((pins["Q"], parity, latches + 1))
    return found


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []                  # own flops in shift order
        self.latches = 0                 # own lockup latches
        self.blocks = []                 # (instance, block chain) in shift order
        self.segments = []               # (where, flops, latches) in shift order
        self.inverted = 0
        self.length = 0                  # every flop, blocks included
        self.latch_total = 0

    def close_segment(self, flops, latches):
        if flops or latches:
            self.segments.append(("own", flops, latches))


# A block's chain is traced once in the block's netlist and taken as one
# stage wherever an instance of it lies on the chain.
def trace(netlist, index, blocks):
    chain = Chain(index)
    net = f"scan_in[{index}]"
    visited = set()
    run_flops = 0
    run_latches = 0
    while True:
        found = next_stages(netlist, net, blocks)
        if len(found) != 1:
            where = f"after stage {chain.length}" if chain.length else "at the scan input"
            raise ValueError(f"{where}, {len(found)} scan inputs or ends are reached, not one")
        kind, name, pin, parity, latches = found[0]
        chain.inverted ^= parity
        chain.latches += latches
        chain.latch_total += latches
        run_latches += latches
        if kind == "end":
            if pin != index:
                raise ValueError(f"the chain ends at scan_out[{pin}]")
            chain.close_segment(run_flops, run_latches)
            return chain
        key = (name, pin)
        if key in visited:
            raise ValueError(f"the chain loops at {name}")
        visited.add(key)
        master, pins = netlist.cells[name]
        if kind == "flop":
            chain.flops.append(name)
            chain.length += 1
            chain.inverted ^= 1
            run_flops += 1
            net = pins["QN"]
            continue
        inner = blocks[master][pin]
        chain.close_segment(run_flops, run_latches)
        run_flops = 0
        run_latches = 0
        chain.blocks.append((name, pin))
        chain.segments.append((name, inner.length, inner.latch_total))
        chain.length += inner.length
        chain.latch_total += inner.latch_total
        chain.inverted ^= inner.inverted
        net = pins[f"scan_out[{pin}]"]


# Every scan flop and latch of the level lies on one chain, and every chain
# of every block instance is entered once.
def trace_level(netlist, blocks):
    if netlist.chains == 0:
        raise ValueError(f"{netlist.name} has no scan_in bus")
    chains = []
    for index in range(netlist.chains):
        try:
            chains.append(trace(netlist, index, blocks))
        except (ValueError, KeyError, IndexError) as error:
            raise ValueError(f"{netlist.name} chain from scan_in[{index}]: {error}") from None

    flops = netlist.count("SDF")
    chained = sum(len(chain.flops) for chain in chains)
    if chained != flops:
        raise ValueError(f"{netlist.name}: the chains hold {chained} of {flops} scan flops")
    latches = netlist.count(("DLL", "DHL"))
    chained = sum(chain.latches for chain in chains)
    if chained != latches:
        raise ValueError(f"{netlist.name}: the chains pass {chained} of {latches} latches")
    expected = {(name, index) for name, (master, _) in netlist.cells.items() if master in blocks
                for index in range(len(blocks[master]))}
    entered = [entry for chain in chains for entry in chain.blocks]
    missed = sorted(expected - set(entered))
    if missed or len(entered) != len(expected):
        names = ", ".join(f"{name} scan_in[{index}]" for name, index in missed[:4])
        raise ValueError(f"{netlist.name}: {len(entered)} block chains entered, {len(expected)} expected"
                         + (f" (missed {names})" if names else ""))
    return chains


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 'es' if word.endswith('h') else 's'}"


def describe(level, chain, clock):
    text = (f"{level} chain {chain.index} ({clock}) scan_in[{chain.index}] to scan_out[{chain.index}]: "
            f"{plural(chain.length, 'flop')}, {plural(chain.latch_total, 'latch')}, "
            f"{'inverting' if chain.inverted else 'not inverting'}")
    if not chain.blocks:
        return text
    order = ", ".join(f"{level if where == 'own' else where} {flops}/{latches}"
                      for where, flops, latches in chain.segments)
    return (f"{text}; {level} {plural(len(chain.flops), 'flop')}, {plural(chain.latches, 'latch')};"
            f" in order (flops/latches) {order}")


# BAD CASES
# A copy is rewired and simulated against the lengths traced on the
# original. "flop" ties the scan input of the middle own flop of the chain
# with the most own flops low. "block" feeds the middle block of the chain
# with the most blocks from the scan input of the block before it, so the
# pattern skips that block.
def rewire(text, instance, pin, net):
    start = re.search(r"\s" + re.escape(instance) + r"\s*\(", text).start()
    end = text.index(";", start)
    statement = text[start:end]
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    base = bit.group(1) if bit else pin
    match = re.search(r"\." + base + r"\s*\(([^)]*)\)", statement)
    value = match.group(1).strip()
    net = f"{net} " if net.startswith("\\") else net
    if bit:
        parts = value[1:-1].split(",")
        offset = len(parts) - 1 - int(bit.group(2))
        parts[offset] = parts[offset].replace(parts[offset].strip(), net)
        value = "{" + ",".join(parts) + "}"
    else:
        value = net
    statement = statement[:match.start(1)] + value + statement[match.end(1):]
    return text[:start] + statement + text[end:]


def break_link(netlist, chains, link):
    if link == "flop":
        chain = max(chains, key=lambda chain: len(chain.flops))
        position = len(chain.flops) // 2
        name = chain.flops[position]
        print(f"note: scan shift: link into {name} (own flop {position + 1} of chain {chain.index}) "
              f"cut in the copy")
        return rewire(netlist.text, name, "SI", "1'b0")
    chain = max(chains, key=lambda chain: len(chain.blocks))
    if len(chain.blocks) < 2:
        raise ValueError("no chain runs through two blocks")
    position = len(chain.blocks) // 2
    skipped, skipped_pin = chain.blocks[position - 1]
    name, pin = chain.blocks[position]
    source = netlist.cells[skipped][1][f"scan_in[{skipped_pin}]"]
    print(f"note: scan shift: {name} scan_in[{pin}] taken from {skipped}'s scan input in the copy,"
          f" so chain {chain.index} skips {skipped}")
    return rewire(netlist.text, name, f"scan_in[{pin}]", source)


# SIMULATION
# Every threshold flavour is simulated with the regular cell's model.
def write_copy(text, path):
    with open(path, "w") as file:
        file.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the stitched netlist of voq_slice or voq_top")
    parser.add_argument("out", help="work folder")
    parser.add_argument("--block", help="the stitched voq_slice netlist, bound to every slice instance of the top")
    parser.add_argument("--break-link", nargs="?", const="flop", choices=("flop", "block"),
                        help="rewire one link in a copy, which must fail")
    arguments = parser.parse_args()

    simulator = os.environ.get("SCAN_SHIFT_SIM")
    if not simulator:
        print("FAIL: scan shift: no simulator command in SCAN_SHIFT_SIM")
        return 1
    try:
        netlist = Netlist(arguments.netlist)
        blocks = {}
        block = None
        if arguments.block:
            block = Netlist(arguments.block)
            if block.name != BLOCK:
                raise ValueError(f"{arguments.block} holds {block.name}, not {BLOCK}")
            blocks[BLOCK] = trace_level(block, {})
        if netlist.name not in DESIGNS:
            raise ValueError(f"no bench for {netlist.name}")
        if any(master == BLOCK for master, _ in netlist.cells.values()) and not block:
            raise ValueError(f"{netlist.name} holds {BLOCK} instances and no --block netlist is given")
        chains = trace_level(netlist, blocks)
    except (OSError, ValueError) as error:
        print(f"FAIL: scan shift: {error}")
        return 1

    bench, clocks = DESIGNS[netlist.name]
    if len(chains) != len(clocks):
        print(f"FAIL: scan shift: {netlist.name} has {len(chains)} chains, {len(clocks)} expected")
        return 1
    if block:
        for chain, clock in zip(blocks[BLOCK], DESIGNS[BLOCK][1]):
            print(f"note: scan shift: {describe(BLOCK, chain, clock)}")
    plusargs = []
    for chain, clock in zip(chains, clocks):
        print(f"note: scan shift: {describe(netlist.name, chain, clock)}")
        plusargs += [f"+length{chain.index}={chain.length}", f"+invert{chain.index}={chain.inverted}"]

    os.makedirs(arguments.out, exist_ok=True)
    text = netlist.text
    if arguments.break_link:
        try:
            text = break_link(netlist, chains, arguments.break_link)
        except (ValueError, AttributeError) as error:
            print(f"FAIL: scan shift: no link to break: {error}")
            return 1
    sources = [os.path.join(arguments.out, f"{netlist.name}.v")]
    write_copy(text, sources[0])
    if block:
        sources.append(os.path.join(arguments.out, f"{BLOCK}.v"))
        write_copy(block.text, sources[1])
    with open(os.path.join(arguments.out, "files.f"), "w") as file:
        models = sorted(os.path.join(ROOT, "models", name) for name in os.listdir(os.path.join(ROOT, "models")))
        cell_models = [f"-v {os.path.join(CELLS, name)}" for name in sorted(os.listdir(CELLS)) if name.endswith(".v")]
        benches = [os.path.join(BENCHES, "voq_scan_shift_check.sv"), os.path.join(BENCHES, f"{bench}.sv")]
        file.write("\n".join(sources + models + cell_models + benches) + "\n")

    command = shlex.split(simulator) + ["--top", bench, "-f", os.path.join(arguments.out, "files.f")]
    with open(os.path.join(arguments.out, "sim.log"), "w") as log:
        try:
            status = subprocess.run(command + plusargs, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            print(f"FAIL: scan shift: the simulator does not start: {error}")
            return 1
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
