#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py : trace scan chains and write shift patterns
# ---------------------------------------------------------------------------
"""Trace every scan chain of a netlist and write the scan shift simulation inputs.

usage: scan_chains.py --netlist NETLIST --kit KIT_VERILOG_DIR --out DIR

Exits 1 when a chain does not end at its own scan_out, when a chain forks
or loops, or when a flop is on no chain.
"""

import argparse
import os
import re
import sys

# ===========================================================================
# Cell classes
# ===========================================================================
SCAN_FLOP    = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(L|SL|R)$")
PLAIN_FLOP   = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_(L|SL|R)$")
BUFFER       = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|SL|R)$")
INVERTER     = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|SL|R)$")
KIT_CELL     = re.compile(r"^(\w+)_ASAP7_75t_(L|SL)$")
OUTPUT_PINS  = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# The two reset synchronizer flops have no scan version
UNSCANNED_OWNER = "u_reset_sync."
UNSCANNED_COUNT = 2

# Pattern lengths in shift cycles. Every flop of the netlist toggles while
# the alternating bits pass, which sets the run time.
ALTERNATING = 32
WALK_GAP    = 8


def fail(message):
    print(f"scan_chains: FAIL {message}")
    sys.exit(1)


# ===========================================================================
# Netlist reader
# ===========================================================================
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return re.sub(r"\s+", "", token)


def split_connection(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{") and text.endswith("}"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


def read_pins(body):
    """Pins of one instance as {pin: [nets]}; escaped names end at white space."""
    pins = {}
    index = 0
    while True:
        start = body.find(".", index)
        if start < 0:
            return pins
        open_at = body.find("(", start)
        pin = body[start + 1:open_at].strip()
        depth = 1
        position = open_at + 1
        while depth > 0:
            char = body[position]
            if char == "\\":
                while not body[position].isspace():
                    position += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            position += 1
        pins[pin] = split_connection(body[open_at + 1:position - 1])
        index = position


def read_netlist(path, top):
    try:
        with open(path) as handle:
            text = strip_comments(handle.read())
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        fail(f"no module {top} in {path}")

    instances = {}
    aliases = []
    statement = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", flags=re.S)
    for raw in match.group(1).split(";")[1:]:
        text = raw.strip()
        if not text or re.match(r"^(input|output|inout|wire|reg|supply[01])\b", text):
            continue
        if text.startswith("assign"):
            left, right = text[len("assign"):].split("=", 1)
            aliases.append((net_name(left), net_name(right)))
            continue
        found = statement.match(text)
        if not found:
            fail(f"unparsed statement: {text[:80]}")
        instances[net_name(found.group(2))] = (found.group(1), read_pins(found.group(3)))
    return instances, aliases


# ===========================================================================
# Kit models
# ===========================================================================
def read_kit_ports(kit_dir):
    """Port lists of the kit's cell models, by module name."""
    ports = {}
    if not os.path.isdir(kit_dir):
        fail(f"no folder {kit_dir}")
    files = sorted(name for name in os.listdir(kit_dir) if re.match(r"^asap7sc7p5t_\w+\.v$", name))
    if not files:
        fail(f"no cell models in {kit_dir}")
    header = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", flags=re.S | re.M)
    for name in files:
        with open(os.path.join(kit_dir, name)) as handle:
            text = handle.read()
        for found in header.finditer(text):
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", found.group(3), flags=re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports[found.group(1)] = [(port.strip(), directions.get(port.strip(), "input"))
                                     for port in found.group(2).split(",")]
    return files, ports


def write_wrappers(path, instances, kit_ports):
    """Modules of the netlist's L and SL cell names on the kit's RVT models."""
    names = sorted({cell for cell, _ in instances.values() if KIT_CELL.match(cell)})
    lines = ["`timescale 1ns/1ps"]
    for name in names:
        model = KIT_CELL.match(name).group(1) + "_ASAP7_75t_R"
        if model not in kit_ports:
            fail(f"the kit has no model {model} for {name}")
        ports = kit_ports[model]
        sequential = SCAN_FLOP.match(name) or PLAIN_FLOP.match(name)
        lines.append(f"module {name} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = []
        for port, direction in ports:
            # Flop outputs take 20 ps, so a zero-delay clock tree cannot race the shift
            if sequential and direction == "output":
                lines.append(f"  wire {port}_cell;")
                lines.append(f"  assign #0.02 {port} = {port}_cell;")
                connections.append(f".{port}({port}_cell)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {model} kit_cell ({', '.join(connections)});")
        lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(names)


# ===========================================================================
# Chain trace
# ===========================================================================
def build_loads(instances, aliases):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                loads.setdefault(net, []).append((name, pin))
    for left, right in aliases:
        loads.setdefault(right, []).append(("=" + left, "A"))
    return loads


def follow(net, inverted, instances, loads):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    ends = []
    stack = [(net, inverted)]
    seen = set()
    while stack:
        current, parity = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.match(r"^scan_out\[\d+\]$", current):
            ends.append(("port", current, parity))
        for name, pin in loads.get(current, []):
            if name.startswith("="):
                stack.append((name[1:], parity))
                continue
            cell, pins = instances[name]
            if BUFFER.match(cell) and pin == "A":
                stack.append((pins["Y"][0], parity))
            elif INVERTER.match(cell) and pin == "A":
                stack.append((pins["Y"][0], not parity))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                ends.append(("flop", name, parity))
    return ends


def trace_chain(chain, instances, loads, on_chain):
    flops = []
    inverters = 0
    source = f"scan_in[{chain}]"
    ends = follow(source, False, instances, loads)
    while True:
        if not ends:
            last = flops[-1] if flops else source
            fail(f"chain {chain} stops at {last}: it reaches no scan input and no scan_out")
        if len(ends) > 1:
            fail(f"chain {chain} forks after {flops[-1] if flops else source}: "
                 + ", ".join(end[1] for end in ends))
        kind, name, parity = ends[0]
        inverters += int(parity)
        if kind == "port":
            if name != f"scan_out[{chain}]":
                fail(f"chain {chain} ends at {name}")
            return flops, inverters
        if name in on_chain:
            fail(f"flop {name} is on chain {on_chain[name]} and chain {chain}")
        if instances[name][0].startswith("SDFL"):
            fail(f"chain {chain} holds the negative-edge flop {name}, which the pattern does not model")
        on_chain[name] = chain
        flops.append(name)
        ends = follow(instances[name][1]["QN"][0], False, instances, loads)


# ===========================================================================
# Patterns
# ===========================================================================
def chain_stream(chain, chains):
    """Alternating bits, then zeros with one walking one at a place of its own per chain."""
    stream = [(index + chain) % 2 for index in range(ALTERNATING)]
    stream += [0] * (WALK_GAP + chain) + [1]
    return stream + [0] * (ALTERNATING + 2 * WALK_GAP + chains - len(stream))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="pge")
    parser.add_argument("--chains", type=int, default=16)
    options = parser.parse_args()

    instances, aliases = read_netlist(options.netlist, options.top)
    kit_files, kit_ports = read_kit_ports(options.kit)
    loads = build_loads(instances, aliases)
    os.makedirs(options.out, exist_ok=True)

    # Chains
    on_chain = {}
    chains = []
    for chain in range(options.chains):
        flops, inverters = trace_chain(chain, instances, loads, on_chain)
        chains.append((flops, inverters))

    scan_flops = [name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    plain_flops = [name for name, (cell, _) in instances.items() if PLAIN_FLOP.match(cell)]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        fail(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    unscanned = [name for name in plain_flops if name.startswith(UNSCANNED_OWNER)]
    others = [name for name in plain_flops if not name.startswith(UNSCANNED_OWNER)]
    if others:
        fail(f"{len(others)} flops without scan, first {others[0]} ({instances[others[0]][0]})")
    if len(unscanned) != UNSCANNED_COUNT:
        fail(f"{len(unscanned)} reset synchronizer flops, expected {UNSCANNED_COUNT}")

    print(f"{'chain':>5}  {'flops':>6}  {'inverters':>9}  {'output':>6}  first flop")
    for chain, (flops, inverters) in enumerate(chains):
        parity = (len(flops) + inverters) % 2
        print(f"{chain:>5}  {len(flops):>6}  {inverters:>9}  {'~in' if parity else 'in':>6}  {flops[0] if flops else '-'}")
    lengths = [len(flops) for flops, _ in chains]
    print(f"scan_chains: {sum(lengths)} scan flops in {len(chains)} chains of {min(lengths)} to "
          f"{max(lengths)}, {len(unscanned)} synchronizer flops left out")

    # Stimulus and expected output, one line per shift cycle
    longest = max(lengths)
    streams = [chain_stream(chain, len(chains)) for chain in range(len(chains))]
    cycles = len(streams[0]) + longest
    with open(os.path.join(options.out, "scan_stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            word = 0
            for chain, stream in enumerate(streams):
                if cycle < len(stream):
                    word |= stream[cycle] << chain
            handle.write(f"{word:04x}\n")
    with open(os.path.join(options.out, "scan_expected.mem"), "w") as handle:
        for cycle in range(cycles):
            mask = 0
            value = 0
            for chain, (flops, inverters) in enumerate(chains):
                source = cycle - len(flops) + 1
                if 0 <= source < len(streams[chain]):
                    mask |= 1 << chain
                    value |= (streams[chain][source] ^ ((len(flops) + inverters) % 2)) << chain
            handle.write(f"{mask:04x}{value:04x}\n")
    with open(os.path.join(options.out, "scan_shift.svh"), "w") as handle:
        handle.write(f"localparam int SCAN_CYCLES = {cycles};\n")
        handle.write(f"localparam int NUM_CHAINS = {len(lengths)};\n")
        handle.write(f"localparam int STREAM_BITS = {len(streams[0])};\n")
        handle.write("function automatic int chain_length(int chain);\n  case (chain)\n")
        for chain, length in enumerate(lengths):
            handle.write(f"    {chain}: return {length};\n")
        handle.write("    default: return 0;\n  endcase\nendfunction\n")
    count = write_wrappers(os.path.join(options.out, "cells.v"), instances, kit_ports)
    with open(os.path.join(options.out, "kit_files.f"), "w") as handle:
        handle.write("\n".join(os.path.join(options.kit, name) for name in kit_files) + "\n")
    print(f"scan_chains: {cycles} shift cycles, {count} cell names mapped to the kit's models")


if __name__ == "__main__":
    main()
