import argparse
import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PARTS = ("clock network", "registers", "combinational logic and buffers", "SRAMs")
PHYSICAL = "fillers, taps and antenna cells"
COLUMNS = ("clock", "registers", "combinational", "SRAM")
PHYSICAL_NAME = re.compile(r"fill|decap|tap|antenna", re.I)
ELEMENT = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)


class Failure(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def plain(name):
    return re.sub(r"\s+", "", name[1:] if name.startswith("\\") else name)


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        for number, line in enumerate(need(path).read_text(errors="replace").splitlines(), 1):
            bare = re.sub(r'"[^"]*"', '""', line.split("//")[0])
            group = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", bare)
            attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if group:
                kind = group.group(1)
                name = re.match(r"\s*\w+\s*\(\s*\"?([^)\"]*)", line).group(1).strip()
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = cells[name] = {"pins": {}, "sequential": False, "physical": False, "outputs": 0}
                elif cell is not None and kind in ("ff", "latch", "ff_bank", "latch_bank") and len(stack) == 3:
                    cell["sequential"] = True
            elif attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                kind, name = stack[-1]
                if len(stack) == 2 and key in ("is_filler_cell", "is_decap_cell", "is_tap_cell") and value == "true":
                    cell["physical"] = True
                elif len(stack) == 2 and key == "antenna_diode_type":
                    cell["physical"] = True
                elif len(stack) == 3 and kind in ("pin", "bus") and key == "direction":
                    cell["pins"][name] = value
                    cell["outputs"] += value in ("output", "inout")
            for _ in range(bare.count("{") - (1 if group else 0)):
                stack.append(("", ""))
            for _ in range(bare.count("}")):
                if not stack:
                    raise Failure(f"{path}:{number}: unbalanced braces")
                kind, _name = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
        if stack:
            raise Failure(f"{path}: {len(stack)} groups left open at the end")
    if not cells:
        raise Failure("no cells in the Liberty files")

    # an antenna diode has no output and no function
    for cell in cells.values():
        if cell["outputs"] == 0 and all(direction == "input" for direction in cell["pins"].values()):
            cell["physical"] = True
    return cells


# signoff power tables

def read_instances(path):
    rows = {}
    with need(path).open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields instead of 6: {line.strip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: a power figure is not a number: {line.strip()!r}")
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: a power figure is not finite: {line.strip()!r}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise Failure(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_clocks(path):
    clock, sequential, clocks = set(), set(), []
    finished = False
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith(("Warning", "[WARNING")):
            continue
        if words == ["SCRIPT", "FINISHED"]:
            finished = True
        elif words[0] == "GROUP" and len(words) == 3 and words[1] == "clock":
            clock.add(words[2])
        elif words[0] == "GROUP" and len(words) == 3 and words[1] == "sequential":
            sequential.add(words[2])
        elif words[0] == "CLOCK" and len(words) == 4:
            try:
                clocks.append((words[1], float(words[2]), int(words[3])))
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read the clock line {line!r}")
        else:
            raise Failure(f"{path}:{number}: cannot read {line!r}")
    if not finished:
        raise Failure(f"{path}: the clock script did not finish")
    if not clock:
        raise Failure(f"{path}: no clock network instances")
    return clock, sequential, clocks


# routed netlist

def read_netlist(path):
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances, inputs, outputs, aliases = {}, set(), set(), []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("module", "wire", "supply0", "supply1", "tri"):
            continue
        if keyword in ("input", "output", "inout"):
            declaration = re.match(r"\w+\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            names = [plain(name) for name in declaration.group(3).split(",")]
            bits = names
            if declaration.group(1) is not None:
                high, low = sorted((int(declaration.group(1)), int(declaration.group(2))), reverse=True)
                bits = [f"{name}[{index}]" for name in names for index in range(low, high + 1)]
            if keyword != "output":
                inputs.update(bits)
            if keyword != "input":
                outputs.update(bits)
            continue
        if keyword == "assign":
            sides = statement[len("assign"):].split("=")
            if len(sides) != 2:
                raise Failure(f"{path}: cannot read {statement[:80]!r}")
            aliases.append((ELEMENT.findall(sides[0]), ELEMENT.findall(sides[1])))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Failure(f"{path}: cannot read {statement[:80]!r}")
        pins = []
        for pin, expression in CONNECTION.findall(match.group(3)):
            for element in ELEMENT.findall(expression):
                if "'" in element or element.isdigit():
                    continue
                pins.append((pin, plain(element)))
        instances[plain(match.group(2))] = (plain(match.group(1)), pins)
    if not instances:
        raise Failure(f"{path}: no instances")

    # assign statements only rename nets in a flat netlist
    rename = {}
    for left, right in aliases:
        for target, source in zip(left, right):
            if "'" not in source and not source.isdigit():
                rename[plain(target)] = plain(source)
    if rename:
        def root(net):
            seen = set()
            while net in rename and net not in seen:
                seen.add(net)
                net = rename[net]
            return net
        for name, (cell, pins) in instances.items():
            instances[name] = (cell, [(pin, root(net)) for pin, net in pins])
        outputs = {root(net) for net in outputs}
    return instances, inputs, outputs


# units

def name_pattern(text):
    return re.compile(re.escape(text).replace(r"\[\*\]", r"\[\d+\]"))


def unit_of(name, depth, expand, scope):
    path = name.split(".")[:-1]
    if not path:
        return "top"
    kept, level, allowed = [], 0, depth
    for component in path:
        if level >= allowed:
            break
        kept.append(component)
        if not scope.fullmatch(component):
            level += 1
            if level == allowed and any(pattern.fullmatch(".".join(kept)) for pattern in expand):
                allowed += 1
    return ".".join(kept)


def fold_unit(unit, folds):
    return ".".join(
        next((f"{fold}[*]" for fold in folds if re.fullmatch(re.escape(fold) + r"\[\d+\]", component)), component)
        for component in unit.split("."))


# attribution

def build_graph(instances, liberty, inputs, outputs):
    drivers, sinks = defaultdict(list), defaultdict(list)
    unknown = []
    for name, (cell, pins) in instances.items():
        directions = liberty[cell]["pins"] if cell in liberty else None
        for pin, net in pins:
            direction = directions.get(pin) if directions is not None else None
            if direction == "output":
                drivers[net].append(name)
            elif direction in ("input", "inout") or (direction is None and directions is not None):
                sinks[net].append(name)
            else:
                unknown.append((name, net))
    for net in inputs:
        drivers[net].append(None)

    # a macro pin without a Liberty direction drives its net only when nothing else does
    for name, net in unknown:
        if drivers.get(net):
            sinks[net].append(name)
        else:
            drivers[net].append(name)
    fanout = defaultdict(set)
    for net, names in drivers.items():
        for name in names:
            if name is not None:
                fanout[name].update(sinks.get(net, ()))
                if net in outputs:
                    fanout[name].add(None)
    return fanout


def walk(starts, fanout, through, bit):
    reach = {}
    for start in starts:
        if start in reach:
            continue
        stack = [(start, iter(fanout.get(start, ())))]
        reach[start] = None
        while stack:
            name, pending = stack[-1]
            advanced = False
            for sink in pending:
                if sink in through and sink not in reach:
                    reach[sink] = None
                    stack.append((sink, iter(fanout.get(sink, ()))))
                    advanced = True
                    break
            if advanced:
                continue
            stack.pop()
            mask = 0
            for sink in fanout.get(name, ()):
                if sink in bit:
                    mask |= bit[sink]
                elif sink in through:
                    # a sink still open here closes a loop, which adds nothing further
                    mask |= reach[sink] or 0
            reach[name] = mask
    return reach


def vote(mask, ranges):
    if not mask:
        return None, 0, 0
    low = (mask & -mask).bit_length() - 1
    high = mask.bit_length() - 1
    counts = []
    for unit, first, last in ranges:
        if last < low or first > high:
            continue
        count = ((mask >> first) & ((1 << (last - first + 1)) - 1)).bit_count()
        if count:
            counts.append((count, unit))
    best = max(count for count, _ in counts)
    winners = sorted(unit for count, unit in counts if count == best)
    return winners[0], best / sum(count for count, _ in counts), len(winners)


# report

def milliwatt(value, digits):
    text = f"{value * 1e3:.{digits}f}"
    return text.lstrip("-") if float(text) == 0 else text


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def unit_rows(units, order):
    rows = []
    for unit in order:
        figures = units[unit]
        rows.append([unit] + [figures[column] for column in COLUMNS] + [sum(figures[c] for c in COLUMNS)])
    return rows


def order_units(units):
    return sorted((unit for unit in units if unit not in ("top", PHYSICAL)), key=lambda unit: unit.split(".")) + \
        [unit for unit in ("top", PHYSICAL) if unit in units]


def main():
    parser = argparse.ArgumentParser(
        description="Power of a sign-off run by part (clock network, registers, logic, SRAMs) and by unit.")
    parser.add_argument("run", type=Path, help="sign-off run folder, holding power/instances.tsv and power/clocks.log")
    parser.add_argument("--netlist", type=Path, required=True, help="routed netlist of the run's layout")
    parser.add_argument("--liberty", type=Path, action="append", required=True,
                        help="standard-cell Liberty, and any macro Liberty (repeat)")
    parser.add_argument("--depth", type=int, default=1,
                        help="module levels in a unit name, generate scopes not counted (default 1)")
    parser.add_argument("--expand", action="append", default=[],
                        help="unit to open one level further, [*] standing for any index (repeat)")
    parser.add_argument("--fold", action="append", default=[],
                        help="generate loop whose copies are also shown summed, e.g. g_carrier (repeat)")
    parser.add_argument("--scope", default=r"g_\w*(\[\d+\])?", help="regular expression of a generate scope name")
    parser.add_argument("--macro", default="RM_IHPSG13_", help="prefix of the SRAM macro cell names")
    parser.add_argument("--rst", type=Path, required=True, help="list-tables to write")
    parser.add_argument("--csv", type=Path, required=True, help="comma-separated table to write")
    options = parser.parse_args()
    if options.depth < 1:
        raise Failure("--depth must be at least 1")
    label = str(options.run)
    scope = re.compile(options.scope)
    expand = [name_pattern(text) for text in options.expand]

    liberty = read_liberty(options.liberty)
    table = read_instances(options.run / "power" / "instances.tsv")
    clock, listed_sequential, clocks = read_clocks(options.run / "power" / "clocks.log")
    instances, inputs, outputs = read_netlist(options.netlist)

    # classify
    part_of = {}
    for name, (cell, *_figures) in table.items():
        known = liberty.get(cell)
        if cell.startswith(options.macro):
            part_of[name] = "SRAMs"
        elif known is None and PHYSICAL_NAME.search(cell):
            part_of[name] = PHYSICAL
        elif known is None:
            raise Failure(f"cell {cell} of {name} is in no Liberty file and is no macro, filler, tap or antenna")
        elif known["physical"]:
            part_of[name] = PHYSICAL
        elif name in clock:
            part_of[name] = "clock network"
        elif known["sequential"]:
            part_of[name] = "registers"
        else:
            part_of[name] = "combinational logic and buffers"
    missing = sorted(clock - table.keys())
    if missing:
        raise Failure(f"{len(missing)} clock network instances are not in the power table, first {missing[0]}")

    # netlist against the table
    for name, part in part_of.items():
        if part == PHYSICAL:
            continue
        if name not in instances:
            raise Failure(f"{name} of the power table is not in {options.netlist}")
        if instances[name][0] != table[name][0]:
            raise Failure(f"{name} is {table[name][0]} in the power table and {instances[name][0]} in the netlist")
    extra = sorted(name for name, (cell, _pins) in instances.items()
                   if name not in table and not (liberty.get(cell, {}).get("physical") or PHYSICAL_NAME.search(cell)))
    if extra:
        raise Failure(f"{len(extra)} netlist instances are not in the power table, first {extra[0]}")
    endpoints = {name for name, part in part_of.items() if part in ("registers", "SRAMs")}
    if listed_sequential and listed_sequential != endpoints:
        print(f"power_units: {len(listed_sequential ^ endpoints)} registers differ between the Liberty "
              "classification and the clock log", file=sys.stderr)

    # endpoint bits, ordered so that every unit is one run of bits
    # Logic that reaches a clock gate stops there and votes for the gate's own unit, like a register would. Walking on
    # through the gate would hand its enable logic to whichever unit has the most gated registers.
    fanout = build_graph(instances, liberty, inputs, outputs)
    named_gates = {name for name in clock if "." in name}
    ordered = sorted(endpoints | named_gates, key=lambda name: (name.split(".")[:-1], name))
    bit = {name: 1 << index for index, name in enumerate(ordered)}
    endpoint_bit = {name: value for name, value in bit.items() if name in endpoints}

    def ranges(names):
        runs, index = [], 0
        while index < len(names):
            unit = unit_of(names[index], options.depth, expand, scope)
            first = index
            while index < len(names) and unit_of(names[index], options.depth, expand, scope) == unit:
                index += 1
            runs.append((unit, first, index - 1))
        if len({unit for unit, _first, _last in runs}) != len(runs):
            raise Failure("the units do not form runs of the endpoint order")
        return runs

    unit_ranges = ranges(ordered)

    # clock network by the registers it drives
    clock_reach = walk(sorted(clock), fanout, clock, endpoint_bit)
    unit_of_instance, weak = {}, Counter()
    for name in clock:
        unit, share, ties = vote(clock_reach[name], unit_ranges)
        unit_of_instance[name] = unit or "top"
        weak["clock, no register"] += unit is None
        weak["clock, tie"] += ties > 1
        if unit is not None and share <= 0.5:
            weak["clock, no majority"] += 1
            weak["clock, no majority, W"] += table[name][4]

    # logic by the registers it reaches first
    logic = {name for name, part in part_of.items() if part == "combinational logic and buffers"}
    logic_reach = walk(sorted(logic), fanout, logic, bit)
    logic_power = sum(table[name][4] for name in logic)
    for name in logic:
        unit, share, ties = vote(logic_reach[name], unit_ranges)
        unit_of_instance[name] = unit or "top"
        if unit is None:
            weak["logic, no register"] += 1
            weak["logic, no register, W"] += table[name][4]
        elif share <= 0.5:
            weak["logic, no majority"] += 1
            weak["logic, no majority, W"] += table[name][4]
        weak["logic, tie"] += ties > 1

    for name, part in part_of.items():
        if part in ("registers", "SRAMs"):
            unit_of_instance[name] = unit_of(name, options.depth, expand, scope)
        elif part == PHYSICAL:
            unit_of_instance[name] = PHYSICAL

    # sums
    parts = {part: [0, 0.0, 0.0, 0.0, 0.0] for part in PARTS + (PHYSICAL,)}
    units = defaultdict(lambda: dict.fromkeys(COLUMNS, 0.0))
    column = dict(zip(PARTS, COLUMNS), **{PHYSICAL: "combinational"})
    total = 0.0
    for name, (cell, internal, switching, leakage, power) in table.items():
        part = part_of[name]
        figures = parts[part]
        figures[0] += 1
        for index, value in enumerate((internal, switching, leakage, power), 1):
            figures[index] += value
        units[unit_of_instance[name]][column[part]] += power
        total += power
    part_total = sum(figures[4] for figures in parts.values())
    unit_total = sum(sum(figures.values()) for figures in units.values())
    for what, value in (("parts", part_total), ("units", unit_total)):
        if abs(value - total) > 1e-9:
            raise Failure(f"the {what} add up to {value * 1e3:.6f} mW, the table to {total * 1e3:.6f} mW")
    report = options.run / "report.json"
    if report.is_file():
        recorded = json.loads(report.read_text()).get("figures", {}).get("power_mw")
        if recorded is not None and abs(recorded - total * 1e3) > 1e-6 * max(1.0, abs(recorded)):
            raise Failure(f"the table adds up to {total * 1e3:.6f} mW, the run recorded {recorded:.6f} mW")

    # tables
    part_rows = [[part, str(figures[0])] + [milliwatt(value, 3) for value in figures[1:]]
                 + [f"{abs(100 * figures[4] / total):.1f}" if abs(figures[4] / total) < 5e-4 else f"{100 * figures[4] / total:.1f}"] for part, figures in parts.items()]
    part_rows.append(["total", str(len(table))] + [milliwatt(sum(f[i] for f in parts.values()), 3)
                                                   for i in range(1, 5)] + ["100.0"])
    separate = unit_rows(units, order_units(units))
    # folding sums the attributed rows, so the folded table stays the sum of the copies shown apart
    folded_units = defaultdict(lambda: dict.fromkeys(COLUMNS, 0.0))
    for unit, figures in units.items():
        for key, value in figures.items():
            folded_units[fold_unit(unit, options.fold)][key] += value
    folded = unit_rows(folded_units, order_units(folded_units)) if options.fold else []

    def shown(rows):
        result = [[row[0]] + [milliwatt(value, 3) for value in row[1:]] for row in rows]
        sums = [sum(row[index] for row in rows) for index in range(1, len(COLUMNS) + 2)]
        return result + [["total"] + [milliwatt(value, 3) for value in sums]]

    unit_header = ["Unit", "Clock (mW)", "Registers (mW)", "Logic (mW)", "SRAM (mW)", "Total (mW)"]
    text = [list_table(f"Power by part, run {label}",
                       ["Part", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"],
                       part_rows, (34, 10, 12, 12, 12, 12, 8)),
            list_table(f"Power by unit, run {label}", unit_header, shown(separate), (40, 12, 12, 12, 12, 12))]
    if options.fold:
        text.append(list_table(f"Power by unit, {', '.join(options.fold)} folded, run {label}", unit_header,
                               shown(folded), (40, 12, 12, 12, 12, 12)))
    options.rst.write_text("\n".join(text))

    with options.csv.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "table", "name", "cells", "internal_mw", "switching_mw", "leakage_mw",
                         "clock_mw", "registers_mw", "combinational_mw", "sram_mw", "total_mw"])
        for part, figures in list(parts.items()) + [("total", [len(table)] + [sum(f[i] for f in parts.values())
                                                                               for i in range(1, 5)])]:
            writer.writerow([label, "part", part, figures[0]] + [milliwatt(v, 6) for v in figures[1:4]]
                            + ["", "", "", ""] + [milliwatt(figures[4], 6)])
        for name, rows in (("unit", separate), ("folded unit", folded)):
            if not rows:
                continue
            sums = [sum(row[index] for row in rows) for index in range(1, len(COLUMNS) + 2)]
            for row in rows + [["total"] + sums]:
                writer.writerow([label, name, row[0], "", "", "", ""] + [milliwatt(v, 6) for v in row[1:]])

    print(f"power_units: run {label}, {total * 1e3:.3f} mW in {len(table)} instances")
    for name, period, registers in clocks:
        print(f"power_units: clock {name}, period {period * 1e9:.3f} ns, {registers} registers")
    print(f"power_units: clock network {len(clock)} instances, {weak['clock, no register']} drive no register, "
          f"{weak['clock, no majority']} without a majority ({weak['clock, no majority, W'] * 1e3:.3f} mW), "
          f"{weak['clock, tie']} ties")
    print(f"power_units: logic {len(logic)} cells ({logic_power * 1e3:.3f} mW), "
          f"{weak['logic, no register']} reach no register ({weak['logic, no register, W'] * 1e3:.3f} mW), "
          f"{weak['logic, no majority']} without a majority ({weak['logic, no majority, W'] * 1e3:.3f} mW), "
          f"{weak['logic, tie']} ties")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"power_units: {failure}")
