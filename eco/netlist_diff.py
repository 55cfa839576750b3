#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_diff.py : registers whose next state differs, and their cones
# ----------------------------------------------------------------------------
"""Compare two synthesized netlists of dpd register by register."""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fake)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")

# Liberty pin directions of the cut cells
OUTPUT_PINS = {"QN", "Q", "GCLK", "rd_out", "rdata_out", "Y", "H", "L"}


def normalize(name):
    """Register name without the cell suffix that synthesis appends."""
    return SUFFIX.sub("", name)


def clean(identifier):
    identifier = identifier.strip()
    if identifier.startswith("\\"):
        identifier = identifier[1:].strip()
    return identifier


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.cells = []
        self.assigns = []
        self._read(path)

    def _read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            lines = handle.read().split("\n")
        index = 0
        while index < len(lines):
            line = lines[index]
            stripped = line.strip()
            index += 1
            if stripped.startswith("module"):
                while not stripped.endswith(");"):
                    stripped = lines[index].strip()
                    index += 1
                continue
            if not stripped or stripped.startswith("(*") or stripped.startswith("/*") \
                    or stripped.startswith("endmodule"):
                continue
            match = re.match(r"^(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*);$", stripped)
            if match:
                kind, _, high, low, name = match.groups()
                name = clean(name)
                width = (int(high), int(low)) if high is not None else None
                self.widths[name] = width
                if kind == "input":
                    self.inputs.append(name)
                elif kind == "output":
                    self.outputs.append(name)
                continue
            match = re.match(r"^assign\s+(.*)\s+=\s+(.*);$", stripped)
            if match:
                self.assigns.append((match.group(1), match.group(2)))
                continue
            match = INSTANCE.match(line)
            if match:
                master, name = match.group(1), clean(match.group(2))
                pins = {}
                while True:
                    line = lines[index].strip()
                    index += 1
                    if line == ");":
                        break
                    connection = CONNECTION.match(line)
                    if not connection:
                        raise SystemExit(f"netlist_diff: unparsed line in {path}: {line}")
                    pins[connection.group(1)] = connection.group(2)
                self.cells.append((master, name, pins))
                continue
            raise SystemExit(f"netlist_diff: unparsed line in {path}: {stripped}")

    def bits(self, expression):
        """Bits of a connection, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            parts = split_concatenation(expression[1:-1])
            result = []
            for part in parts:
                result.extend(self.bits(part))
            return result
        match = re.match(r"^(\d+)'([hbd])([0-9a-fA-Fxz]+)$", expression)
        if match:
            width = int(match.group(1))
            value = int(match.group(3), {"h": 16, "b": 2, "d": 10}[match.group(2)])
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
        match = re.match(r"^(\\\S+|[A-Za-z_][\w$.]*)\s*\[(\d+)\]$", expression)
        if match:
            return [f"{clean(match.group(1))}[{match.group(2)}]"]
        match = re.match(r"^(\\\S+|[A-Za-z_][\w$.]*)\s*\[(\d+):(\d+)\]$", expression)
        if match:
            name, high, low = clean(match.group(1)), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        name = clean(expression)
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def port_bits(self, names):
        result = []
        for name in names:
            result.extend(self.bits(name))
        return result


def split_concatenation(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


class Cut:
    """A netlist as combinational logic between cut points."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.alias = {}
        for left, right in netlist.assigns:
            for target, source in zip(netlist.bits(left), netlist.bits(right)):
                self.alias[target] = source
        self.driver = {}
        self.sources = {}
        self.sinks = {}
        self.combinational = []
        for master, name, pins in netlist.cells:
            sequential = SEQUENTIAL.match(master) is not None
            for pin, expression in pins.items():
                bits = [self.resolve(bit) for bit in netlist.bits(expression)]
                output = pin in OUTPUT_PINS
                for position, bit in enumerate(bits):
                    offset = len(bits) - 1 - position
                    key = (name, pin, offset)
                    if output:
                        self.driver[bit] = key
                        if sequential:
                            self.sources[bit] = ("Q", normalize(name), pin, offset)
                    elif sequential:
                        self.sinks[("D", normalize(name), pin, offset)] = bit
            if not sequential:
                self.combinational.append((master, name, pins))
        for bit in netlist.port_bits(netlist.inputs):
            self.sources[bit] = ("P", bit)
        for bit in netlist.port_bits(netlist.outputs):
            self.sinks[("O", bit)] = self.resolve(bit)
        self.masters = {name: (master, pins) for master, name, pins in netlist.cells}

    def resolve(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def cone(self, bit, cells):
        """Combinational cells behind a net, up to the cut points."""
        stack = [bit]
        while stack:
            net = stack.pop()
            if net in self.sources or net.startswith("1'b"):
                continue
            key = self.driver.get(net)
            if key is None:
                raise SystemExit(f"netlist_diff: net {net} has no driver")
            name = key[0]
            if name in cells:
                continue
            master, pins = self.masters[name]
            cells.add(name)
            for pin, expression in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                for input_bit in self.netlist.bits(expression):
                    stack.append(self.resolve(input_bit))
        return cells


def point_name(key):
    return "|".join(str(part) for part in key)


def escape(name):
    return "\\" + name + " "


def write_miter(gold, gate, common, path):
    """One module with both netlists' logic and an XOR per common sink."""
    inputs = {}
    for cut in (gold, gate):
        for bit, key in cut.sources.items():
            inputs[point_name(key)] = True
    lines = ["module miter ("]
    port_names = [escape("I|" + name) for name in sorted(inputs)]
    port_names += [escape("X|" + point_name(key)) for key in common]
    lines.append(",\n".join("  " + name for name in port_names))
    lines.append(");")
    for name in sorted(inputs):
        lines.append(f"  input {escape('I|' + name)};")
    for key in common:
        lines.append(f"  output {escape('X|' + point_name(key))};")

    for prefix, cut in (("g", gold), ("n", gate)):
        def net(bit):
            bit = cut.resolve(bit)
            if bit.startswith("1'b"):
                return bit
            if bit in cut.sources:
                return escape("I|" + point_name(cut.sources[bit]))
            return escape(f"{prefix}|{bit}")
        declared = set()
        for master, name, pins in cut.combinational:
            for pin, expression in pins.items():
                for bit in cut.netlist.bits(expression):
                    wire = net(bit)
                    if wire.startswith("\\" + prefix + "|") and wire not in declared:
                        declared.add(wire)
                        lines.append(f"  wire {wire};")
        for master, name, pins in cut.combinational:
            connections = []
            for pin, expression in pins.items():
                bits = [net(bit) for bit in cut.netlist.bits(expression)]
                connections.append(f".{pin}({bits[0] if len(bits) == 1 else '{' + ', '.join(bits) + '}'})")
            lines.append(f"  {master} {escape(prefix + '|' + name)} ({', '.join(connections)});")
        for key in common:
            wire = net(cut.sinks[key])
            lines.append(f"  wire {escape(prefix + '|S|' + point_name(key))};")
            lines.append(f"  assign {escape(prefix + '|S|' + point_name(key))} = {wire};")
    for key in common:
        name = point_name(key)
        lines.append(f"  assign {escape('X|' + name)} = {escape('g|S|' + name)} ^ {escape('n|S|' + name)};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prove(miter, libraries, work, conflicts):
    """Fraig the miter; the outputs that stay non-constant."""
    script = os.path.join(work, "miter.ys")
    aig = os.path.join(work, "miter.aig")
    mapping = os.path.join(work, "miter.map")
    reduced = os.path.join(work, "reduced.blif")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -ignore_miss_func {library}\n")
        handle.write(f"read_verilog {miter}\n")
        handle.write("hierarchy -top miter\nflatten\nopt_clean\ntechmap\nopt_clean\naigmap\nopt_clean\n")
        handle.write(f"write_aiger -map {mapping} {aig}\n")
    with open(os.path.join(work, "yosys.log"), "w") as handle:
        subprocess.run(["yosys", "-s", script], check=True, stdout=handle, stderr=subprocess.STDOUT)
    abc_script = f"read {aig}; strash; &get; &fraig -x -C {conflicts}; &put; strash; write_blif {reduced}"
    subprocess.run(["yosys-abc", "-c", abc_script], check=True,
                   stdout=open(os.path.join(work, "abc.log"), "w"))
    outputs = {}
    with open(mapping) as handle:
        for line in handle:
            parts = line.split()
            if parts and parts[0] == "output":
                outputs[int(parts[1])] = " ".join(parts[3:])
    # constant-0 outputs of the reduced network are proven equal
    with open(reduced) as handle:
        text = handle.read().replace("\\\n", " ")
    order = []
    for line in text.split("\n"):
        if line.startswith(".outputs"):
            order.extend(line.split()[1:])
    covers = {}
    current = None
    for line in text.split("\n"):
        if line.startswith(".names"):
            names = line.split()[1:]
            current = names[-1]
            covers[current] = (names[:-1], [])
        elif current and line and not line.startswith("."):
            covers[current][1].append(line)
        elif line.startswith("."):
            current = None
    open_outputs = []
    for position, name in enumerate(order):
        inputs, rows = covers.get(name, ([], []))
        constant_zero = not inputs and all(row.strip() == "0" for row in rows)
        if not constant_zero:
            open_outputs.append((position, outputs.get(position, name)))
    return open_outputs, len(order), reduced


def decide(reduced, positions, work, conflicts):
    """SAT on each open output of the reduced miter: 1 differs, 0 equal."""
    verdicts = {}
    for position in positions:
        log = os.path.join(work, f"sat_{position}.log")
        script = f"read {reduced}; strash; cone -O {position} -R 1; sat -C {conflicts}"
        with open(log, "w") as handle:
            subprocess.run(["yosys-abc", "-c", script], check=True, stdout=handle)
        text = open(log).read()
        if "SATISFIABLE" in text and "UNSATISFIABLE" not in text:
            verdicts[position] = 1
        elif "UNSATISFIABLE" in text:
            verdicts[position] = 0
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--old", required=True, help="release 1.0's synthesized netlist")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the patched copy")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the combinational cells")
    parser.add_argument("--work", required=True, help="folder for the miter and the tool logs")
    parser.add_argument("--out", required=True, help="JSON of the changed and new registers and their cones")
    parser.add_argument("--unproven", help="points.txt of sign-off's equivalence check of the start layout "
                        "against the new netlist: registers it leaves undecided are changed too")
    parser.add_argument("--conflicts", type=int, default=1000,
                        help="SAT conflicts a node; sign-off's equivalence check uses 1,000")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    gold = Cut(Netlist(arguments.old))
    gate = Cut(Netlist(arguments.new))

    common = sorted(set(gold.sinks) & set(gate.sinks), key=point_name)
    removed = sorted(set(gold.sinks) - set(gate.sinks), key=point_name)
    added = sorted(set(gate.sinks) - set(gold.sinks), key=point_name)

    miter = os.path.join(arguments.work, "miter.v")
    write_miter(gold, gate, common, miter)
    open_outputs, total, reduced = prove(miter, arguments.liberty, arguments.work, arguments.conflicts)
    by_name = {"X|" + point_name(key): key for key in common}
    unknown = [name for _, name in open_outputs if name not in by_name]
    if unknown:
        raise SystemExit(f"netlist_diff: miter outputs not matched: {unknown[:5]}")
    open_keys = [by_name[name] for _, name in open_outputs]
    verdicts = decide(reduced, [position for position, _ in open_outputs], arguments.work, arguments.conflicts)
    undecided = [by_name[name] for position, name in open_outputs if position not in verdicts]
    differs = {by_name[name] for position, name in open_outputs if verdicts.get(position) == 1}

    # Sign-off's check compares the layout, not release 1.0's netlist, and
    # may leave a restructured multiplier undecided that fraiging proves
    # here; its verdict rules, so that the copied logic is what it compares
    signoff_unproven = []
    if arguments.unproven:
        with open(arguments.unproven) as handle:
            for line in handle:
                match = re.match(r"^undecided registers (\S+)$", line.strip())
                if not match:
                    continue
                key = ("D", match.group(1), "D", 0)
                if key not in gate.sinks:
                    raise SystemExit(f"netlist_diff: sign-off's undecided register {match.group(1)} is not in the new netlist")
                signoff_unproven.append(key)
                if key not in differs and key not in undecided:
                    undecided.append(key)
    differs |= set(undecided)

    changed = sorted(differs, key=point_name)
    cells = set()
    for key in changed + added:
        if key[0] == "D" and key[2] == "CLK":
            continue
        gate.cone(gate.sinks[key], cells)

    def reference(bit):
        bit = gate.resolve(bit)
        if bit.startswith("1'b"):
            return {"kind": "constant", "value": int(bit[3])}
        if bit in gate.sources:
            source = gate.sources[bit]
            if source[0] == "P":
                return {"kind": "port", "bit": source[1]}
            name = source[1]
            return {"kind": "cell", "register": name, "pin": source[2], "bit": source[3],
                    "new": ("D", name, "D", 0) in set(added)}
        return {"kind": "net", "name": bit}

    cell_list = []
    for name in sorted(cells):
        master, pins = gate.masters[name]
        connections = {}
        for pin, expression in pins.items():
            bits = gate.netlist.bits(expression)
            connections[pin] = reference(bits[0])
        cell_list.append({"name": name, "master": master, "pins": connections,
                          "outputs": [pin for pin in pins if pin in OUTPUT_PINS]})

    new_registers = {}
    for key in added:
        if key[0] != "D":
            continue
        name = key[1]
        instance = [cell for cell in gate.netlist.cells if normalize(cell[1]) == name][0]
        master, full_name, pins = instance
        entry = new_registers.setdefault(name, {"register": name, "instance": full_name, "master": master,
                                                "pins": {}})
        entry["pins"][key[2]] = reference(gate.sinks[key])

    changed_list = []
    undecided_set = set(undecided)
    for key in changed:
        if key[0] == "O":
            changed_list.append({"port": key[1], "source": reference(gate.sinks[key])})
            continue
        old_name = [cell[1] for cell in gold.netlist.cells if normalize(cell[1]) == key[1]]
        changed_list.append({"register": key[1], "instance": old_name[0] if old_name else None,
                             "pin": key[2], "bit": key[3], "proved": key not in undecided_set,
                             "source": reference(gate.sinks[key])})

    result = {
        "old": arguments.old, "new": arguments.new,
        "points_compared": len(common), "miter_outputs": total,
        "proven_equal": len(common) - len(open_keys) + sum(1 for v in verdicts.values() if v == 0),
        "changed": changed_list,
        "undecided": [point_name(key) for key in undecided],
        "signoff_undecided": [point_name(key) for key in signoff_unproven],
        "removed": [point_name(key) for key in removed],
        "new_registers": sorted(new_registers.values(), key=lambda entry: entry["register"]),
        "cells": cell_list,
    }
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"NETLIST DIFF: {len(common)} points compared, {result['proven_equal']} proven equal, "
          f"{len(changed_list)} changed ({len(undecided)} of them not proved equal), {len(removed)} removed, "
          f"{len(new_registers)} new registers, {len(cell_list)} cone cells")
    for entry in changed_list:
        how = "differs" if entry.get("proved", True) else "not proved equal"
        print(f"NETLIST DIFF: changed {entry.get('register', entry.get('port'))} {entry.get('pin', '')} ({how})")
    for entry in result["new_registers"]:
        print(f"NETLIST DIFF: new {entry['register']} ({entry['master']})")


if __name__ == "__main__":
    main()
