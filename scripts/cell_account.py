#!/usr/bin/env python3
import json
import os
import re
import sys
import textwrap
from pathlib import Path

STAGES = ["floorplan", "place", "cts", "route", "eco", "final"]
STAGE_TITLES = {"floorplan": "synthesis", "place": "place", "cts": "cts", "route": "route", "eco": "eco",
                "final": "final"}

# power groups, in the order of the table
GROUPS = [
    ("clock tree", lambda c: c.startswith("clock_") or c == "netlist_clock_gate"),
    ("registers", lambda c: c in ("netlist_register", "netlist_latch", "lockup")),
    ("hold cells", lambda c: c == "hold"),
    ("repair buffers", lambda c: c.startswith("setup_") or c.startswith("design_")),
    ("srams", lambda c: c == "sram"),
    ("partitions", lambda c: c == "partition"),
    ("spare cells", lambda c: c == "spare"),
    ("other logic", lambda c: True),
]

FILLERS = re.compile(r"sg13g2_(fill|decap)_")

failures = []


def fail(text):
    print(f"FAIL account {text}")
    failures.append(text)


def read_record(path):
    record = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        record[key] = value
    return record


def figure(report, name):
    if isinstance(report, dict):
        if name in report and isinstance(report[name], (int, float)):
            return float(report[name])
        for value in report.values():
            found = figure(value, name)
            if found is not None:
                return found
    elif isinstance(report, list):
        for value in report:
            found = figure(value, name)
            if found is not None:
                return found
    return None


def power_by_class(level, out, signoff):
    table = signoff / "power" / "instances.tsv"
    report = signoff / "report.json"
    cells = out / level / "final_cells.tsv"
    for path in (table, report, cells):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{level} missing or unreadable input {path}")
            return None
    class_of = {}
    with cells.open() as handle:
        handle.readline()
        for line in handle:
            name, _, rest = line.partition("\t")
            class_of[name.replace("\\", "")] = rest.split("\t")[1]
    partitions = [name for name, cls in class_of.items() if cls == "partition"]
    groups = {}
    setup_cells = out / level / "final_setup_cells.tsv"
    if setup_cells.is_file():
        with setup_cells.open() as handle:
            handle.readline()
            for line in handle:
                name, _, group = line.rstrip("\n").partition("\t")
                groups[name.replace("\\", "")] = group
    group_power = {}
    power = {}
    unmatched = 0
    unmatched_names = []
    with table.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            fail(f"{level} {table} has no instance and total_w columns: {header}")
            return None
        name_column = header.index("instance")
        power_column = header.index("total_w")
        master_column = header.index("cell") if "cell" in header else None
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            name = fields[name_column].replace("\\", "")
            value = float(fields[power_column])
            cls = class_of.get(name)
            if cls is None and master_column is not None and FILLERS.match(fields[master_column]):
                cls = "filler"
            if cls is None and any(name.startswith(p + "/") for p in partitions):
                cls = "partition"
            if cls is None:
                unmatched += 1
                unmatched_names.append(name)
                cls = "unmatched"
            power[cls] = power.get(cls, 0.0) + value
            if name in groups:
                entry = group_power.setdefault(groups[name], [0, 0.0])
                entry[0] += 1
                entry[1] += value
    text = json.loads(report.read_text())
    figures = {key: figure(text, key) for key in ("power_mw", "clock_power_mw")}
    if figures["power_mw"] is None:
        fail(f"{level} {report} gives no power_mw")
        return None
    if unmatched:
        fail(f"{level} {unmatched} instances of the power table are not in the final database: "
             f"{' '.join(unmatched_names[:5])}")
    power["setup groups"] = group_power
    return power, figures


def rst_table(rows, left=1):
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column < left else text.rjust(widths[column]))
        lines.append(" ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def design_repair(level, out, final):
    path = out / level / "final_design_nets.tsv"
    keys = ["design_repair_cells", "design_repair_nets", "design_repair_floor", "design_repair_over_nets",
            "design_repair_over_cells", "design_repair_small_nets", "design_repair_small_cells"]
    missing = [key for key in keys if key not in final]
    if not path.is_file() or path.stat().st_size == 0 or missing:
        fail(f"{level} missing or unreadable input {path}" if not missing else
             f"{level} final account lacks {' '.join(missing)}")
        return []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        nets = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]

    rows = [["net", "driver", "repair cells", "other buffers", "sinks", "main load", "floor", "cells / floor",
             "wire um", "span um"]]
    for net in nets[:20]:
        cells = int(net["cells"])
        floor = int(net["floor"])
        rows.append([net["net"].replace("\\", ""), net["driver"].replace("\\", ""), f"{cells:,}",
                     f"{int(net['other_buffers']):,}", f"{int(net['sinks']):,}",
                     f"{net['main_load']} {int(net['main_load_pins']):,}", f"{floor:,}",
                     f"{cells / floor:.2f}" if floor else "-", f"{int(net['wire_um']):,}", f"{int(net['span_um']):,}"])
    lines = [textwrap.fill(
        "Design repair cells of the final layout by the netlist net that they serve, for the 20 nets with the "
        "most. The sinks are the netlist pins and ports that the repair tree drives. The floor is the least "
        "number of buffers with which no driver drives more than 8 pins, ceil((sinks - 8) / 7) for more than 8 "
        "sinks. Other buffers are the setup, hold and port buffers in the same tree, and the main load is the "
        "input pin that most of the sinks share. The wire is the routed length of the tree's nets, and the span "
        "the half perimeter around the driver and the sinks.", 100), "",
        rst_table(rows, left=2), ""]

    def count(key):
        return f"{int(final[key]):,}"

    rows = [["design repair", "count"],
            ["cells", count("design_repair_cells")],
            ["nets served", count("design_repair_nets")],
            ["floor of these nets", count("design_repair_floor")],
            ["nets over their floor by more than 25 %", count("design_repair_over_nets")],
            ["cells on them", count("design_repair_over_cells")],
            ["nets of 8 sinks or fewer among them", count("design_repair_small_nets")],
            ["cells on those", count("design_repair_small_cells")]]
    lines += [rst_table(rows), ""]
    return lines


def level_tables(level, out, power_result, run_name):
    records = {}
    for stage in STAGES:
        path = out / level / f"{stage}_account.txt"
        if not path.is_file():
            fail(f"{level} missing or unreadable input {path}")
            return ""
        records[stage] = read_record(path)
        for key in ("clock_tree_floor", "clock_leaf_floor"):
            if key not in records[stage]:
                fail(f"{level} {path} lacks {key}")
    final = records["final"]
    classes = [key[len("cells_"):] for key in final if key.startswith("cells_")
               and not key.startswith("cells_summary")]
    classes = [cls for cls in classes if cls != ""]
    power, figures = power_result if power_result else ({}, {})
    group_power = power.pop("setup groups", {})
    total_power = sum(power.values())

    header = ["class"] + [STAGE_TITLES[s] for s in STAGES] + ["area um2", "power mW"]
    rows = [header]
    for cls in classes:
        counts = [int(records[s].get(f"cells_{cls}", 0)) for s in STAGES]
        if not any(counts) and cls != "unclassified":
            continue
        mw = power.get(cls, 0.0) * 1e3
        rows.append([cls.replace("_", " ")] + [f"{c:,}" for c in counts]
                    + [f"{float(final[f'area_um2_{cls}']):,.0f}", f"{mw:.2f}" if power else "-"])
    for cls in ("sram", "partition"):
        count = int(final.get(f"macros_{cls}", 0))
        if count:
            mw = power.get(cls, 0.0) * 1e3
            rows.append([f"{cls} macros"] + [f"{int(records[s].get(f'macros_{cls}', 0)):,}" for s in STAGES]
                        + ["", f"{mw:.2f}" if power else "-"])
    rows.append(["cells"] + [f"{int(records[s]['cells']):,}" for s in STAGES]
                + [f"{float(final['cell_area_um2']):,.0f}", f"{total_power * 1e3:.2f}" if power else "-"])
    counts_table = rst_table(rows)

    rows = [["figure"] + [STAGE_TITLES[s] for s in STAGES]]

    def line(title, key, form=str):
        rows.append([title] + [form(records[s].get(key, "0")) for s in STAGES])

    def added(stage):
        return sum(int(v) for k, v in records[stage].items() if k.startswith("added_"))

    def removed(stage):
        return sum(int(v) for k, v in records[stage].items() if k.startswith("removed_"))

    rows.append(["cells added"] + [f"{added(s):,}" for s in STAGES])
    rows.append(["cells removed"] + [f"{removed(s):,}" for s in STAGES])
    line("netlist cells resized", "netlist_resized", lambda v: f"{int(v):,}")
    line("cell area um2", "cell_area_um2", lambda v: f"{float(v):,.0f}")
    line("utilization %", "utilization_pct")
    line("clock wire um", "clock_wire_um", lambda v: f"{int(v):,}")
    line("clock tree buffers", "clock_tree_buffers", lambda v: f"{int(v):,}")
    line("clock tree buffer floor", "clock_tree_floor", lambda v: f"{int(v):,}")
    line("leaf drivers", "leaf_drivers_clock", lambda v: f"{int(v):,}")
    line("leaf driver floor", "clock_leaf_floor", lambda v: f"{int(v):,}")
    line("sinks per leaf, mean", "leaf_sinks_mean_clock")
    line("clock gates driving registers", "leaf_drivers_gate", lambda v: f"{int(v):,}")
    line("sinks per gate, mean", "leaf_sinks_mean_gate")
    roots = sorted({k[len("levels_"):-len("_min")] for k in final if k.startswith("levels_") and k.endswith("_min")})
    for root in roots:
        rows.append([f"levels from {root}"] + [
            f"{records[s].get(f'levels_{root}_min', '0')} to {records[s].get(f'levels_{root}_max', '0')}"
            for s in STAGES])
    figures_table = rst_table(rows)

    ends = ["lane", "sram", "partition", "register", "scan_input", "scan_enable", "port", "other"]
    rows = [["hold endpoint class"] + [STAGE_TITLES[s] for s in STAGES[1:]]]
    for end in ends:
        counts = [int(records[s].get(f"hold_cells_{end}", 0)) for s in STAGES[1:]]
        if any(counts) or end in ("lane", "sram", "scan_input", "register"):
            rows.append([end.replace("_", " ")] + [f"{c:,}" for c in counts])
    hold_table = rst_table(rows)

    masters = {}
    for key, value in final.items():
        if key.startswith("master_"):
            cls, _, master = key[len("master_"):].partition("_sg13g2_")
            masters.setdefault(cls, []).append((int(value), master))
    rows = [["class", "masters at final"]]
    for cls in ("clock_upper", "clock_leaf", "clock_branch", "clock_balance", "clock_sram", "clock_scan_delay",
                "setup_rebuffer", "setup_remap", "hold"):
        if cls in masters:
            ranked = sorted(masters[cls], reverse=True)
            text = ", ".join(f"{master} {count:,}" for count, master in ranked[:6])
            if len(ranked) > 6:
                text += f", {len(ranked) - 6} others {sum(count for count, _ in ranked[6:]):,}"
            rows.append([cls.replace("_", " "), text])
    masters_table = rst_table(rows, left=2)

    bins = sorted((key.rsplit("_", 1)[1] for key in final if key.startswith("leaf_sinks_clock_")
                   and key.rsplit("_", 1)[1] not in ("clock",)), key=lambda b: (len(b), b))
    spread = ", ".join(f"{b} sinks {int(final[f'leaf_sinks_clock_{b}']):,}" for b in bins)
    distribution = textwrap.fill(f"Leaf drivers of the final layout by their sinks: {spread} "
                    f"(mean {final.get('leaf_sinks_mean_clock', '0')}).", 100)

    power_lines = []
    if power:
        power_lines.append(textwrap.fill(
            f"Power of the final layout by group ({run_name}, {figures['power_mw']:.2f} mW in its report"
            + (f", clock {figures['clock_power_mw']:.2f} mW" if figures.get("clock_power_mw") else "") + "):", 100))
        power_lines.append("")
        rows = [["group", "mW", "%"]]
        left = dict(power)
        for title, test in GROUPS:
            value = sum(v for cls, v in list(left.items()) if test(cls))
            for cls in [cls for cls in left if test(cls)]:
                del left[cls]
            if title == "partitions" and not int(final.get("macros_partition", 0)):
                continue
            rows.append([title, f"{value * 1e3:.2f}", f"{100.0 * value / total_power:.1f}" if total_power else "-"])
        rows.append(["total", f"{total_power * 1e3:.2f}", "100.0"])
        power_lines.append(rst_table(rows))
        if group_power:
            power_lines += ["", "Power of the setup repair cells by the driver that they serve:", ""]
            rows = [["driver", "cells", "mW"]]
            for group, (count, value) in sorted(group_power.items(), key=lambda item: -item[1][1])[:10]:
                rows.append([group, f"{count:,}", f"{value * 1e3:.3f}"])
            power_lines.append(rst_table(rows))
        with (out / level / "power_account.txt").open("w") as handle:
            for cls, value in sorted(power.items()):
                handle.write(f"power_mw_{cls} {value * 1e3:.4f}\n")
            handle.write(f"power_mw_total {total_power * 1e3:.4f}\n")
            for key, value in figures.items():
                if value is not None:
                    handle.write(f"report_{key} {value:.4f}\n")

    parts = [level, "~" * len(level), "", counts_table, "", figures_table, "", distribution, "", hold_table, "",
             masters_table, ""] + design_repair(level, out, final)
    if power_lines:
        parts += power_lines + [""]
    return "\n".join(parts)


def main(arguments):
    if len(arguments) < 2:
        sys.exit("usage: cell_account.py OUT LEVEL=SIGNOFF_DIR [LEVEL=SIGNOFF_DIR ...]")
    out = Path(arguments[0])
    text = []
    for argument in arguments[1:]:
        level, _, signoff = argument.partition("=")
        result = power_by_class(level, out, Path(signoff)) if signoff else None
        run_name = os.environ.get("ACCOUNT_POWER_RUN") or (Path(signoff).name if signoff else "")
        text.append(level_tables(level, out, result, run_name))
    (out / "cell_account.rst").write_text("\n".join(text))
    if failures:
        sys.exit(1)
    print(f"PASS account tables in {out / 'cell_account.rst'}")


if __name__ == "__main__":
    main(sys.argv[1:])
