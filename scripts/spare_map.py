#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_map.py : changed cones as logic for spare-cell mapping
# ---------------------------------------------------------------------------
"""Two steps around the synthesis of a metal-only change.

cones: the cone finder's patch as one Verilog module of plain logic, whose
inputs are the start layout's nets that the cones read and whose outputs
are the new data inputs of the changed and added registers, with a Liberty
file that holds only the spare kinds, so that synthesis maps the cones onto
spares alone.

read: the mapped module back as cells of spare kinds, with every net named
as the start layout knows it."""

import argparse
import gzip
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402


class MapError(Exception):
    pass


# ===========================================================================
# Liberty of the spare kinds
# ===========================================================================

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read().decode("latin-1")


def cell_groups(text):
    """Each cell group of a Liberty text as (name, start, end)"""
    groups = []
    braces = re.compile(r"[{}]")
    for match in eco_cones.CELL_START.finditer(text):
        brace = text.find("{", match.end())
        if brace < 0:
            raise MapError("cell %s has no body" % match.group(1))
        depth = 0
        end = None
        for token in braces.finditer(text, brace):
            depth += 1 if token.group() == "{" else -1
            if depth == 0:
                end = token.end()
                break
        if end is None:
            raise MapError("cell %s is not closed" % match.group(1))
        groups.append((match.group(1), match.start(), end))
    return groups


def spare_liberty(paths, masters, output):
    found = {}
    header = None
    for path in paths:
        text = read_text(path)
        groups = cell_groups(text)
        if header is None and groups:
            header = text[:groups[0][1]]
        for name, start, end in groups:
            if name in masters and name not in found:
                found[name] = text[start:end]
    missing = sorted(set(masters) - set(found))
    if missing:
        raise MapError("no Liberty cell for spare kinds %s" % ", ".join(missing))
    if header is None:
        raise MapError("no Liberty header read")
    header = re.sub(r"library\s*\(\s*[^)]*\)", "library (spare_kinds)", header, count=1)
    with open(output, "w") as handle:
        handle.write(header)
        for name in masters:
            handle.write("  " + found[name] + "\n")
        handle.write("}\n")


# ===========================================================================
# Cones as a module
# ===========================================================================

def verilog_name(name):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


def expression(template, arguments):
    """A compiled Liberty function (eco_cones) as a Verilog expression"""
    text = template.format(*arguments)
    text = text.replace("M^", "~")
    text = re.sub(r"(?<![A-Za-z0-9_])M(?![A-Za-z0-9_])", "1'b1", text)
    text = re.sub(r"(?<![A-Za-z0-9_'])0(?![A-Za-z0-9_])", "1'b0", text)
    return text


def rect_expression(function, pins):
    text = function
    for pin in sorted(pins, key=len, reverse=True):
        text = re.sub(r"(?<![A-Za-z0-9_])%s(?![A-Za-z0-9_])" % re.escape(pin), pins[pin], text)
    return text


def write_cones(patch, library, module, output):
    nets = patch["nets"]
    driven = set()
    statements = []
    for cell in patch["cells"]:
        pins = cell["pins"]
        if "function" in cell:
            if "Y" not in pins:
                raise MapError("gate %s has no output Y" % cell["name"])
            inputs = {pin: verilog_name(net) for pin, net in pins.items() if pin != "Y"}
            statements.append("  assign %s = %s;" % (verilog_name(pins["Y"]),
                                                     rect_expression(cell["function"], inputs)))
            driven.add(pins["Y"])
            continue
        master = library.master(cell["master"])
        if master is None or master.kind != "comb":
            raise MapError("cell %s: %s is no combinational cell" % (cell["name"], cell["master"]))
        arguments = []
        for pin in master.inputs:
            if pin not in pins:
                raise MapError("cell %s: input %s is not connected" % (cell["name"], pin))
            arguments.append(verilog_name(pins[pin]))
        for pin in master.outputs:
            if pin in pins:
                statements.append("  assign %s = %s;" % (verilog_name(pins[pin]),
                                                         expression(master.functions[pin], arguments)))
                driven.add(pins[pin])
    for name in driven:
        if nets.get(name, {}).get("kind") != "internal":
            raise MapError("net %s is driven by a cone but described as %s" % (name, nets.get(name)))
    inputs = sorted(name for name, entry in nets.items() if entry["kind"] != "internal")
    outputs = sorted(set(entry["net"] for entry in patch["register_pins"]))
    for name in outputs:
        if name not in driven and name not in inputs:
            raise MapError("register input %s is not driven" % name)
    ports = [verilog_name(name) for name in inputs] + ["d_" + verilog_name(name) for name in outputs]
    lines = ["module %s (" % module, "  " + ",\n  ".join(ports), ");"]
    for name in inputs:
        lines.append("  input  %s;" % verilog_name(name))
    for name in outputs:
        lines.append("  output d_%s;" % verilog_name(name))
    for name in sorted(driven):
        lines.append("  wire   %s;" % verilog_name(name))
    lines.extend(statements)
    for name in outputs:
        lines.append("  assign d_%s = %s;" % (verilog_name(name), verilog_name(name)))
    lines.append("endmodule")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return inputs, outputs


# ===========================================================================
# Mapped module back
# ===========================================================================

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\?[^\s()]+(?:\s*\[\d+\])?)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\?\S+)\s*=\s*(\\?\S+)\s*;", re.M)


def read_mapped(patch, mapped, kinds, module):
    text = open(mapped).read()
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not body:
        raise MapError("%s: no module %s" % (mapped, module))
    body = body.group(1)
    inputs = {verilog_name(name): name for name, entry in patch["nets"].items()
              if entry["kind"] != "internal"}
    outputs = {"d_" + verilog_name(entry["net"]): entry for entry in patch["register_pins"]}

    alias = {}
    for target, source in ASSIGN.findall(body):
        alias[target.lstrip("\\")] = source.lstrip("\\")

    def resolve(name):
        seen = set()
        while name in alias and name not in seen:
            seen.add(name)
            name = alias[name]
        return name

    cells = []
    skipped = {"module", "input", "output", "wire", "assign", "endmodule"}
    for master, instance, connections in INSTANCE.findall(body):
        if master in skipped:
            continue
        if master not in kinds:
            raise MapError("%s: cell %s of %s is no spare kind" % (mapped, instance, master))
        pins = {}
        for pin, net in PIN.findall(connections):
            if not net:
                continue
            pins[pin] = resolve(net.strip().lstrip("\\"))
        cells.append({"name": instance.lstrip("\\"), "master": master, "kind": kinds[master], "pins": pins})

    # Nets: start nets by the patch's description, outputs by the register
    # they feed, the rest new
    nets = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if net in inputs:
                nets[net] = dict(patch["nets"][inputs[net]], name=inputs[net])
            elif net.startswith("1'b"):
                raise MapError("%s: cell %s pin %s is tied to %s" % (mapped, cell["name"], pin, net))
            else:
                nets.setdefault(net, {"kind": "new"})
    register_pins = []
    for port, entry in sorted(outputs.items()):
        source = resolve(port)
        if source in inputs:
            raise MapError("register input of %s is a start net with no cell" % entry["register"])
        if source not in nets:
            raise MapError("output %s is driven by no mapped cell" % port)
        register_pins.append({"register": entry["register"], "pin": entry["pin"], "net": source})
    for cell in cells:
        for pin, net in cell["pins"].items():
            if net not in nets:
                raise MapError("cell %s pin %s: unknown net %s" % (cell["name"], pin, net))
    return {"cells": cells, "nets": nets, "register_pins": register_pins,
            "registers": patch["registers"]}


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Changed cones for mapping onto spare kinds.")
    sub = parser.add_subparsers(dest="step", required=True)
    cones = sub.add_parser("cones")
    cones.add_argument("patch")
    cones.add_argument("--verilog", required=True)
    cones.add_argument("--liberty-out", required=True)
    cones.add_argument("--liberty", action="append", help="Liberty files of the standard cells")
    cones.add_argument("--spares", required=True, help="the cluster: KIND:MASTER:COUNT words")
    cones.add_argument("--module", default="change_cones")
    read = sub.add_parser("read")
    read.add_argument("patch")
    read.add_argument("mapped")
    read.add_argument("--spares", required=True)
    read.add_argument("--module", default="change_cones")
    read.add_argument("--output", required=True)
    arguments = parser.parse_args()

    kinds = {}
    for word in arguments.spares.split():
        parts = word.split(":")
        if len(parts) != 3:
            parser.error("spare word %s is not KIND:MASTER:COUNT" % word)
        kinds[parts[1]] = parts[0]
    try:
        with open(arguments.patch) as handle:
            patch = json.load(handle)
        if arguments.step == "cones":
            if arguments.liberty:
                paths = arguments.liberty
            else:
                paths, _ = eco_cones.default_liberty()
            library = eco_cones.Library(paths, None)
            combinational = []
            for master in kinds:
                found = library.master(master)
                if found is None:
                    raise MapError("no Liberty cell for spare kind %s" % master)
                if found.kind != "flop":
                    combinational.append(master)
            spare_liberty(paths, combinational, arguments.liberty_out)
            inputs, outputs = write_cones(patch, library, arguments.module, arguments.verilog)
            print("spare_map: %d cells and %d gates of the patch, %d inputs, %d outputs"
                  % (sum(1 for cell in patch["cells"] if "master" in cell),
                     sum(1 for cell in patch["cells"] if "function" in cell), len(inputs), len(outputs)))
        else:
            mapped = read_mapped(patch, arguments.mapped, kinds, arguments.module)
            with open(arguments.output, "w") as handle:
                json.dump(mapped, handle, indent=1)
                handle.write("\n")
            counts = {}
            for cell in mapped["cells"]:
                counts[cell["kind"]] = counts.get(cell["kind"], 0) + 1
            print("spare_map: %d spares: %s" % (len(mapped["cells"]),
                  " ".join("%s %d" % item for item in sorted(counts.items()))))
    except (MapError, eco_cones.InputError, OSError, ValueError, KeyError) as error:
        print("spare_map: error: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
