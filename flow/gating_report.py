import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[().,;:\[\]{}=]|\S")
REGISTER_MASTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER_MASTER = re.compile(r"^sg13g2_inv")
TIE_MASTER = re.compile(r"^sg13g2_tie")
UNIT_PART = re.compile(r"^[ug]_\w+(\[\d+\])?$")


class NetlistError(Exception):
    pass


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    current = []
    line = 1
    start = 1
    last = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", last, match.start())
        last = match.start()
        token = match.group(0)
        if not current:
            start = line
        if token == ";":
            yield start, current
            current = []
        elif token == "endmodule" and not current:
            continue
        else:
            current.append(token)
    if current:
        yield start, current


def net_text(tokens):
    return "".join(name_of(token) if token.startswith("\\") else token for token in tokens)


def parse_instance(tokens):
    try:
        return instance_parts(tokens)
    except IndexError:
        return None


def instance_parts(tokens):
    # master name ( .PIN(net), ... )
    if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
        return None
    master, name = tokens[0], name_of(tokens[1])
    pins = {}
    position = 3
    end = len(tokens) - 1
    while position < end:
        if tokens[position] != "." or tokens[position + 2] != "(":
            return None
        pin = tokens[position + 1]
        depth = 0
        close = position + 2
        while True:
            if tokens[close] == "(":
                depth += 1
            elif tokens[close] == ")":
                depth -= 1
                if depth == 0:
                    break
            close += 1
            if close >= end:
                return None
        pins[pin] = net_text(tokens[position + 3:close])
        position = close + 1
        if position < end:
            if tokens[position] != ",":
                return None
            position += 1
    return master, name, pins


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    inputs = set()
    aliases = {}
    module = None
    for line, tokens in statements(text):
        keyword = tokens[0]
        if keyword == "module":
            module = name_of(tokens[1])
        elif keyword in ("input", "output", "inout", "wire"):
            names = [name_of(token) for token in tokens[1:] if token not in ",:[]" and not token.isdigit()]
            if keyword == "input":
                inputs.update(names)
        elif keyword == "assign":
            if len(tokens) < 4 or "=" not in tokens:
                raise NetlistError(f"line {line}: unparsed assign: {' '.join(tokens)}")
            split = tokens.index("=")
            aliases[net_text(tokens[1:split])] = net_text(tokens[split + 1:])
        else:
            parsed = parse_instance(tokens)
            master_like = REGISTER_MASTER.match(keyword) is not None
            if parsed is None:
                kind = "register" if master_like else "statement"
                raise NetlistError(f"line {line}: unparsed {kind}: {' '.join(tokens)[:160]}")
            master, name, pins = parsed
            if master_like and "CLK" not in pins:
                raise NetlistError(f"line {line}: register {name} ({master}) has no clock pin")
            instances[name] = (master, pins)
    if module is None:
        raise NetlistError(f"{path}: no module")
    return module, instances, inputs, aliases


def kind_of(master, pins):
    if "GCLK" in pins:
        return "gate"
    if REGISTER_MASTER.match(master) or ("CLK" in pins and "Q" in pins):
        return "register"
    if "A_CLK" in pins:
        return "macro"
    if BUFFER_MASTER.match(master):
        return "buffer"
    if INVERTER_MASTER.match(master):
        return "inverter"
    if TIE_MASTER.match(master):
        return "tie"
    return "logic"


OUTPUT_PIN = {"gate": "GCLK", "buffer": "X", "inverter": "Y"}
CLOCK_PIN = {"gate": "CLK", "register": "CLK", "macro": "A_CLK", "buffer": "A", "inverter": "A"}


class Design:
    def __init__(self, path):
        self.module, self.instances, self.inputs, aliases = read_netlist(path)
        self.kinds = {name: kind_of(master, pins) for name, (master, pins) in self.instances.items()}
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            kind = self.kinds[name]
            for pin, net in pins.items():
                net = aliases.get(net, net)
                if kind == "tie" or pin == OUTPUT_PIN.get(kind):
                    self.drivers[net] = name
                elif pin == CLOCK_PIN.get(kind):
                    self.loads[net].append((name, pin))
        self.aliases = aliases
        self.gates = sorted(name for name, kind in self.kinds.items() if kind == "gate")

    def clock_net(self, name):
        net = self.instances[name][1][CLOCK_PIN[self.kinds[name]]]
        return self.aliases.get(net, net)

    def domain(self, name):
        # the clock port above an instance, traced through buffers, inverters and gates
        net = self.clock_net(name)
        for _ in range(256):
            if net in self.inputs:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                raise NetlistError(f"clock net {net} above {name} has no driver")
            kind = self.kinds[driver]
            if kind == "tie":
                return "tied off"
            if kind not in ("buffer", "inverter", "gate"):
                raise NetlistError(f"clock of {name} comes from {driver}, a {self.instances[driver][0]}")
            net = self.clock_net(driver)
        raise NetlistError(f"clock path above {name} does not end")

    def below(self, gate):
        # registers, macros and gates on the gated clock, through buffers and inverters
        found = defaultdict(list)
        nets = [self.instances[gate][1]["GCLK"]]
        seen = set()
        while nets:
            net = nets.pop()
            net = self.aliases.get(net, net)
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                kind = self.kinds[name]
                if kind in ("buffer", "inverter"):
                    nets.append(self.instances[name][1][OUTPUT_PIN[kind]])
                elif kind in ("register", "macro", "gate"):
                    found[kind].append(name)
                else:
                    raise NetlistError(f"gated clock of {gate} reaches {name}/{pin}, a {self.instances[name][0]}")
        return found

    def fanout(self, gate):
        net = self.instances[gate][1]["GCLK"]
        return len(self.loads.get(self.aliases.get(net, net), []))


def unit_of(name):
    parts = re.split(r"\.(?![^\[]*\])", name)
    unit = []
    for part in parts[:-1]:
        if not UNIT_PART.match(part):
            break
        unit.append(part)
    return ".".join(unit) if unit else "(top)"


def gate_unit(gate):
    parts = re.split(r"\.(?![^\[]*\])", gate)
    if parts[-1] == "u_cell":
        parts = parts[:-1]
    return ".".join(parts[:-1]) if len(parts) > 1 else "(top)"


def read_duty(path, gates):
    duty = {}
    known = set(gates)
    by_wrapper = {re.sub(r"\.u_cell$", "", gate): gate for gate in gates}
    with open(path, newline="") as handle:
        columns = (0, 1)
        for number, row in enumerate(csv.reader(handle), 1):
            if not row or not "".join(row).strip() or row[0].strip().startswith("#"):
                continue
            if number == 1 and row[0].strip().lower() in ("gate", "instance"):
                # the enable-duty table: gate first, duty in its own column
                header = [word.strip().lower() for word in row]
                if "duty" in header:
                    columns = (0, header.index("duty"))
                continue
            if columns != (0, 1):
                row = [row[columns[0]], row[columns[1]]] if len(row) > columns[1] else row
            if len(row) != 2:
                raise NetlistError(f"{path}:{number}: expected gate instance and duty, got {row}")
            name, value = row[0].strip(), row[1].strip()
            gate = name if name in known else by_wrapper.get(name)
            if gate is None:
                raise NetlistError(f"{path}:{number}: {name} is no clock gate of the netlist")
            try:
                share = float(value.rstrip("%")) / (100.0 if value.endswith("%") else 1.0)
            except ValueError:
                raise NetlistError(f"{path}:{number}: duty {value!r} is no number") from None
            if not 0.0 <= share <= 1.0:
                raise NetlistError(f"{path}:{number}: duty {value} lies outside 0 to 1")
            duty[gate] = share
    return duty


def table(rows, header, right):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).rjust(width) if column in right else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def report(design, duty):
    if not design.gates:
        raise NetlistError("the netlist holds no clock gates")
    registers = [name for name, kind in design.kinds.items() if kind == "register"]
    domain_of = {name: design.domain(name) for name in registers}
    gated_by = {}
    gate_rows = []
    for gate in design.gates:
        found = design.below(gate)
        kind = "root" if found["gate"] else "fine"
        if kind == "fine":
            for name in found["register"]:
                gated_by[name] = gate
        units = Counter(unit_of(name) for name in found["register"])
        gate_rows.append((gate, kind, design.domain(gate), gate_unit(gate), found, units))

    fine = [row for row in gate_rows if row[1] == "fine"]
    if not fine:
        raise NetlistError("the netlist holds no fine clock gates, only gates that clock other gates")

    direct = {row[0]: len(row[4]["register"]) for row in gate_rows}
    nested = {row[0]: row[4]["gate"] for row in gate_rows}

    def all_below(gate, depth=0):
        if depth > len(design.gates):
            raise NetlistError(f"clock gates loop through {gate}")
        return direct[gate] + sum(all_below(inner, depth + 1) for inner in nested[gate])

    out = []
    out.append(f"clock gates of {design.module}: {len(fine)} fine, {len(gate_rows) - len(fine)} root")
    out.append("")
    rows = []
    for gate, kind, domain, unit, found, units in gate_rows:
        share = f"{duty[gate]:.3f}" if gate in duty else "-"
        spread = ", ".join(f"{name} {count}" for name, count in sorted(units.items()))
        rows.append([gate, kind, domain, unit, len(found["register"]), all_below(gate), len(found["gate"]),
                     len(found["macro"]), design.fanout(gate), share, spread if kind == "fine" else "-"])
        if kind == "fine" and not found["register"]:
            raise NetlistError(f"gate {gate} clocks no register")
    out.append("registers: clocked by the gate through buffers; all: with those behind the gates that it clocks")
    out.append("")
    out.append(table(rows, ["gate", "kind", "domain", "unit", "registers", "all", "gates", "macros", "fanout", "duty",
                            "registers by unit"], {4, 5, 6, 7, 8, 9}))

    # registers behind fine gates
    behind_fine = set(gated_by)
    by_domain = defaultdict(lambda: [0, 0, set()])
    by_unit = defaultdict(lambda: [0, 0, set()])
    for name in registers:
        for key, bucket in ((domain_of[name], by_domain), (unit_of(name), by_unit)):
            bucket[key][0] += 1
            if name in behind_fine:
                bucket[key][1] += 1
                bucket[key][2].add(gated_by[name])
    out.append("")
    out.append("registers behind fine gates by domain")
    out.append("")
    rows = [[domain, total, gated, len(gates), f"{100.0 * gated / total:.1f}"]
            for domain, (total, gated, gates) in sorted(by_domain.items())]
    out.append(table(rows, ["domain", "registers", "gated", "gates", "gated %"], {1, 2, 3, 4}))
    out.append("")
    out.append("registers behind fine gates by unit")
    out.append("")
    rows = [[unit, total, gated, len(gates), f"{100.0 * gated / total:.1f}"]
            for unit, (total, gated, gates) in sorted(by_unit.items()) if gated]
    out.append(table(rows, ["unit", "registers", "gated", "gates", "gated %"], {1, 2, 3, 4}))
    out.append("")
    weighted = [duty[row[0]] * len(row[4]["register"]) for row in fine if row[0] in duty]
    covered = sum(len(row[4]["register"]) for row in fine if row[0] in duty)
    out.append(f"{len(behind_fine)} of {len(registers)} registers behind {len(fine)} fine gates; duty given for "
               f"{sum(1 for row in fine if row[0] in duty)} of them")
    if covered:
        out.append(f"mean duty over their registers: {sum(weighted) / covered:.3f}")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="registers behind the clock gates of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--duty", help="CSV of gate instance and enable duty (0 to 1, or a percentage)")
    parser.add_argument("--output", help="report file, besides standard output")
    arguments = parser.parse_args()
    try:
        design = Design(arguments.netlist)
        duty = read_duty(arguments.duty, design.gates) if arguments.duty else {}
        text = report(design, duty)
    except (NetlistError, OSError) as error:
        print(f"gating report: FAIL: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    print("gating report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
