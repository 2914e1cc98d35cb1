#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_buffers.py : hold buffers of a layout by endpoint class and stage
# ---------------------------------------------------------------------------
"""Classifies the hold buffers of a DEF by the timing endpoint that each one
serves and by the stage that inserted it, and prints the totals.

A hold buffer is a cell whose name matches --pattern (the repair names its
buffers hold1, hold2 and so on). From its output the script follows the
net forward, through further hold buffers and combinational cells, to the
endpoints that it delays:

    sram        a data, address or enable pin of an SRAM macro
    scan        the scan data input SI of a scan flop
    functional  the data input D of a register, from inside the block
    input       the data input D of a register on a path from an input
                port (the buffer's input runs back to the port through at
                most three combinational cells, such as the input buffer
                and the register's enable multiplexer)
    port        an output port
    other       anything else: a clock gate's enable, a scan enable

A buffer that reaches endpoints of more than one class is counted as
`mixed'. The stage of a buffer is the first of the --stage DEFs that holds
it; the last DEF given is the layout that is classified.

    python3 scripts/hold_buffers.py \\
        --stage cts=build/flow/cts/pge.def --stage route=build/flow/route/pge.def \\
        --stage eco=build/flow/final/pge.def

Cell area comes from the sizes in the LEF files (--lef, default: the
technology's standard-cell LEFs and the macros' under $PLATFORM_DIR).
The script fails on a DEF without COMPONENTS or NETS, on a cell whose
master no LEF defines, on a connection that it cannot read, and when the
classified layout holds no hold buffer at all.
"""

import argparse
import glob
import os
import re
import sys

CLASSES = ["sram", "scan", "functional", "input", "port", "other", "mixed"]
DEPTH = 8
BACK_DEPTH = 3


class InputError(Exception):
    pass


def read_lefs(paths):
    """Masters: name -> {'size': (w, h), 'block': bool, 'outputs': set, 'pins': set}"""
    masters = {}
    for path in paths:
        current = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    current = {"size": (0.0, 0.0), "block": False, "outputs": set(), "pins": set()}
                    masters[fields[1]] = current
                elif current is None:
                    continue
                elif fields[0] == "CLASS" and pin is None:
                    current["block"] = len(fields) > 1 and fields[1] == "BLOCK"
                elif fields[0] == "SIZE" and len(fields) >= 4:
                    current["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN" and len(fields) > 1:
                    pin = fields[1]
                    current["pins"].add(pin)
                elif fields[0] == "DIRECTION" and pin is not None:
                    if fields[1] == "OUTPUT":
                        current["outputs"].add(pin)
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    if not masters:
        raise InputError("no MACRO in the LEF files " + " ".join(paths))
    return masters


def read_def(path, with_nets):
    """Components (name -> master) and, if asked, nets (name -> [(inst, pin)])."""
    components = {}
    nets = {}
    section = None
    seen = set()
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                seen.add(section)
                continue
            if line.startswith("NETS"):
                section = "nets" if with_nets else None
                seen.add("nets")
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    components[fields[1]] = fields[2]
            elif section == "nets":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    name, pins = parse_net("".join(statement))
                    nets[name] = pins
                    statement = []
    if "components" not in seen:
        raise InputError(f"{path} has no COMPONENTS section")
    if with_nets and "nets" not in seen:
        raise InputError(f"{path} has no NETS section")
    if statement:
        raise InputError(f"{path} ends inside a net: {statement[0].strip()[:60]}")
    return components, nets


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def parse_net(text):
    head = text.split("+", 1)[0].rstrip().rstrip(";")
    fields = head.split()
    if len(fields) < 2 or fields[0] != "-":
        raise InputError(f"unreadable net: {text.strip()[:60]}")
    name = fields[1]
    body = head.split(None, 2)[2] if len(fields) > 2 else ""
    pins = CONNECTION.findall(body)
    rest = CONNECTION.sub("", body).strip()
    if rest:
        raise InputError(f"net {name}: unreadable connection text '{rest[:40]}'")
    return name, pins


class Layout:
    def __init__(self, components, nets, masters, pattern):
        self.components = components
        self.masters = masters
        self.pattern = pattern
        for inst, master in components.items():
            if master not in masters:
                raise InputError(f"cell {inst}: no LEF defines {master}")
        # Net driven by each output pin, and loads of each net
        self.net_of = {}
        self.loads = {}
        self.driver = {}
        for net, pins in nets.items():
            loads = []
            for inst, pin in pins:
                if inst == "PIN":
                    loads.append((inst, pin))
                    continue
                master = components.get(inst)
                if master is None:
                    raise InputError(f"net {net} names the unknown cell {inst}")
                if pin in masters[master]["outputs"]:
                    self.net_of[(inst, pin)] = net
                    self.driver[net] = inst
                else:
                    loads.append((inst, pin))
            self.loads[net] = loads
        # Input nets of every cell
        self.inputs = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst != "PIN" and pin not in masters[components[inst]]["outputs"]:
                    self.inputs.setdefault(inst, []).append(net)

    def is_sequential(self, master):
        info = self.masters[master]
        return "CLK" in info["pins"] or info["block"]

    def endpoint_class(self, inst, pin):
        if inst == "PIN":
            return "port"
        master = self.components[inst]
        info = self.masters[master]
        if info["block"]:
            return "sram"
        if "CLK" in info["pins"]:
            if pin == "SI":
                return "scan"
            if pin == "D":
                return "functional"
            return "other"
        return None

    def classes_from(self, inst, depth=0, seen=None):
        """Endpoint classes reached from the outputs of a cell."""
        if seen is None:
            seen = set()
        found = set()
        master = self.components[inst]
        for pin in self.masters[master]["outputs"]:
            net = self.net_of.get((inst, pin))
            if net is None:
                continue
            for load, load_pin in self.loads.get(net, []):
                key = (load, load_pin)
                if key in seen:
                    continue
                seen.add(key)
                kind = self.endpoint_class(load, load_pin)
                if kind is not None:
                    found.add(kind)
                elif depth < DEPTH:
                    found |= self.classes_from(load, depth + 1, seen)
                else:
                    found.add("other")
        return found

    def from_input_port(self, inst, depth=0):
        """True if an input of the cell runs back to an input port through
        at most BACK_DEPTH combinational cells (buffers, inverters and the
        gate in front of a register, such as its enable multiplexer)."""
        for net in self.inputs.get(inst, []):
            driver = self.driver.get(net)
            if driver is None:
                # No cell drives the net: a port does, unless it is the clock
                if any(load == "PIN" for load, _ in self.loads.get(net, [])):
                    return True
                continue
            if self.is_sequential(self.components[driver]) or depth >= BACK_DEPTH:
                continue
            if self.from_input_port(driver, depth + 1):
                return True
        return False

    def hold_buffers(self):
        return sorted(name for name in self.components if self.pattern.fullmatch(name))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage", action="append", required=True,
                        help="NAME=DEF, in flow order; the last is classified")
    parser.add_argument("--lef", action="append", help="LEF file (repeatable)")
    parser.add_argument("--pattern", default=r"hold[0-9]+", help="name of a hold buffer, a regular expression")
    parser.add_argument("--limit", type=int, help="most hold buffers allowed; more fail")
    options = parser.parse_args()

    try:
        stages = []
        for entry in options.stage:
            if "=" not in entry:
                raise InputError(f"--stage {entry}: NAME=DEF expected")
            stages.append(tuple(entry.split("=", 1)))
        lefs = options.lef
        if not lefs:
            platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
            lefs = sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef")) + \
                sorted(glob.glob(f"{platform}/lef/fake*.lef"))
        if not lefs:
            raise InputError("no LEF files found")
        masters = read_lefs(lefs)
        pattern = re.compile(options.pattern)

        first_stage = {}
        for name, path in stages[:-1]:
            components, _ = read_def(path, False)
            for inst in components:
                if pattern.fullmatch(inst) and inst not in first_stage:
                    first_stage[inst] = name
        final_name, final_path = stages[-1]
        components, nets = read_def(final_path, True)
        layout = Layout(components, nets, masters, pattern)
        buffers = layout.hold_buffers()
        if not buffers:
            raise InputError(f"{final_path} holds no cell named {options.pattern}")

        stage_names = [name for name, _ in stages]
        table = {}
        masters_seen = {}
        area = {}
        for inst in buffers:
            stage = first_stage.get(inst, final_name)
            # The class of a chain is that of its last buffer's endpoints
            found = layout.classes_from(inst)
            kind = found.pop() if len(found) == 1 else ("mixed" if found else "other")
            if kind == "functional" and layout.from_input_port(inst):
                kind = "input"
            table[(kind, stage)] = table.get((kind, stage), 0) + 1
            master = components[inst]
            masters_seen[master] = masters_seen.get(master, 0) + 1
            width, height = masters[master]["size"]
            area[kind] = area.get(kind, 0.0) + width * height
    except (OSError, InputError, ValueError) as error:
        print(f"FAIL hold buffers: {error}")
        return 1

    total = len(buffers)
    print(f"hold buffers of {final_path}: {total}")
    print("by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters_seen.items())))
    header = f"{'class':<12}" + "".join(f"{name:>9}" for name in stage_names) + f"{'total':>9}{'area um2':>10}"
    print(header)
    for kind in CLASSES:
        counts = [table.get((kind, name), 0) for name in stage_names]
        print(f"{kind:<12}" + "".join(f"{count:>9}" for count in counts)
              + f"{sum(counts):>9}{area.get(kind, 0.0):>10.1f}")
    sums = [sum(table.get((kind, name), 0) for kind in CLASSES) for name in stage_names]
    print(f"{'total':<12}" + "".join(f"{count:>9}" for count in sums)
          + f"{total:>9}{sum(area.values()):>10.1f}")
    if options.limit is not None:
        if total > options.limit:
            print(f"FAIL hold buffers: {total} is over {options.limit}")
            return 1
        print(f"PASS hold buffers: {total} (at most {options.limit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
