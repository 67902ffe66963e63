#!/usr/bin/env python3
"""Registers, output ports and macro inputs whose logic differs between two synthesized netlists
of one design, and the cells of the new netlist that build them.

The compare is by function: every net of both netlists is simulated on the same 4,096 random
patterns, with register and macro outputs and input ports as leaves whose patterns are seeded by
their names. An endpoint (a register or macro input, or an output port) whose value differs, or
that is new, is listed as changed. A net of the new netlist whose value equals that of a net of
the old one is a cut point, where the new logic takes the old net; everything behind the changed
endpoints up to the cut points is listed as cells to build. The listing is read by
flow/eco_change.tcl, and sign-off's equivalence check proves the edited database.
"""

import argparse
import gzip
import hashlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^BUFx\d+f?_ASAP7_75t_")
TIE = re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_")
# every input of these kinds may be exchanged with every other
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d*x")


def fail(message):
    print(f"eco cones: {message}", file=sys.stderr)
    sys.exit(1)


def macro_outputs(paths):
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            outputs.setdefault(cell.group(1), set())
        cell_name = None
        pin_name = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell_name = match.group(1)
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin_name = match.group(1)
            if cell_name and pin_name and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell_name].add(pin_name)
    return outputs


def split_bits(text, widths):
    """The bits of a connection, most significant first: a concatenation, a part select or a
    whole vector."""
    text = text.strip()
    parts = [part.strip() for part in text[1:-1].split(",")] if text.startswith("{") else [text]
    bits = []
    for part in parts:
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", part)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            bits.extend(f"{name}[{bit}]" for bit in range(high, low - 1, -1))
        elif part in widths:
            high, low = widths[part]
            bits.extend(f"{part}[{bit}]" for bit in range(high, low - 1, -1))
        else:
            bits.append(part)
    return bits


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path, macros):
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.macros = macros
        with open(path) as handle:
            text = handle.read()
        self.parse(text)

    def parse(self, text):
        widths = {}
        for match in re.finditer(r"^\s*(?:input|output|inout|wire)\s+\[(\d+):(\d+)\]\s+(\\\S+|\w+)\s*;", text, re.M):
            widths[net_name(match.group(3))] = (int(match.group(1)), int(match.group(2)))
        for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", text, re.M):
            direction, high, low, name = match.groups()
            name = net_name(name)
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            kind, name, body = match.groups()
            if kind in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = net_name(name)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", body):
                bits = [net_name(bit) for bit in split_bits(pin.group(2), widths)]
                if len(bits) == 1:
                    pins[pin.group(1)] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin.group(1)}[{index}]"] = bit
            self.cells[name] = (kind, pins)
            for pin, net in pins.items():
                if net == "":
                    continue
                if self.is_output(kind, pin):
                    if net in self.driver:
                        fail(f"{net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_output(self, kind, pin):
        if kind in self.macros:
            base = pin.split("[")[0]
            return pin in self.macros[kind] or base in self.macros[kind]
        return pin in OUTPUT_PINS

    def is_sequential(self, kind):
        return bool(SEQUENTIAL.match(kind)) or kind in self.macros


def cell_functions(paths):
    """Output functions of the kit's combinational cells, as Python expressions on integers."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell_name = None
            pin_name = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell_name = match.group(1)
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin_name = match.group(1)
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell_name and pin_name:
                    text = match.group(1).strip()
                    if text in ("0", "1"):
                        expression = "0" if text == "0" else "MASK"
                    else:
                        expression = re.sub(r"!(\w+)", r"(MASK ^ \1)", text)
                        if "!" in expression or "I" in re.findall(r"\bI\w*", expression):
                            continue
                        expression = expression.replace("*", "&").replace("+", "|")
                    functions[(cell_name, pin_name)] = expression
    return functions


class Values:
    """The value of every net under the same random patterns in both netlists: leaves (register
    and macro outputs, input ports) take patterns seeded by their names, gates their function.
    Patterns are drawn at several densities of ones, so that wide AND and OR terms are exercised."""

    WIDTH = 4096

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}
        self.mask = (1 << self.WIDTH) - 1

    def pattern(self, name):
        import random
        generator = random.Random(hashlib.sha1(name.encode()).digest())
        value = 0
        chunk = self.WIDTH // 8
        for index, density in enumerate((0.5, 0.5, 0.5, 0.5, 0.1, 0.9, 0.02, 0.98)):
            bits = 0
            for bit in range(chunk):
                if generator.random() < density:
                    bits |= 1 << bit
            value |= bits << (index * chunk)
        return value

    def leaf(self, net):
        netlist = self.netlist
        if re.match(r"^\d+'[hb]", net):
            return f"const {net}"
        if net in netlist.ports and netlist.ports[net] == "input":
            return f"port {net}"
        if net not in netlist.driver:
            return f"undriven {net}"
        cell, pin = netlist.driver[net]
        kind = netlist.cells[cell][0]
        if netlist.is_sequential(kind) and not kind.startswith("ICG"):
            return f"reg {cell} {pin}"
        if TIE.match(kind):
            return f"const {kind[3:5]}"
        return None

    def inputs(self, net):
        if self.leaf(net) is not None:
            return []
        cell, pin = self.netlist.driver[net]
        kind, pins = self.netlist.cells[cell]
        return [source for name, source in sorted(pins.items()) if name not in OUTPUT_PINS]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            missing = [source for source in self.inputs(current) if source not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[current] = self.compute(current)
            stack.pop()
        return self.memo[net]

    def compute(self, net):
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf.startswith("const"):
                return self.mask if leaf.endswith(("HI", "1'h1", "1'b1")) else 0
            if leaf.startswith("undriven"):
                fail(f"{net} has no driver")
            return self.pattern(leaf)
        cell, pin = self.netlist.driver[net]
        kind, pins = self.netlist.cells[cell]
        values = {name: self.memo[source] for name, source in pins.items() if name not in OUTPUT_PINS}
        if kind.startswith("ICG"):
            return values["CLK"] & (values["ENA"] | values["SE"])
        if (kind, pin) not in self.functions:
            fail(f"no function for {kind} {pin}")
        return eval(self.functions[(kind, pin)], {"MASK": self.mask}, values) & self.mask


def endpoints(netlist):
    """Register and macro input pins and output ports: (key, net)."""
    found = {}
    for cell, (kind, pins) in netlist.cells.items():
        if not netlist.is_sequential(kind) or kind.startswith("ICG"):
            continue
        for pin, net in pins.items():
            if not netlist.is_output(kind, pin):
                found[f"pin {cell} {pin}"] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[f"port {port}"] = port
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the release's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched copy's synthesized netlist")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of a macro")
    parser.add_argument("--cell-lib", action="append", default=[], help="Liberty of the kit's cells")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    macros = {name: pins for name, pins in macro_outputs(args.macro_lib).items()}
    old = Netlist(args.old, macros)
    new = Netlist(args.new, macros)
    functions = cell_functions(args.cell_lib)
    old_values = Values(old, functions)
    new_values = Values(new, functions)

    # old nets by value, for the cut points: a leaf by its name, a gate's net by its driver pin;
    # constant values are never cut points, since a net that no pattern moves may still differ
    old_nets = {}
    for net in list(old.driver) + [port for port, direction in old.ports.items() if direction == "input"]:
        value = old_values.of(net)
        if value in (0, old_values.mask):
            continue
        leaf = old_values.leaf(net)
        if leaf is None:
            cell, pin = old.driver[net]
            if BUFFER.match(old.cells[cell][0]):
                continue
            leaf = f"cell {cell} {pin}"
        old_nets.setdefault(value, [])
        if leaf.startswith(("reg", "port")):
            old_nets[value].insert(0, leaf)
        elif len(old_nets[value]) < 4:
            old_nets[value].append(leaf)

    old_endpoints = endpoints(old)
    new_endpoints = endpoints(new)
    changed = []
    for key, net in sorted(new_endpoints.items()):
        if key not in old_endpoints:
            changed.append((key, net, "new"))
        elif old_values.of(old_endpoints[key]) != new_values.of(net):
            changed.append((key, net, "changed"))
    removed = sorted(key for key in old_endpoints if key not in new_endpoints)
    new_registers = sorted({key.split()[1] for key, _, state in changed if state == "new" and key.startswith("pin")})
    for register in new_registers:
        if new.cells[register][0] in macros:
            fail(f"new macro {register}: not an ECO")
    removed_registers = sorted({key.split()[1] for key in removed if key.startswith("pin")} -
                               {key.split()[1] for key in new_endpoints if key.startswith("pin")})

    # the cone of each changed endpoint, back to leaves and cut points
    # a new register's clock pin is matched by its clock's value to a release register on the same
    # clock, whose leaf flow/eco_change.tcl then finds
    cells = {}
    references = {}
    clocks = {}
    stack = []
    for key, net, _ in changed:
        if key.startswith("pin") and key.split()[2] == "CLK" and key.split()[1] in new_registers:
            clocks[key.split()[1]] = net
            continue
        stack.append(net)
    while stack:
        net = stack.pop()
        if net in references:
            continue
        value = new_values.of(net)
        leaf = new_values.leaf(net)
        if leaf is not None:
            if leaf.startswith("undriven"):
                fail(f"{net} has no driver in the new netlist")
            if leaf.startswith("reg") and leaf.split()[1] in new_registers:
                references[net] = f"new {net}"
            else:
                references[net] = leaf
            continue
        if value in old_nets:
            references[net] = " | ".join(old_nets[value])
            continue
        cell, _ = new.driver[net]
        kind, pins = new.cells[cell]
        references[net] = f"new {net}"
        if cell in cells:
            continue
        cells[cell] = (kind, pins)
        for name, source in pins.items():
            if name not in OUTPUT_PINS:
                stack.append(source)

    # clocks of new registers: a register of the release on the same clock
    old_clock_of = {}
    for cell, (kind, pins) in old.cells.items():
        if SEQUENTIAL.match(kind) and not kind.startswith("ICG") and "CLK" in pins:
            old_clock_of.setdefault(old_values.of(pins["CLK"]), cell)
    clock_references = {}
    for register, net in clocks.items():
        value = new_values.of(net)
        if value not in old_clock_of:
            fail(f"{register}: its clock has no register in the release")
        clock_references[register] = old_clock_of[value]

    with open(args.output, "w") as out:
        out.write(f"# generated by flow/eco_cones.py from {args.old} and {args.new}\n")
        for key, net, state in changed:
            out.write(f"endpoint {state} {key} {references.get(net, 'clock')}\n")
        for key in removed:
            out.write(f"gone {key}\n")
        for register in removed_registers:
            out.write(f"remove {register}\n")
        for register in new_registers:
            kind, pins = new.cells[register]
            out.write(f"register {register} {kind} {clock_references[register]}\n")
            for pin, net in sorted(pins.items()):
                if pin != "CLK":
                    out.write(f"  pin {pin} {references.get(net, f'new {net}')}\n")
        for cell, (kind, pins) in sorted(cells.items()):
            out.write(f"cell {cell} {kind}\n")
            for pin, net in sorted(pins.items()):
                out.write(f"  pin {pin} {references.get(net, f'new {net}')}\n")

    gates = len(cells)
    print(f"eco cones: {len(changed)} endpoints differ ({sum(1 for c in changed if c[2] == 'new')} new), "
          f"{len(new_registers)} new registers, {len(removed_registers)} registers gone, {gates} cells to build, "
          f"{sum(1 for r in references.values() if r.startswith('cell'))} cut points on release cells")
    for key, net, state in changed:
        print(f"eco cones: {state} {key}")


if __name__ == "__main__":
    main()
