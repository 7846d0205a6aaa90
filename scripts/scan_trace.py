#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+$")
LATCH = re.compile(r"sg13g2_dl[lh]\w*$")

# lane-enable and reset flops, which must hold both values while the chains shift without resetting anything
WATCHED = re.compile(r"(^|[._])(lane_active|lane_enable|rst\w*|reset\w*)")


def fail(message):
    print(f"FAIL scan trace: {message}", file=sys.stderr)
    sys.exit(1)


def tokens_of(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"^\s*`.*$", " ", text, flags=re.MULTILINE)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.loads = defaultdict(list)
        self.by_name = {}
        self.port_cache = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self):
        if self.port_cache is None:
            self.port_cache = {}
            for name, direction in self.ports.items():
                for bit in self.bits(name):
                    self.port_cache[bit] = direction
        return self.port_cache


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def parse_range(words, position):
    if position < len(words) and words[position] == "[":
        if words[position + 2] != ":" or words[position + 4] != "]":
            return "unknown", words.index("]", position) + 1
        high, low = int(words[position + 1]), int(words[position + 3])
        return (high, low), position + 5
    return None, position


def constant_bits(word):
    width, rest = word.split("'", 1)
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        if "x" in digits.lower() or "z" in digits.lower():
            return ["1'bx"] * int(width)
        digits = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{digit.lower()}" for digit in digits]


def parse_expression(words, module):
    # net reference, bit or part select, constant or concatenation, most significant bit first
    bits = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in "{},":
            position += 1
        elif "'" in word:
            bits.extend(constant_bits(word))
            position += 1
        elif position + 1 < len(words) and words[position + 1] == "[":
            if words[position + 3] == ":":
                high, low = int(words[position + 2]), int(words[position + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{word}[{index}]" for index in range(high, low + step, step))
                position += 6
            else:
                bits.append(f"{word}[{words[position + 2]}]")
                position += 4
        else:
            bits.extend(module.bits(word))
            position += 1
    return bits


def parse_modules(paths, cells, models=False):
    # models give only the directions and widths of the pins in their headers
    modules = {}
    pending = []
    for path in paths:
        module = None
        header = set()
        for words in split_statements(tokens_of(path)):
            if not words:
                continue
            if words[0] == "module":
                module = Module(words[1])
                modules[module.name] = module
                closing = words.index(")") if ")" in words else len(words)
                header = set(words[2:closing]) - {"(", ",", ")"}
                words = words[closing + 1:]
                if not words:
                    continue
            if module is None:
                continue
            if words[0] == "endmodule":
                module = None
                continue
            head = words[0]
            if head in ("input", "output", "inout", "wire"):
                span, position = parse_range(words, 1)
                if span == "unknown":
                    if models:
                        continue
                    fail(f"{path}: unreadable range in {module.name}: {' '.join(words)}")
                for name in words[position:]:
                    if name == "," or (models and name not in header):
                        continue
                    if span:
                        module.ranges[name] = span
                    if head != "wire":
                        module.ports[name] = head
            elif models:
                continue
            elif head == "assign":
                split = words.index("=")
                left = parse_expression(words[1:split], module)
                right = parse_expression(words[split + 1:], module)
                if len(left) != len(right):
                    fail(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                pending.append((words, module, path))

    # instances last, once every module's port widths are known
    masters = dict(cells)
    masters.update(modules)
    for words, module, path in pending:
        parse_instance(words, module, masters, path)
    return modules


def parse_instance(words, module, masters, path):
    master = words[0]
    position = 1
    if words[position] == "#":
        depth = 0
        while True:
            if words[position] == "(":
                depth += 1
            elif words[position] == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        position += 1
    name = words[position]
    connections = {}
    body = words[position + 2:-1]
    index = 0
    while index < len(body):
        if body[index] != ".":
            index += 1
            continue
        pin = body[index + 1]
        depth = 0
        start = index + 2
        end = start
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        bits = parse_expression(body[start + 1:end], module)
        pins = masters[master].bits(pin) if master in masters else [pin]
        if len(pins) != len(bits) and bits:
            fail(f"{path}: {name}.{pin} takes {len(pins)} bits, given {len(bits)}")
        for pin_bit, net in zip(pins, bits):
            connections[pin_bit] = net
        index = end + 1
    instance = (master, name, connections)
    module.by_name[name] = instance
    module.instances.append(instance)


class Tracer:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.drivers = {}
        for module in modules.values():
            for instance in module.instances:
                master, _, connections = instance
                for pin, net in connections.items():
                    if self.direction(master, pin) != "output":
                        module.loads[net].append((instance, pin))
            for left, right in module.assigns:
                module.loads[right].append((None, left))

    def direction(self, master, pin):
        source = self.modules.get(master) or self.cells.get(master)
        if source is None:
            fail(f"no model for {master}")
        bits = source.port_bits()
        if pin not in bits:
            fail(f"{master} has no pin {pin}")
        return bits[pin]

    def output_of(self, master, connections):
        for pin, net in connections.items():
            if self.direction(master, pin) == "output":
                return net
        return None

    def reach(self, path, net):
        # scan inputs reached from a net through buffers, inverters, assigns and the hierarchy
        found = []
        seen = set()
        queue = [(path, net, 0, None)]
        while queue:
            path, net, inverted, entry = queue.pop()
            if (path, net) in seen or net.startswith("1'b"):
                continue
            seen.add((path, net))
            module = self.module_at(path)
            if module.port_bits().get(net) == "output":
                if not path:
                    if net.startswith("scan_out["):
                        found.append(("port", path, net, inverted, entry))
                else:
                    parent_path = path[:-1]
                    instance = self.module_at(parent_path).by_name[path[-1]]
                    if net in instance[2]:
                        queue.append((parent_path, instance[2][net], inverted, entry))
            for instance, pin in module.loads.get(net, []):
                if instance is None:
                    queue.append((path, pin, inverted, entry))
                    continue
                master, name, connections = instance
                if master in self.modules:
                    queue.append((path + (name,), pin, inverted, pin))
                elif BUFFER.match(master):
                    out = self.output_of(master, connections)
                    if out:
                        queue.append((path, out, inverted, entry))
                elif INVERTER.match(master):
                    out = self.output_of(master, connections)
                    if out:
                        queue.append((path, out, 1 - inverted, entry))
                elif SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(("flop", path, name, inverted, entry))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", path, name, inverted, entry))
        return found

    def module_at(self, path):
        module = self.modules[self.top]
        for name in path:
            module = self.modules[module.by_name[name][0]]
        return module

    def trace(self, index):
        start = f"scan_in[{index}]"
        chain = {"in": index, "out": None, "elements": [], "inverted": 0}
        net = start
        path = ()
        visited = set()
        while True:
            found = self.reach(path, net)
            where = chain["elements"][-1]["name"] if chain["elements"] else start
            if not found:
                fail(f"chain from {start} is lost after {where}: no scan input, latch or scan_out follows it")
            if len(found) > 1:
                names = ", ".join(".".join(item[1] + (item[2],)) for item in found[:4])
                fail(f"chain from {start} forks after {where} into {names}")
            kind, path, name, inverted, entry = found[0]
            chain["inverted"] ^= inverted
            if kind == "port":
                chain["out"] = int(name[len("scan_out["):-1])
                break
            if (path, name) in visited:
                fail(f"chain from {start} loops back to {'.'.join(path + (name,))}")
            visited.add((path, name))
            master, _, connections = self.module_at(path).by_name[name]
            output = connections.get("Q")
            if output is None:
                fail(f"{'.'.join(path + (name,))} has no Q connection")
            chain["elements"].append({"kind": kind, "path": list(path), "name": name, "q": output, "entry": entry})
            net = output
        chain["length"] = sum(1 for element in chain["elements"] if element["kind"] == "flop")
        return chain


def tied_spare(tracer, flop):
    # a spare flop stays off the chains only while every input is on a net that a tie cell of its group alone
    # drives, and every output is open
    *path, name = flop
    module = tracer.module_at(tuple(path))
    match = re.match(r"spare_([^_]+)_", name)
    if not match:
        return False
    master, _, connections = module.by_name[name]
    if module.name not in tracer.drivers:
        drivers = tracer.drivers[module.name] = defaultdict(list)
        for other_master, other_name, other_connections in module.instances:
            for pin, net in other_connections.items():
                if tracer.direction(other_master, pin) == "output":
                    drivers[net].append((other_master, other_name))
        for left, _ in module.assigns:
            drivers[left].append((None, None))
    drivers = tracer.drivers[module.name]
    for pin, direction in tracer.cells[master].port_bits().items():
        net = connections.get(pin)
        if direction == "output":
            if net is not None:
                return False
            continue
        if net is None or module.port_bits().get(net) == "input" or len(drivers[net]) != 1:
            return False
        tie_master, tie_name = drivers[net][0]
        tie = tracer.cells.get(tie_master)
        if tie is None or "input" in tie.port_bits().values() or not tie_name.startswith(f"spare_{match.group(1)}_"):
            return False
    return True


def read_chain_list(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read chain list {path}: {error.strerror}")
    chains = {}
    current = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 5:
            ports = [re.fullmatch(r"\w+\[(\d+)\]", word) for word in words[2:4]]
            if not all(ports):
                fail(f"{path}:{number}: unreadable ports in '{line}'")
            current = {"in": int(ports[0].group(1)), "out": int(ports[1].group(1)),
                       "length": int(words[4]), "flops": 0, "elements": []}
            chains[current["in"]] = current
        elif words[0] in ("flop", "lockup") and current is not None and len(words) in (3, 4):
            current["elements"].append(words[1].replace("\\", ""))
            current["flops"] += words[0] == "flop"
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    if not chains:
        fail(f"{path} lists no chain")
    for index, chain in chains.items():
        if chain["flops"] != chain["length"]:
            fail(f"{path}: chain {index} states {chain['length']} flops and lists {chain['flops']}")
    return chains


def segments(chain):
    # runs of elements in one instance
    runs = []
    for element in chain["elements"]:
        path = tuple(element["path"])
        if not runs or runs[-1][0] != path:
            runs.append((path, []))
        runs[-1][1].append(element["name"])
    return runs


def compare(chain, listed, level, label):
    for index, element in enumerate(listed["elements"]):
        if index >= len(chain) or chain[index] != element:
            found = chain[index] if index < len(chain) else "the chain's end"
            fail(f"{label}: the {level} chain list has {element} at position {index}, the netlist {found}")
    if len(chain) != len(listed["elements"]):
        fail(f"{label}: the netlist has {len(chain)} elements, the {level} chain list {len(listed['elements'])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", required=True)
    parser.add_argument("--chain-list", action="append", default=[], metavar="MODULE=FILE")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells = parse_modules(arguments.models, {}, models=True)
    modules = parse_modules(arguments.netlist, cells)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    for name in list(modules):
        if name in cells:
            del modules[name]

    # every instance must have a model, and every hierarchical one its netlist
    for module in modules.values():
        for master, name, _ in module.instances:
            if master not in modules and master not in cells:
                fail(f"{module.name}.{name}: no netlist or model for {master}")
            if PLAIN_FLOP.match(master):
                fail(f"{module.name}.{name} is a {master}, a flop without scan")

    tracer = Tracer(modules, cells, arguments.top)
    top = modules[arguments.top]
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        fail(f"{arguments.top} has no scan_in or scan_out bus")
    width = len(top.bits("scan_in"))

    chains = [tracer.trace(index) for index in range(width)]
    outputs = [chain["out"] for chain in chains]
    if len(set(outputs)) != len(outputs):
        fail(f"two chains end at one scan output: {outputs}")

    # every scan flop of every instance must sit on a chain
    def scan_flops(module, path):
        for master, name, _ in module.instances:
            if master in modules:
                yield from scan_flops(modules[master], path + (name,))
            elif SCAN_FLOP.match(master):
                yield path + (name,)
    chained = {tuple(element["path"]) + (element["name"],) for chain in chains for element in chain["elements"]}
    unchained = [flop for flop in scan_flops(top, ()) if flop not in chained]
    spares = [flop for flop in unchained if tied_spare(tracer, flop)]
    missing = [flop for flop in unchained if flop not in spares]
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, first {'.'.join(missing[0])}")

    # the layout's chain lists, where the flow wrote them
    listed = {}
    for item in arguments.chain_list:
        module_name, _, path = item.partition("=")
        if module_name not in modules:
            fail(f"chain list given for {module_name}, which no netlist holds")
        listed[module_name] = read_chain_list(path)
        print(f"chain list of {module_name}: {path}, {len(listed[module_name])} chains")
    checked = defaultdict(set)
    for chain in chains:
        entry = f"scan_in[{chain['in']}]"
        for path, names in segments(chain):
            module_name = tracer.module_at(path).name
            if module_name not in listed:
                continue
            if path:
                entry_pin = next(element["entry"] for element in chain["elements"]
                                 if tuple(element["path"]) == path and element["name"] == names[0])
                match = re.fullmatch(r"scan_in\[(\d+)\]", entry_pin or "")
                if not match:
                    fail(f"chain from {entry} enters {'.'.join(path)} by {entry_pin}, not a scan_in pin")
                port_index = int(match.group(1))
            else:
                port_index = chain["in"]
                if port_index in listed[module_name] and listed[module_name][port_index]["out"] != chain["out"]:
                    fail(f"chain from {entry} ends at scan_out[{chain['out']}], the {module_name} chain list "
                         f"at scan_out[{listed[module_name][port_index]['out']}]")
            if port_index not in listed[module_name]:
                fail(f"chain from {entry}: the {module_name} chain list has no chain on scan_in[{port_index}]")
            compare(names, listed[module_name][port_index], module_name,
                    f"chain from {entry} in {'.'.join(path) or module_name}")
            checked[(module_name, path)].add(port_index)
    for module_name, chain_list in listed.items():
        for (name, path), ports in checked.items():
            if name == module_name and ports != set(chain_list):
                fail(f"{'.'.join(path) or name}: chains {sorted(set(chain_list) - ports)} of the list were not traced")
        if not any(name == module_name for name, _ in checked):
            fail(f"no traced chain passes through {module_name}")
    for module_name in modules:
        if module_name not in listed:
            print(f"no chain list for {module_name}: its chains are traced from the netlist alone")

    # flops that must see both values while shifting
    watched = []
    for chain in chains:
        for position, element in enumerate(chain["elements"]):
            if element["kind"] == "flop" and WATCHED.search(element["name"]):
                watched.append({"chain": chain["in"], "position": position, "path": element["path"],
                                "name": element["name"], "q": element["q"]})
    if not watched:
        fail("no lane-enable or reset flop found on the chains")

    ports = {name: {"direction": direction, "bits": len(top.bits(name))} for name, direction in top.ports.items()}
    buses = {}
    for path in {tuple(item["path"]) for item in watched}:
        buses[".".join(path)] = sorted(tracer.module_at(path).ranges)
    with open(arguments.output, "w") as handle:
        json.dump({"top": arguments.top, "ports": ports, "chains": chains, "watched": watched,
                   "buses": buses}, handle)

    for chain in chains:
        latches = sum(1 for element in chain["elements"] if element["kind"] == "latch")
        levels = " ".join(f"{'.'.join(path) or arguments.top}:{len(names)}" for path, names in segments(chain))
        print(f"chain scan_in[{chain['in']}] to scan_out[{chain['out']}]: {chain['length']} flops, "
              f"{latches} lockup {'latch' if latches == 1 else 'latches'}{', inverted' if chain['inverted'] else ''} ({levels})")
    total = sum(chain["length"] for chain in chains)
    print(f"{len(watched)} lane-enable and reset flops on the chains")
    if spares:
        print(f"{len(spares)} spare flops tied with open outputs, on no chain")
        for flop in spares:
            print(f"spare flop left out: {'.'.join(flop)}")
    print(f"{len(chains)} chains, {total} flops, longest {max(chain['length'] for chain in chains)}")
    print(f"PASS scan trace: {len(chains)} chains, {total} flops, {len(spares)} tied spare flops left out")


if __name__ == "__main__":
    main()
