import re
import sys

flat_file, model_file, library_file, limit, corner = sys.argv[1:6]
limit = float(limit)


def read_figures(path):
    ports, clocks, slews = {}, {}, {}
    with open(path) as figures:
        for line in figures:
            fields = line.split()
            if fields[0] == "port":
                values = dict(re.findall(r"(setup|hold) (\S+)", line))
                ports[fields[1]] = (fields[2], values.get("setup"), values.get("hold"))
            elif fields[0] == "clock":
                clocks[fields[1]] = (fields[2].split(","), fields[4] if len(fields) > 4 else "",
                                     fields[6] if len(fields) > 6 else "")
            elif fields[0] == "pin":
                slews[fields[1]] = (float(fields[3]), float(fields[5]), float(fields[7]))
    return ports, clocks, slews


def read_clock_tree_paths(path):
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        found = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        if found:
            templates[name] = [float(value) for value in found.group(1).split(",")]
    paths = {}
    pins = list(re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text))
    for number, pin in enumerate(pins):
        body = text[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(text)]
        for timing in re.split(r"\btiming\s*\(\s*\)", body)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            table = re.search(r'cell_rise\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}', timing, re.S)
            if not kind or not kind.group(1).endswith("clock_tree_path") or not table:
                continue
            index = templates.get(table.group(1), [0.0])
            own_index = re.search(r'index_1\s*\(\s*"([^"]*)"', table.group(2))
            if own_index:
                index = [float(value) for value in own_index.group(1).split(",")]
            values = [float(value) for value in re.search(r'values\s*\(\s*"([^"]*)"', table.group(2)).group(1).split(",")]
            paths.setdefault(pin.group(1), []).append((kind.group(1), index, values))
    return paths


def interpolate(index, values, at):
    if len(values) == 1:
        return values[0]
    for i in range(len(index) - 1):
        if at <= index[i + 1] or i == len(index) - 2:
            low, high = index[i], index[i + 1]
            return values[i] + (values[i + 1] - values[i]) * (at - low) / (high - low)
    return values[-1]


flat_ports, flat_clocks, _ = read_figures(flat_file)
model_ports, _, model_slews = read_figures(model_file)
tree_paths = read_clock_tree_paths(library_file)

groups = {}
misses = []


def note(group, arc, check, flat, model):
    if flat in (None, "") and model in (None, ""):
        return
    if flat in (None, "") or model in (None, ""):
        misses.append(f"{group}: {arc} {check} is timed only {'flat' if model in (None, '') else 'in the model'}")
        return
    difference = float(model) - float(flat)
    best = groups.get(group)
    if best is None or abs(difference) > abs(best[0]):
        groups[group] = (difference, arc, check, float(flat), float(model))


for port, (direction, setup, hold) in sorted(flat_ports.items()):
    if port not in model_ports:
        misses.append(f"{port} is not a pin of the model")
        continue
    _, model_setup, model_hold = model_ports[port]
    if port.startswith("scan_"):
        group = "scan ports"
    elif direction == "input":
        group = "lane pins to capture flops" if port.startswith("lane_") else "north inputs to registers"
    else:
        group = "registers to north outputs"
    note(group, port, "setup slack", setup, model_setup)
    note(group, port, "hold slack", hold, model_hold)

for clock, (sources, early, late) in sorted(flat_clocks.items()):
    for source in sources:
        arcs = tree_paths.get(source, [])
        if not arcs:
            misses.append(f"{source} has no clock tree path in the model")
            continue
        if source not in model_slews:
            misses.append(f"{source} has no arrival in the model's session")
            continue
        pin_early, pin_late, slew = model_slews[source]
        model_early = pin_early + min(interpolate(index, values, slew) for kind, index, values in arcs
                                      if kind.startswith("min"))
        model_late = pin_late + max(interpolate(index, values, slew) for kind, index, values in arcs
                                    if kind.startswith("max"))
        note("clock pins to insertion", source, "earliest arrival", early, model_early)
        note("clock pins to insertion", source, "latest arrival", late, model_late)

print(f"model against flat timing, {corner} corner, model minus flat in ns")
worst = 0.0
for group in ("lane pins to capture flops", "north inputs to registers", "registers to north outputs",
              "clock pins to insertion"):
    if group not in groups:
        misses.append(f"no arc of the group '{group}' was compared")
        continue
    difference, arc, check, flat, model = groups[group]
    worst = max(worst, abs(difference))
    print(f"{group:28s} {difference:+8.3f}  at {arc}, {check} {flat:.3f} flat, {model:.3f} model")
for miss in misses:
    print(f"miss: {miss}")
# in the functional mode the scan ports are idle and their paths into the lane clock are bounded by the crossing's
# maximum delay without clock latency, which a model's setup arc cannot carry, so they are shown and not judged
if "scan ports" in groups:
    difference, arc, check, flat, model = groups["scan ports"]
    print(f"{'scan ports, not judged':28s} {difference:+8.3f}  at {arc}, {check} {flat:.3f} flat, {model:.3f} model")
print(f"largest difference {worst:.3f} ns, limit {limit:.3f} ns")
if misses or worst > limit:
    print(f"FAIL model compare {corner}")
    sys.exit(1)
print(f"PASS model compare {corner}")
