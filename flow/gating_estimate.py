import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

NEVER_GATED = [
    (re.compile(r"\.u_\w+_sync\b|\.stage[12]\b|u_\w+_reset\b|_region\b|_handoff\b"), "synchronizer or reset stage"),
    (re.compile(r"u_clock_monitor\."), "clock monitor"),
    (re.compile(r"u_dsp_timebase\.(sec|acc)\b|u_ref_timebase\.sec\b"), "time base counter"),
    (re.compile(r"u_nco_mixer\.phase\b"), "NCO accumulator"),
    (re.compile(r"u_cic\.i\d_[iq]\b"), "CIC integrator"),
    (re.compile(r"^u_summer\."), "summer"),
]


ROOT_GATE = re.compile(r"u_root_gate$")


class EstimateError(Exception):
    pass


def read_csv(path, columns):
    if not path.is_file():
        raise EstimateError(f"missing file {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    # a table of clock gates names its groups by gate
    for row in rows:
        if "gate" in row and "group" not in row:
            row["group"] = row.pop("gate")
    if not rows or any(column not in rows[0] for column in columns):
        raise EstimateError(f"{path}: expected the columns {', '.join(columns)}")
    for number, row in enumerate(rows, start=2):
        if any(row.get(column) in (None, "") for column in columns):
            raise EstimateError(f"{path}: row {number} is incomplete")
    return rows


def clock_pin_energy(liberty, cell):
    """Energy of one clock cycle on the CLK pin of a register that holds, from the pin's table without a condition."""
    text = Path(liberty).read_text()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise EstimateError(f"{liberty}: no cell {cell}")
    pin = text.find("pin (CLK)", start)
    end = text.find("pin (", pin + 1)
    for block in re.findall(r"internal_power \(\) \{(.*?)\n      \}", text[pin:end], re.S):
        if "when" in block or "related_pin" in block:
            continue
        rise = re.search(r"rise_power.*?values \(\s*\\?\s*\"([-\d.e]+)", block, re.S)
        fall = re.search(r"fall_power.*?values \(\s*\\?\s*\"([-\d.e]+)", block, re.S)
        if rise and fall:
            return (float(rise.group(1)) + float(fall.group(1))) * 1e-12
    raise EstimateError(f"{liberty}: no unconditional internal power on {cell}/CLK")


def main():
    parser = argparse.ArgumentParser(description="saving of clock gating per register group, before the RTL changes")
    parser.add_argument("--duty", type=Path, required=True, help="enable-duty table of the load enable groups")
    parser.add_argument("--power-run", type=Path, required=True, help="sign-off power run of the ungated layout")
    parser.add_argument("--liberty", required=True, help="typical Liberty of the standard cells")
    parser.add_argument("--register", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--gate", default="sg13g2_slgcp_1")
    parser.add_argument("--min-bits", type=int, default=8)
    parser.add_argument("--max-duty", type=float, default=0.5)
    parser.add_argument("--output", type=Path, required=True)
    options = parser.parse_args()

    groups = read_csv(options.duty, ["group", "unit", "clock", "bits", "clock_cycles", "duty", "registers"])
    table = options.power_run / "power" / "instances.tsv"
    clocks_log = options.power_run / "power" / "clocks.log"
    for path in (table, clocks_log):
        if not path.is_file():
            raise EstimateError(f"missing file {path}")

    periods = {}
    clock_members = set()
    for line in clocks_log.read_text().splitlines():
        words = line.split()
        if words[:1] == ["CLOCK"] and len(words) == 4:
            periods[words[1]] = float(words[2])
        elif words[:2] == ["GROUP", "clock"] and len(words) == 3:
            clock_members.add(words[2])
    if set(periods) != {"clk_dsp", "clk_fab", "clk_ref"}:
        raise EstimateError(f"{clocks_log}: clocks {sorted(periods)}, expected clk_dsp, clk_fab and clk_ref")

    power = {}
    with table.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for number, row in enumerate(reader, start=2):
            try:
                power[row["instance"]] = (row["cell"], float(row["total_w"]))
            except (KeyError, TypeError, ValueError):
                raise EstimateError(f"{table}:{number}: row not understood")

    # edges of each clock in the workload run, and the share of clk_dsp edges that reach each branch
    edges = {}
    for group in groups:
        edges.setdefault(group["clock"], int(group["clock_cycles"]))
    rates = {}
    for clock, count in edges.items():
        if clock.startswith("branch"):
            rates[clock] = count / edges["clk_dsp"] / periods["clk_dsp"]
        elif clock in periods:
            rates[clock] = 1.0 / periods[clock]
        else:
            raise EstimateError(f"{options.duty}: unknown clock {clock}")

    # a holding register as the power check charges it: registers of groups that load on under 0.1% of cycles
    held = []
    for group in groups:
        if float(group["duty"]) < 0.001 and group["clock"] == "clk_fab":
            for name, (cell, watts) in power.items():
                if cell == options.register and any(name.startswith(register + "[") or name.startswith(register + "$")
                                                   for register in group["registers"].split()):
                    held.append(watts / rates["clk_fab"])
    if len(held) < 100:
        raise EstimateError(f"only {len(held)} holding {options.register} found in {table}")
    register_energy = statistics.median(held)
    table_energy = clock_pin_energy(options.liberty, options.register)
    gate_energy = clock_pin_energy(options.liberty, options.gate)

    # clock network per sink cycle, from the leaf buffers of the ungated layout
    leaf_watts = sum(watts for name, (cell, watts) in power.items() if name in clock_members and "clkbuf_leaf" in name)
    sink_rate = 0.0
    for line in clocks_log.read_text().splitlines():
        words = line.split()
        if words[:1] == ["CLOCK"]:
            sink_rate += int(words[3]) / float(words[2])
    leaf_energy = leaf_watts / sink_rate

    rows = []
    for group in groups:
        bits = int(group["bits"])
        duty = float(group["duty"])
        rate = rates[group["clock"]]
        reason = ""
        if ROOT_GATE.search(group["group"]):
            continue
        for pattern, label in NEVER_GATED:
            if pattern.search(group["group"]):
                reason = label
        if not reason and bits < options.min_bits:
            reason = f"under {options.min_bits} bits"
        if not reason and duty >= options.max_duty:
            reason = f"loads on {100 * duty:.0f}% of cycles"
        registers_w = bits * register_energy * rate * (1.0 - duty)
        network_w = bits * leaf_energy * rate * (1.0 - duty)
        gate_w = gate_energy * rate
        rows.append((group, bits, duty, registers_w, network_w, gate_w, reason))

    gated = [row for row in rows if not row[6]]
    total = sum(row[3] + row[4] - row[5] for row in gated)
    with options.output.open("w") as out:
        out.write(f"register clock energy as the power check charges it: {1e15 * register_energy:.1f} fJ a cycle "
                  f"(median of {len(held)} holding {options.register}, {table})\n")
        out.write(f"the CLK pin table of {options.register} alone: {1e15 * table_energy:.1f} fJ a cycle\n")
        out.write(f"gate {options.gate} CLK pin: {1e15 * gate_energy:.1f} fJ a cycle\n")
        out.write(f"leaf clock network per sink: {1e15 * leaf_energy:.1f} fJ a cycle "
                  f"({1e3 * leaf_watts:.3f} mW of leaf buffers)\n\n")
        out.write("group,unit,clock,bits,duty,registers_mw,network_mw,gate_mw,saving_mw,decision\n")
        for group, bits, duty, registers_w, network_w, gate_w, reason in rows:
            saving = registers_w + network_w - gate_w
            out.write(f"{group['group']},{group['unit']},{group['clock']},{bits},{duty:.4f},{1e3 * registers_w:.4f},"
                      f"{1e3 * network_w:.4f},{1e3 * gate_w:.4f},{1e3 * saving:.4f},{reason or 'gated'}\n")
        out.write(f"\ngated groups {len(gated)}, bits {sum(row[1] for row in gated)}, "
                  f"registers {1e3 * sum(row[3] for row in gated):.2f} mW, network {1e3 * sum(row[4] for row in gated):.2f} mW, "
                  f"gates {1e3 * sum(row[5] for row in gated):.2f} mW, saving {1e3 * total:.2f} mW\n")
    print(f"gating estimate: {len(gated)} groups, {sum(row[1] for row in gated)} bits, saving {1e3 * total:.2f} mW; "
          f"register clock energy {1e15 * register_energy:.1f} fJ (table {1e15 * table_energy:.1f} fJ)")


if __name__ == "__main__":
    try:
        main()
    except EstimateError as error:
        sys.exit(f"gating estimate: FAIL {error}")
