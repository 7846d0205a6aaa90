"""Functional patch of a placed top from two synthesized netlists.

The patched netlist is matched to the base netlist structurally: a net's signature is its driving cell and the
signatures of that cell's inputs, down to registers, ports, macros and clock gates, whose names synthesis keeps.
Registers that are new, or whose inputs lost their match, get the cones of those inputs copied from the patched
netlist, and every gate of a cone that still has a match in the base netlist and in the placed design is reused.

A correction netlist may stand in for the cones of some registers: its ports are bound to register pins of the routed
top, an input to a pin as it stands before the edit, an output to the pin that it then drives.

The base is the routed netlist, so every gate that is reused stands in the database with the function that it was
matched by, after the repairs of the base's flow.

usage: eco_patch.py PATCHED.v ROUTED.v CHANGED.txt [--correction NETLIST.v BINDING.txt] LIBERTY... > PLAN
"""

import hashlib
import random
import re
import sys
from collections import defaultdict

BOUNDARY = re.compile(r"^(sg13g2_s?df|sg13g2_s?lgcp|sg13g2_dll|RM_|lane_partition)")
REGISTER = re.compile(r"^sg13g2_s?df")
TIE = re.compile(r"^sg13g2_tie")
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
DRIVE = re.compile(r"_\d+$")

# random patterns for the leaves, the same in both netlists. a gate is reused by its function only where the
# patterns toggle it often enough to tell it from a rarer function, and the equivalence check proves the result.
PATTERNS = 32768
MASK = (1 << PATTERNS) - 1
TOGGLES = 64


def pattern(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(PATTERNS)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        parts = [clean(part) for part in text[1:-1].split(",")]
        return list(reversed(parts))
    return [clean(text)]


def read_netlist(path):
    cells = {}
    outputs = set()
    inputs = set()
    text = open(path).read()
    for kind, body in re.findall(r"^\s*(input|output)\s+(?:\[(?:\d+):(?:\d+)\]\s+)?([^;]+);", text, re.M):
        pass
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        kind, _, high, low, names = match.groups()
        for name in names.split(","):
            name = clean(name)
            if high is None:
                bits = [name]
            else:
                bits = [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
            (inputs if kind == "input" else outputs).update(bits)
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", body):
            if connection.strip():
                pins[pin] = split_bits(connection)
        cells[clean(name)] = (cell, pins)
    return cells, inputs, outputs


def read_directions(paths):
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found and cell:
                pin = found.group(2)
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if found and cell and pin and pin not in directions[cell]:
                directions[cell][pin] = found.group(1)
            found = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if found and cell and pin:
                text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell][pin] = compile(text, f"{cell}/{pin}", "eval")
    return directions, functions


class Design:
    def __init__(self, path, directions, functions, table):
        self.cells, self.inputs, self.outputs = read_netlist(path)
        self.directions = directions
        self.functions = functions
        self.table = table
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            for pin, nets in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise SystemExit(f"FAIL no direction for {cell}/{pin}")
                for bit, net in enumerate(nets):
                    if direction == "output":
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads[net].append((name, pin, bit))
        self.signatures = {}

    def is_boundary(self, name):
        return bool(BOUNDARY.match(self.cells[name][0]))

    def inputs_of(self, name):
        cell, pins = self.cells[name]
        return [(pin, nets[0]) for pin, nets in sorted(pins.items()) if self.directions[cell][pin] != "output"]

    def simulate(self):
        values = {}
        for net in self.driver.keys() | self.inputs:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                source = self.driver.get(current)
                if source is None:
                    values[current] = pattern(("port", current))
                    stack.pop()
                    continue
                name, pin, bit = source
                cell = self.cells[name][0]
                if self.is_boundary(name):
                    values[current] = pattern(("boundary", name, pin, bit))
                    stack.pop()
                    continue
                pending = [net_in for _, net_in in self.inputs_of(name) if net_in not in values]
                if pending:
                    stack.extend(pending)
                    continue
                arguments = {pin_in: values[net_in] for pin_in, net_in in self.inputs_of(name)}
                values[current] = eval(self.functions[cell][pin], {}, arguments) & MASK
                stack.pop()
        return values

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                key = ("port", current) if current in self.inputs else ("open", current)
            else:
                name, pin, bit = source
                cell = self.cells[name][0]
                if self.is_boundary(name):
                    key = ("boundary", name, pin, bit)
                elif TIE.match(cell):
                    key = ("tie", cell, pin)
                elif BUFFER.match(cell):
                    net_in = self.inputs_of(name)[0][1]
                    if net_in not in self.signatures:
                        stack.append(net_in)
                        continue
                    self.signatures[current] = self.signatures[net_in]
                    stack.pop()
                    continue
                else:
                    pending = [net_in for _, net_in in self.inputs_of(name) if net_in not in self.signatures]
                    if pending:
                        stack.extend(pending)
                        continue
                    key = (DRIVE.sub("", cell), pin,
                           tuple((pin_in, self.signatures[net_in]) for pin_in, net_in in self.inputs_of(name)))
            self.signatures[current] = self.table.setdefault(key, len(self.table))
            stack.pop()
        return self.signatures[net]


def main():
    patched_path, base_path, changed_path, *liberties = sys.argv[1:]
    correction_path = binding_path = None
    if liberties[:1] == ["--correction"]:
        correction_path, binding_path, *liberties = liberties[1:]
    targets = [line.split()[0] for line in open(changed_path) if line.strip() and not line.startswith("#")]
    directions, functions = read_directions(liberties)
    table = {}
    patched = Design(patched_path, directions, functions, table)
    base = Design(base_path, directions, functions, table)
    placed = set(base.cells)

    # base nets by signature, where the placed design still holds their driver
    reusable = {}
    for net, (name, pin, bit) in base.driver.items():
        if name in placed:
            reusable.setdefault(base.signature(net), (name, pin, bit))
    for net in base.inputs:
        reusable.setdefault(base.signature(net), ("port", net, 0))
    base_values = base.simulate()
    patched_values = patched.simulate()
    by_function = {}
    for net, (name, pin, bit) in base.driver.items():
        if name in placed and not TIE.match(base.cells[name][0]):
            by_function.setdefault(base_values[net], (name, pin, bit))
    for net in base.inputs:
        by_function.setdefault(base_values[net], ("port", net, 0))
    reused_by_function = 0
    inverted = 0

    # new boundary cells, and the registers whose function the patch changes
    new = []
    for name in sorted(patched.cells):
        if patched.is_boundary(name) and name not in base.cells:
            if not REGISTER.match(patched.cells[name][0]):
                raise SystemExit(f"FAIL new boundary cell {name} is not a register")
            new.append(name)
    for name in base.cells:
        if REGISTER.match(base.cells[name][0]) and name not in patched.cells:
            raise SystemExit(f"FAIL register {name} is not in the patched netlist")
    changed = []
    for pattern in targets:
        literal = re.escape(pattern).replace(r"\*", ".*")
        matched = [name for name in patched.cells if re.fullmatch(literal, name.split("$")[0]) and name in base.cells]
        if not matched:
            raise SystemExit(f"FAIL changed register pattern {pattern} matches nothing")
        for name in sorted(matched):
            changed.append((name, "D", 0))
    unexplained = 0
    for name in sorted(patched.cells):
        if not REGISTER.match(patched.cells[name][0]) or name not in base.cells:
            continue
        if any(name == entry[0] for entry in changed):
            continue
        if patched.signature(patched.cells[name][1]["D"][0]) != base.signature(base.cells[name][1]["D"][0]):
            unexplained += 1
    print(f"restructured registers kept with their base cones: {unexplained}", file=sys.stderr)

    # copies of the cones, reusing every matched gate
    created = {}
    order = []
    references = {}

    def reference(net):
        nonlocal reused_by_function, inverted
        if net in references:
            return references[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in references:
                stack.pop()
                continue
            signature = patched.signature(current)
            source = patched.driver.get(current)
            if source is not None and patched.is_boundary(source[0]):
                name, pin, bit = source
                references[current] = ("pin", name, pin) if name in placed or name in new else None
                if references[current] is None:
                    raise SystemExit(f"FAIL {name} is neither placed nor new")
                stack.pop()
                continue
            if signature in reusable:
                name, pin, bit = reusable[signature]
                references[current] = ("port", name) if name == "port" else ("pin", name, pin)
                if name == "port":
                    references[current] = ("port", pin)
                stack.pop()
                continue
            value = patched_values[current]
            toggles = bin(value).count("1")
            if TOGGLES <= toggles <= PATTERNS - TOGGLES:
                if value in by_function:
                    name, pin, bit = by_function[value]
                    references[current] = ("port", pin) if name == "port" else ("pin", name, pin)
                    reused_by_function += 1
                    stack.pop()
                    continue
                complement = value ^ MASK
                if complement in by_function:
                    name, pin, bit = by_function[complement]
                    source_ref = ("port", pin) if name == "port" else ("pin", name, pin)
                    inverter = f"eco_inverter_{len(order)}"
                    created[inverter] = ("sg13g2_inv_1", "Y", current, [("A", source_ref)])
                    order.append(inverter)
                    references[current] = ("new", current)
                    inverted += 1
                    stack.pop()
                    continue
            if source is None:
                raise SystemExit(f"FAIL net {current} has no driver and no match")
            name, pin, bit = source
            if BUFFER.match(patched.cells[name][0]):
                net_in = patched.inputs_of(name)[0][1]
                if net_in not in references:
                    stack.append(net_in)
                    continue
                references[current] = references[net_in]
                stack.pop()
                continue
            pending = [net_in for _, net_in in patched.inputs_of(name) if net_in not in references]
            if pending:
                stack.extend(pending)
                continue
            created[name] = (patched.cells[name][0], pin, current,
                             [(pin_in, references[net_in]) for pin_in, net_in in patched.inputs_of(name)])
            order.append(name)
            references[current] = ("new", current)
            stack.pop()
        return references[net]

    connections = []
    for name in new:
        cell, pins = patched.cells[name]
        for pin, nets in sorted(pins.items()):
            if directions[cell][pin] == "output" or pin == "CLK":
                continue
            connections.append((name, pin, reference(nets[0])))
    for name, pin, bit in changed:
        net = patched.cells[name][1][pin][bit]
        connections.append((name, pin, reference(net)))

    if correction_path:
        correction_cells, correction_inputs, correction_outputs = read_netlist(correction_path)
        registers = {}
        for name in patched.cells:
            registers.setdefault(name.split("$")[0], name)
        bound = {}
        for line in open(binding_path):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            port, kind, register, pin = words
            for bit in sorted(correction_inputs | correction_outputs):
                index = re.fullmatch(re.escape(port).replace(r"\*", r"(\d+)"), bit)
                if not index:
                    continue
                name = register.replace("*", index.group(1)) if index.groups() else register
                if name not in registers:
                    raise SystemExit(f"FAIL binding {port}: no register {name}")
                bound[bit] = (kind, registers[name], pin)
        for bit in correction_inputs | correction_outputs:
            if bit not in bound:
                raise SystemExit(f"FAIL correction port {bit} is not bound")

        def correction_ref(net):
            if net in correction_inputs:
                kind, name, pin = bound[net]
                return ("pin", name, pin)
            return ("new", "correction." + net)

        for name, (cell, pins) in sorted(correction_cells.items()):
            output = [(pin, nets[0]) for pin, nets in pins.items() if directions[cell][pin] == "output"]
            if len(output) != 1:
                raise SystemExit(f"FAIL correction cell {name} has {len(output)} outputs")
            pin, net = output[0]
            inputs = [(pin_in, correction_ref(nets[0])) for pin_in, nets in sorted(pins.items())
                      if directions[cell][pin_in] != "output"]
            created["correction." + name] = (cell, pin, "correction." + net, inputs)
            order.append("correction." + name)
        for bit in sorted(correction_outputs):
            kind, name, pin = bound[bit]
            if kind != "drives":
                raise SystemExit(f"FAIL correction output {bit} must drive a pin")
            connections.append((name, pin, ("new", "correction." + bit)))
            changed.append((name, pin, 0))

    def text(ref):
        return " ".join(ref)

    for name in new:
        cell = patched.cells[name][0]
        print(f"register {name} {cell} {patched.cells[name][1]['Q'][0] if 'Q' in patched.cells[name][1] else '-'}")
    for name in order:
        cell, pin, net, pins = created[name]
        print(f"gate {name} {cell} {pin} {net}")
        for pin_in, ref in pins:
            print(f"  input {pin_in} {text(ref)}")
    for name, pin, ref in connections:
        print(f"connect {name} {pin} {text(ref)}")
    changed_names = sorted(set((name, pin) for name, pin, _ in changed))
    for name, pin in changed_names:
        print(f"changed {name} {pin}")
    print(f"summary new_registers {len(new)} changed_pins {len(changed_names)} gates {len(order)} "
          f"reused_by_function {reused_by_function} inverters {inverted}", file=sys.stderr)


if __name__ == "__main__":
    main()
