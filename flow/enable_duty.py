import argparse
import collections
import csv
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

GATE_MODULE = "clock_gate"
BRANCH_GATE = re.compile(r"g_carrier\[(\d+)\]\.u_root_gate")
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
              "$dffsre"}
COUNT_LINE = re.compile(r"DUTY (CLOCK|LOAD) (\d+) (\d+) (\d+)")
PREFIX = "enable_duty_"


class DutyError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="load enable duty of the register groups on the workload run")
    parser.add_argument("--simulator", required=True, help="simulator command, as the Makefile's SIMULATE")
    parser.add_argument("--sram-models", required=True, help="the macros' simulation models, space separated")
    parser.add_argument("--gate-model", default="tb/models/sg13g2_slgcp_1.v")
    parser.add_argument("--by", choices=["enables", "gates"], default="enables",
                        help="enables: groups of registers with one load enable; gates: clock_gate instances")
    parser.add_argument("--work", default="build/enable_duty")
    parser.add_argument("--csv", help="table, by default WORK/duty.csv")
    parser.add_argument("--summary", help="summary by unit, by default WORK/summary.txt")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--dut", default="dut", help="the bench's instance of the block")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--log", help="take the counts from this simulation log instead of a new run")
    parser.add_argument("--source", help="what the RTL is, where git can't tell")
    return parser.parse_args()


def run(command, log, timeout=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise DutyError(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode


def source_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "rtl"],
                                 capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "RTL outside a git checkout"
    state = f"commit {commit.stdout.strip()}"
    if changes.stdout.strip():
        state += " with uncommitted changes in rtl/"
    return state


# design read

def read_design(design, arguments, work):
    macros = design.get("macros", [])
    command = ["read_slang", "-D", "FUNCTIONAL", "--keep-hierarchy"]
    for macro in macros:
        command += ["--blackboxed-module", macro]
    command += arguments.sram_models.split() + design["files"] + [arguments.gate_model, "--top", design["top"]]
    script = [
        " ".join(command),
        f"hierarchy -top {design['top']}",
        "proc",
        "opt_clean",
        "opt_dff",
        "opt_clean",
        f"write_json {work}/hier.json",
        "flatten -scopename",
        "opt_clean",
        f"write_json {work}/flat.json",
    ]
    (work / "read.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "-s", str(work / "read.ys")], work / "read.log") != 0:
        raise DutyError(f"the design read failed, see {work}/read.log")
    hier = json.loads((work / "hier.json").read_text())
    flat = json.loads((work / "flat.json").read_text())
    return hier, flat


def instance_tree(hier, top):
    modules = hier["modules"]
    tree = {"": top}
    pending = [("", top)]
    while pending:
        path, module = pending.pop()
        for name, cell in modules[module]["cells"].items():
            if cell["type"] in modules and not cell["type"].startswith("$"):
                child = f"{path}.{name}" if path else name
                tree[child] = cell["type"]
                pending.append((child, cell["type"]))
    return tree


def base_module(name):
    return name.split("$")[0] if not name.startswith("$") else name


class Netlist:
    def __init__(self, hier, flat, top):
        self.top = top
        self.module = flat["modules"][top]
        self.tree = instance_tree(hier, top)
        self.locals = {}
        for path, module in self.tree.items():
            body = hier["modules"][module]
            ports = set(body.get("ports", {}))
            self.locals[path] = {name: name in ports for name in body["netnames"]}
        self.names = collections.defaultdict(list)
        for name, net in self.module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, index + net.get("offset", 0), len(net["bits"])))
        self.gates = {path: self.net(f"{path}.gclk")[0] for path, module in self.tree.items()
                      if base_module(module) == GATE_MODULE}
        self.gate_inputs = {path: self.net(f"{path}.clk")[0] for path in self.gates}
        self.by_output = {bit: path for path, bit in self.gates.items()}

    def net(self, name):
        if name not in self.module["netnames"]:
            raise DutyError(f"no net {name} in the design")
        return self.module["netnames"][name]["bits"]

    def domain(self, bit, ports):
        seen = 0
        while seen < 16:
            if bit in ports:
                return ports[bit]
            if bit not in self.by_output:
                break
            gate = self.by_output[bit]
            match = BRANCH_GATE.fullmatch(gate)
            if match:
                return f"branch {match.group(1)}"
            bit = self.gate_inputs[gate]
            seen += 1
        names = ", ".join(name for name, _, _ in self.names.get(bit, [])[:3]) or str(bit)
        raise DutyError(f"clock {names} is neither a clock input of the block nor the output of a clock gate")

    def unit(self, name):
        instances = [path for path in self.tree if path and name.startswith(path + ".")]
        if instances:
            return max(instances, key=len)
        return name.rsplit(".", 1)[0] if "." in name else "top"

    def register(self, cell, bit):
        scope = cell["attributes"].get("scopename", "").replace(" ", ".")
        local = self.locals.get(scope, {})
        best = None
        for name, position, width in self.names.get(bit, []):
            rest = name[len(scope) + 1:] if scope and name.startswith(scope + ".") else (name if not scope else None)
            if rest is None or rest not in local:
                continue
            rank = (local[rest], rest.startswith("$"), rest.count("."), len(rest))
            if best is None or rank < best[0]:
                best = (rank, name, position, width)
        if best is None:
            return (f"{scope}.{bit}" if scope else str(bit)), 0, 1
        return best[1:]


class Registers:
    def __init__(self):
        self.positions = collections.defaultdict(set)
        self.widths = {}

    def add(self, name, position, width):
        self.positions[name].add(position)
        self.widths[name] = width

    def label(self, name):
        positions = self.positions[name]
        if len(positions) == self.widths[name]:
            return name
        if len(positions) == 1:
            return f"{name}[{min(positions)}]"
        if max(positions) - min(positions) + 1 == len(positions):
            return f"{name}[{max(positions)}:{min(positions)}]"
        return f"{name}[{','.join(str(item) for item in sorted(positions, reverse=True))}]"

    def labels(self):
        return [self.label(name) for name in sorted(self.positions)]

    def widest(self):
        return max(self.positions, key=lambda name: (len(self.positions[name]), name))


def unit_of(netlist, names):
    units = {netlist.unit(name) for name in names}
    if len(units) == 1:
        return units.pop()
    parts = [unit.split(".") for unit in units if unit != "top"]
    if len(parts) < len(units):
        return "top"
    common = []
    for level in zip(*parts):
        if any(part != level[0] for part in level):
            break
        common.append(level[0])
    return ".".join(common) or "top"


def flops(netlist):
    for name, cell in netlist.module["cells"].items():
        if cell["type"] in FLOP_TYPES:
            yield name, cell


def polarity(cell, parameter):
    return int(cell["parameters"].get(parameter, "1"), 2) & 1


# groups

def enable_groups(netlist, ports):
    groups = collections.OrderedDict()
    for name, cell in sorted(flops(netlist)):
        connections = cell["connections"]
        if "EN" not in connections:
            continue
        clock = (connections["CLK"][0], polarity(cell, "CLK_POLARITY"))
        enable = (connections["EN"][0], polarity(cell, "EN_POLARITY"))
        clear = None
        if cell["type"] == "$sdffe":
            clear = (connections["SRST"][0], polarity(cell, "SRST_POLARITY"))
        key = (clock, enable, clear)
        group = groups.setdefault(key, {"bits": 0, "registers": Registers()})
        for bit in connections["Q"]:
            group["registers"].add(*netlist.register(cell, bit))
        group["bits"] += len(connections["Q"])
    for (clock, enable, clear), group in groups.items():
        for signal in (clock[0], enable[0]) + ((clear[0],) if clear else ()):
            if not isinstance(signal, int):
                raise DutyError(f"constant clock or enable in the group of {group['registers'].widest()}")
        group["clock"] = clock
        group["domain"] = netlist.domain(clock[0], ports)
        group["units"] = {netlist.unit(name) for name in group["registers"].positions}
        group["unit"] = unit_of(netlist, group["registers"].positions)
        registers = group["registers"]
        more = len(registers.positions) - 1
        group["name"] = registers.label(registers.widest()) + (f" +{more}" if more else "")
        group["signals"] = [enable] + ([clear] if clear else [])
    return list(groups.values())


def gate_groups(netlist, ports):
    clocked = collections.defaultdict(lambda: {"bits": 0, "registers": Registers()})
    for name, cell in flops(netlist):
        clock = cell["connections"]["CLK"][0]
        if clock in netlist.by_output:
            group = clocked[clock]
            for bit in cell["connections"]["Q"]:
                group["registers"].add(*netlist.register(cell, bit))
            group["bits"] += len(cell["connections"]["Q"])
    groups = []
    for path, output in sorted(netlist.gates.items()):
        group = clocked[output]
        group["name"] = path
        group["unit"] = netlist.unit(path)
        group["clock"] = (netlist.gate_inputs[path], 1)
        group["domain"] = netlist.domain(netlist.gate_inputs[path], ports)
        group["gate"] = path
        groups.append(group)
    return groups


# monitor

def monitor_text(bench_top, clocks, loads):
    lines = [f"module {PREFIX}monitor;", f"  longint edges [{len(clocks)}];", f"  longint loads [{len(loads)}];",
             f"  longint unknown [{len(loads)}];", "",
             "  initial begin",
             f"    for (int i = 0; i < {len(clocks)}; i++) edges[i] = 0;",
             f"    for (int i = 0; i < {len(loads)}; i++) begin", "      loads[i] = 0;", "      unknown[i] = 0;",
             "    end", "  end", ""]
    for number, (expression, edge, _) in enumerate(clocks):
        lines.append(f"  always @({edge} {bench_top}.{expression}) begin")
        lines.append(f"    edges[{number}]++;")
        for index, (clock, terms) in enumerate(loads):
            if clock != number:
                continue
            active = " || ".join(f"{bench_top}.{signal} === 1'b{value}" for signal, value in terms)
            lines.append(f"    if ({active}) loads[{index}]++;")
            lines.append(f"    else if ($isunknown({bench_top}.{terms[0][0]})) unknown[{index}]++;")
        lines += ["  end", ""]
    lines += ["  final begin",
              f"    for (int i = 0; i < {len(clocks)}; i++) $display(\"DUTY CLOCK %0d %0d 0\", i, edges[i]);",
              f"    for (int i = 0; i < {len(loads)}; i++) $display(\"DUTY LOAD %0d %0d %0d\", i, loads[i], unknown[i]);",
              "  end", "", "endmodule"]
    return "\n".join(lines) + "\n"


def probe_enables(netlist, flat, groups, ports, work, dut):
    aliases = {}

    def alias(bit, kind):
        if bit not in aliases:
            aliases[bit] = f"{PREFIX}{kind}_{len(aliases)}"
            netlist.module["netnames"][aliases[bit]] = {"hide_name": 0, "bits": [bit], "attributes": {}}
        return f"{dut}.{aliases[bit]}"

    clocks = []
    clock_index = {}
    for bit, name in ports.items():
        clock_index[(bit, 1)] = len(clocks)
        clocks.append((f"{dut}.{name}", "posedge", name))
    for bit, gate in sorted(netlist.by_output.items(), key=lambda item: item[1]):
        if BRANCH_GATE.fullmatch(gate):
            clock_index[(bit, 1)] = len(clocks)
            clocks.append((alias(bit, "clock"), "posedge", netlist.domain(bit, ports)))
    loads = []
    for group in groups:
        if group["clock"] not in clock_index:
            clock_index[group["clock"]] = len(clocks)
            edge = "posedge" if group["clock"][1] else "negedge"
            clocks.append((alias(group["clock"][0], "clock"), edge, None))
        terms = [(alias(bit, "load"), value) for bit, value in group["signals"]]
        loads.append((clock_index[group["clock"]], terms))
    (work / "probed.json").write_text(json.dumps(flat))
    script = [f"read_json {work}/probed.json", "bwmuxmap", f"write_verilog -noattr {work}/netlist.v"]
    (work / "netlist.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "-s", str(work / "netlist.ys")], work / "netlist.log") != 0:
        raise DutyError(f"writing the netlist failed, see {work}/netlist.log")
    return clocks, loads


def probe_gates(netlist, groups, ports, dut):
    clocks = []
    clock_index = {}
    for bit, name in ports.items():
        clock_index[bit] = len(clocks)
        clocks.append((f"{dut}.{name}", "posedge", name))
    for bit, gate in sorted(netlist.by_output.items(), key=lambda item: item[1]):
        if BRANCH_GATE.fullmatch(gate):
            clock_index[bit] = len(clocks)
            clocks.append((f"{dut}.{gate}.gclk", "posedge", netlist.domain(bit, ports)))
    loads = []
    for group in groups:
        bit = group["clock"][0]
        if bit not in clock_index:
            clock_index[bit] = len(clocks)
            clocks.append((f"{dut}.{group['gate']}.clk", "posedge", None))
        loads.append((clock_index[bit], [(f"{dut}.{group['gate']}.enable", 1)]))
    return clocks, loads


# simulation

def simulate(arguments, design, sources, work):
    bench = design["bench"]
    listing = ["-D" + define for define in bench.get("defines", [])] + sources
    listing += [str(work / "monitor.sv")]
    (work / "bench.f").write_text("\n".join(listing) + "\n")
    command = shlex.split(arguments.simulator) + ["--top", bench["top"], "--top", f"{PREFIX}monitor",
                                                 "-f", str(work / "bench.f")]
    command += [f"+incdir+{folder}" for folder in bench.get("inc", [])] + [f"+test={arguments.test}"]
    (work / "simulate.sh").write_text(" ".join(shlex.quote(word) for word in command) + "\n")
    log = work / f"{arguments.test}.log"
    status = run(command, log, arguments.timeout)
    return log, status


def read_counts(log, clocks, loads, status):
    text = Path(log).read_text(errors="replace").splitlines()
    if "BENCH PASS" not in text or any("BENCH FAIL" in line for line in text):
        raise DutyError(f"the simulation did not end with BENCH PASS, see {log}")
    if status:
        raise DutyError(f"the simulator exited with {status}, see {log}")
    edges = {}
    counts = {}
    for number, line in enumerate(text, 1):
        if not line.startswith("DUTY"):
            continue
        match = COUNT_LINE.fullmatch(line.strip())
        if not match:
            raise DutyError(f"{log}:{number}: count line not understood: {line.strip()}")
        kind, index, first, second = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        table = edges if kind == "CLOCK" else counts
        if index in table:
            raise DutyError(f"{log}:{number}: {kind.lower()} {index} counted twice")
        table[index] = first if kind == "CLOCK" else (first, second)
    if set(edges) != set(range(len(clocks))) or set(counts) != set(range(len(loads))):
        raise DutyError(f"{log}: expected {len(clocks)} clock and {len(loads)} load counts, found "
                        f"{len(edges)} and {len(counts)}")
    return edges, counts


# report

def write_outputs(arguments, groups, loads, clocks, edges, counts, csv_path, summary_path, source, log):
    rows = []
    stopped = collections.defaultdict(list)
    for index, group in enumerate(groups):
        clock = loads[index][0]
        load, unknown = counts[index]
        if edges[clock] == 0:
            stopped[clocks[clock][2] or clocks[clock][0]].append(group["name"])
            continue
        if load > edges[clock]:
            raise DutyError(f"{group['name']}: {load} loads in {edges[clock]} clock cycles")
        rows.append({"group": group["name"], "unit": group["unit"], "clock": group["domain"], "bits": group["bits"],
                     "load_cycles": load, "clock_cycles": edges[clock], "duty": load / edges[clock],
                     "unknown_cycles": unknown, "registers": " ".join(group["registers"].labels())})
    if stopped:
        raise DutyError("; ".join(f"clock {clock} never toggles, {len(names)} groups on it ({', '.join(names[:3])}"
                                  + (" and more)" if len(names) > 3 else ")") for clock, names in stopped.items()))
    rows.sort(key=lambda row: (row["unit"], row["group"]))
    with open(csv_path, "w", newline="") as stream:
        writer = csv.writer(stream)
        first = "gate" if arguments.by == "gates" else "group"
        writer.writerow([first, "unit", "clock", "bits", "load_cycles", "clock_cycles", "duty", "registers"])
        for row in rows:
            writer.writerow([row["group"], row["unit"], row["clock"], row["bits"], row["load_cycles"],
                             row["clock_cycles"], f"{row['duty']:.6f}", row["registers"]])

    kind = "clock gates" if arguments.by == "gates" else "load enable groups"
    lines = [f"Load duty of the {kind} on the {arguments.test} run of the bench ({source}), with the counts "
             f"of {log}.", ""]
    lines.append("Clock cycles of the run")
    lines.append("")
    for number, (_, _, label) in enumerate(clocks):
        if label:
            lines.append(f"  {label:10s} {edges[number]:10d}")
    lines.append("")
    lines.append(f"{'unit':44s} {'clock':9s} {'groups':>6s} {'bits':>6s} {'duty':>7s}")
    by_unit = collections.defaultdict(list)
    for row in rows:
        by_unit[(row["unit"], row["clock"])].append(row)
    for (unit, clock), members in sorted(by_unit.items()):
        bits = sum(row["bits"] for row in members)
        weighted = sum(row["bits"] * row["duty"] for row in members) / bits if bits else 0.0
        lines.append(f"{unit:44s} {clock:9s} {len(members):6d} {bits:6d} {weighted:7.3f}")
    lines.append("")
    lines.append(f"{'clock':9s} {'groups':>6s} {'bits':>6s} {'duty':>7s}")
    by_domain = collections.defaultdict(list)
    for row in rows:
        by_domain[row["clock"]].append(row)
    for clock, members in sorted(by_domain.items()):
        bits = sum(row["bits"] for row in members)
        weighted = sum(row["bits"] * row["duty"] for row in members) / bits if bits else 0.0
        lines.append(f"{clock:9s} {len(members):6d} {bits:6d} {weighted:7.3f}")
    bits = sum(row["bits"] for row in rows)
    weighted = sum(row["bits"] * row["duty"] for row in rows) / bits if bits else 0.0
    lines.append(f"{'all':9s} {len(rows):6d} {bits:6d} {weighted:7.3f}")
    spread = [group for group in groups if len(group.get("units", ())) > 1]
    if spread:
        lines.append("")
        lines.append("Groups with registers in more than one unit")
        lines.append("")
        for group in spread:
            lines.append(f"  {group['name']:60s} {' '.join(sorted(group['units']))}")
    unknown = [row for row in rows if row["unknown_cycles"]]
    if unknown:
        lines.append("")
        lines.append("Enables unknown on some clock edges, counted as no load")
        lines.append("")
        for row in unknown:
            lines.append(f"  {row['group']:60s} {row['unknown_cycles']:8d}")
    Path(summary_path).write_text("\n".join(lines) + "\n")
    return "\n".join(lines)


def main():
    arguments = parse_arguments()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    csv_path = arguments.csv or work / "duty.csv"
    summary_path = arguments.summary or work / "summary.txt"
    design = json.loads(Path("design.json").read_text())
    for path in arguments.sram_models.split() + design["files"] + [arguments.gate_model]:
        if not os.path.isfile(path):
            raise DutyError(f"missing file {path}")

    hier, flat = read_design(design, arguments, work)
    netlist = Netlist(hier, flat, design["top"])
    ports = {}
    for clock in design["clocks"]:
        ports[netlist.net(clock["port"])[0]] = clock["port"]

    if arguments.by == "gates":
        groups = gate_groups(netlist, ports)
        clocks, loads = probe_gates(netlist, groups, ports, arguments.dut)
        sources = design["files"] + [arguments.gate_model]
    else:
        groups = enable_groups(netlist, ports)
        clocks, loads = probe_enables(netlist, flat, groups, ports, work, arguments.dut)
        sources = [str(work / "netlist.v")]
    if not groups:
        raise DutyError("no group found")
    (work / "monitor.sv").write_text(monitor_text(design["bench"]["top"], clocks, loads))
    sources = arguments.sram_models.split() + sources
    sources += design["bench"]["files"]

    if arguments.log:
        log, status = arguments.log, 0
    else:
        log, status = simulate(arguments, design, sources, work)
    edges, counts = read_counts(log, clocks, loads, status)
    print(write_outputs(arguments, groups, loads, clocks, edges, counts, csv_path, summary_path, arguments.source or source_state(), log))
    print(f"table: {csv_path}, summary: {summary_path}")


if __name__ == "__main__":
    try:
        main()
    except DutyError as error:
        print(f"enable_duty: error: {error}", file=sys.stderr)
        sys.exit(1)
