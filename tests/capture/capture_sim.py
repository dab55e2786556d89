import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scan"))

import liberty  # noqa: E402
from netlist import Netlist  # noqa: E402
from scan_shift import edge_pin, trace  # noqa: E402

CLOCKS = ["clk_dsp", "clk_fab", "clk_ref"]
MEMORY = re.compile(r"RM_IHPSG13_1P_(\d+)x(\d+)_")
SHOWN_MISMATCHES = 5
LEVELS = re.compile(r"[01xz]+")
DIGITS = re.compile(r"[0-9]+")


class Fault(Exception):
    pass


def escaped(instance):
    return "\\" + instance + " "


# data pin of a scan flop, the input that is neither clock, scan, reset nor preset
def data_pin(cell):
    taken = {edge_pin(cell), cell.scan_in, cell.scan_enable}
    for level in (cell.ff.get("clear"), cell.ff.get("preset")):
        if level:
            taken.update(re.findall(r"\w+", level))
    left = [pin for pin in cell.inputs() if pin not in taken]
    if len(left) != 1:
        raise Fault(f"cell {cell.name} has no single data pin among {left}")
    return left[0]


def offsets(skew, repeat):
    settings = [("aligned", [0.0, 0.0, 0.0])]
    for index, clock in enumerate(CLOCKS):
        for word, sign in (("early", -1.0), ("late", 1.0)):
            shift = [0.0, 0.0, 0.0]
            shift[index] = sign * skew
            settings.append((f"{clock} {skew:g} ns {word}", shift))
    if repeat == 1:
        return settings
    return [(f"{label} #{count}", shift) for count in range(1, repeat + 1) for label, shift in settings]


def write_plan(path, flops, chains, plan, seed):
    def table(values):
        return "'{" + ", ".join(values) + "}"

    with open(path, "w") as out:
        out.write("package capture_plan;\n")
        out.write(f"  localparam int FLOPS = {len(flops)};\n")
        out.write(f"  localparam int CHAINS = {len(chains)};\n")
        out.write(f"  localparam int SHIFTS = {max(chain['length'] for chain in chains)};\n")
        out.write(f"  localparam int PORT [CHAINS] = {table(str(chain['index']) for chain in chains)};\n")
        out.write(f"  localparam int PATTERNS = {len(plan)};\n")
        rows = (table(f"{value:.3f}" for value in shift) for _, shift in plan)
        out.write(f"  localparam real OFFSET [PATTERNS][3] = {table(rows)};\n")
        out.write(f"  localparam int unsigned SEED = {seed};\n")
        out.write("endpackage\n")


def write_probes(path, design, flops, preload):
    with open(path, "w") as out:
        for index, flop in enumerate(flops):
            out.write(f"always @(posedge dut.{escaped(flop['name'])}.{flop['clock_pin']}) if (window) rose({index});\n")
        out.write("\ntask automatic sample_before();\n")
        for index, flop in enumerate(flops):
            name = "dut." + escaped(flop["name"])
            out.write(f"  clock_before[{index}] = {name}.{flop['clock_pin']};\n")
            out.write(f"  loaded[{index}] = {name}.{flop['output_pin']};\n")
            out.write(f"  data_before[{index}] = {name}.{flop['data_pin']};\n")
        out.write("endtask\n\ntask automatic sample_after();\n")
        for index, flop in enumerate(flops):
            name = "dut." + escaped(flop["name"])
            out.write(f"  data_after[{index}] = {name}.{flop['data_pin']};\n")
            out.write(f"  captured[{index}] = {name}.{flop['output_pin']};\n")
        out.write("endtask\n\n")

        # memory contents and read registers
        # the macros' outputs would stay unknown until a read, so their contents and last read are drawn
        out.write("task automatic preload_memories();\n")
        memories = 0
        for instance, (cell, _) in sorted(design.instances.items()):
            size = MEMORY.match(cell)
            if not size:
                continue
            memories += 1
            if not preload:
                continue
            words, bits = int(size.group(1)), int(size.group(2))
            word = "{" + ", ".join(["draw_word()"] * ((bits + 31) // 32)) + "}"
            core = f"dut.{escaped(instance)}.i_SRAM_1P_behavioral_bm_bist"
            out.write(f"  for (int a = 0; a < {words}; a++) {core}.memory[a] = {word};\n")
            out.write(f"  {core}.dr_r = {word};\n")
        out.write("endtask\n")
    return memories


def flop_table(design, chains):
    flops = []
    for chain in chains:
        for position, (name, parity) in enumerate(zip(chain["members"], chain["parities"])):
            cell = design.cells[design.instances[name][0]]
            flops.append({"name": name, "chain": chain["index"], "position": position, "parity": parity,
                          "domain": chain["clock"], "clock_pin": edge_pin(cell), "output_pin": cell.scan_out,
                          "data_pin": data_pin(cell)})
    return flops


def failing_endpoints(path):
    instances = set()
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) < 6 or "/" not in fields[5]:
                raise Fault(f"{path} line {number} is not kind, slack, clocks, startpoint, endpoint: '{line[:80]}'")
            instances.add(fields[5].rsplit("/", 1)[0])
    return instances


def read_result(path):
    facts = {"faults": [], "notes": []}
    if not os.path.isfile(path):
        facts["faults"].append(f"no run result {path}")
        return facts
    for line in open(path):
        word, _, rest = line.rstrip("\n").partition(" ")
        if word == "fault":
            facts["faults"].append(rest)
        elif word == "note":
            facts["notes"].append(rest)
        elif word in ("simulator", "summary", "seconds", "checks"):
            facts[word] = rest
        else:
            facts["faults"].append(f"unparsed run result line '{line.strip()[:80]}'")
    return facts


def read_checks(path):
    checks = []
    if not os.path.isfile(path):
        return checks, []
    faults = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        try:
            checks.append((float(fields[0]), fields[1], fields[2], int(fields[3])))
        except (IndexError, ValueError):
            faults.append(f"unparsed timing check line '{line.strip()[:80]}'")
    return checks, faults


def read_records(path, flop_count, chains, pattern_count):
    records = {}
    faults = []
    current = None
    lengths = {"clock": flop_count, "loaded": flop_count, "data": flop_count, "after": flop_count,
               "captured": flop_count, "rises": flop_count}
    shifts = max(chain["length"] for chain in chains)
    ports = {chain["index"] for chain in chains}
    if not os.path.isfile(path):
        return records, [f"no capture records {path}"]
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            if words[0] == "pattern":
                pattern = int(words[1])
                current = {"offsets": [int(value) for value in words[2:5]], "edge": int(words[5]),
                           "first_rise": int(words[6]), "last_rise": int(words[7]), "load": {}, "unload": {}}
                records[pattern] = current
            elif words[0] in lengths and len(words) == 2 and len(words[1]) == lengths[words[0]] \
                    and (DIGITS if words[0] == "rises" else LEVELS).fullmatch(words[1]):
                current[words[0]] = words[1]
            elif words[0] in ("load", "unload") and len(words) == 3 and int(words[1]) in ports \
                    and len(words[2]) == shifts and LEVELS.fullmatch(words[2]):
                current[words[0]][int(words[1])] = words[2]
            elif words[0] == "end" and len(words) == 2:
                current["complete"] = True
            else:
                raise ValueError
        except (ValueError, IndexError, TypeError):
            faults.append(f"unparsed capture record line {number} '{line.strip()[:80]}'")
    for pattern in range(pattern_count):
        record = records.get(pattern)
        if not record or not record.get("complete") or any(key not in record for key in lengths) \
                or len(record["load"]) != len(ports) or len(record["unload"]) != len(ports):
            faults.append(f"capture {pattern} has no complete record")
    return records, faults


def judge(record, chains, flops, failing, checks, ends):
    shifts = max(chain["length"] for chain in chains)
    counts = {"compared": 0, "took": 0, "kept": 0, "x": 0, "changed": 0, "moved": 0, "ends changed": 0,
              "ends moved": 0}
    mismatches = []
    faults = []
    load_faults = []
    unload_faults = []
    edge_ns = record["edge"] / 1000.0
    flagged = {}
    for at, instance, kind, short in checks:
        if edge_ns <= at < edge_ns + 30.0:
            flagged.setdefault(instance, []).append(f"{kind} short by {short} ps")
    index = 0
    for chain in chains:
        length = chain["length"]
        load = record["load"][chain["index"]]
        unload = record["unload"][chain["index"]]
        for position in range(length):
            flop = flops[index]
            name = flop["name"]
            parity = flop["parity"]
            out_parity = chain["inverted"] != parity

            loaded = record["loaded"][index]
            driven = load[shifts - position - 1]
            if driven in "01" and loaded != str(int(driven) ^ parity):
                load_faults.append(f"{name} holds {loaded} after the load, {int(driven) ^ parity} was shifted in")
            bit = unload[length - position - 1]
            observed = str(int(bit) ^ out_parity) if bit in "01" else bit
            if observed != record["captured"][index]:
                unload_faults.append(f"{name} unloads as {observed} but held {record['captured'][index]}")
            if record["clock"][index] != "0":
                faults.append(f"{name}: clock pin at {record['clock'][index]} before the capture edge")
            rises = int(record["rises"][index])
            data = record["data"][index]
            after = record["after"][index]
            index += 1

            # depth: a flop whose value changed, and one whose D moved at the edge and so could show a hold race
            end = ends is not None and name in ends
            if observed != loaded:
                counts["changed"] += 1
                counts["ends changed"] += end
            if rises == 1 and data in "01" and after in "01" and after != data:
                counts["moved"] += 1
                counts["ends moved"] += end

            if rises == 0:
                expected = loaded
                counts["kept"] += 1
            elif rises == 1:
                if data not in "01":
                    counts["x"] += 1
                    continue
                expected = data
                counts["took"] += 1
            else:
                faults.append(f"{name}: clock pin rose {rises} times in the capture pulse")
                continue
            counts["compared"] += 1
            if observed != expected:
                cause = "took the data launched by the capture edge" if rises and observed == after != data \
                    else "kept its load" if observed == loaded else "other"
                mismatches.append({"name": name, "domain": flop["domain"], "took": rises == 1,
                                   "expected": expected, "observed": observed, "cause": cause,
                                   "listed": name in failing if failing is not None else None,
                                   "checks": "; ".join(flagged.get(name, [])) or "-"})
    if load_faults:
        faults.append(f"{len(load_faults)} flops lost their load, first {load_faults[0]}")
    if unload_faults:
        faults.append(f"{len(unload_faults)} flops unloaded other than they held, first {unload_faults[0]}")
    if counts["compared"] == 0:
        faults.append("no flop compared")
    counts["checks"] = sum(len(value) for value in flagged.values())
    return counts, mismatches, faults


def start_run(options, corner, files, work):
    command = shlex.split(options.simulator) + [
        "--corner", corner, "--sdf", os.path.join(options.sdf_dir, f"{options.design}_{corner}.sdf"),
        "--netlist", os.path.abspath(options.netlist), "--files", files, "--top", "capture_tb",
        "--work", work, "--timeout", str(options.timeout)]
    log = open(os.path.join(work, "driver.log"), "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True), time.time()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--sdf-dir", required=True)
    parser.add_argument("--design", default="sirtaki_duc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that runs one corner with its delays")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--skew", type=float, default=0.3)
    parser.add_argument("--seed", type=int, default=2718)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--failing-paths", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--repeat", type=int, default=1, help="captures at each setting of the clock pins")
    parser.add_argument("--no-preload", action="store_true")
    parser.add_argument("--ends", action="append", default=[], metavar="CORNER=FILE",
                        help="endpoints whose changed flops are counted apart, as --failing-paths, judging nothing")
    parser.add_argument("--reuse", action="store_true", help="judge the records of an earlier run in the work folder")
    options = parser.parse_args()
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    plan = offsets(options.skew, max(1, options.repeat))
    total = len(plan) * len(options.corners)

    def give_up(reason):
        print(f"capture-sim: FAIL {reason}")
        print(f"capture-sim: 0 of {total} captures passed")
        sys.exit(1)

    if not options.simulator.strip():
        give_up("no simulator command")
    if options.seed == 0:
        give_up("the seed must not be 0")
    failing = {}
    for item in options.failing_paths:
        corner, _, path = item.partition("=")
        if corner not in options.corners or not path:
            give_up(f"--failing-paths '{item}' names no corner of this run")
        if not os.path.isfile(path):
            give_up(f"missing file {path}")
        try:
            failing[corner] = failing_endpoints(path)
        except Fault as fault:
            give_up(str(fault))
        print(f"capture-sim: {len(failing[corner])} failing endpoints at the {corner} corner from {path}")
    ends = {}
    for item in options.ends:
        corner, _, path = item.partition("=")
        if corner not in options.corners or not path:
            give_up(f"--ends '{item}' names no corner of this run")
        if not os.path.isfile(path):
            give_up(f"missing file {path}")
        try:
            ends[corner] = failing_endpoints(path)
        except Fault as fault:
            give_up(str(fault))
    sdfs = [os.path.join(options.sdf_dir, f"{options.design}_{corner}.sdf") for corner in options.corners]
    for path in [options.netlist] + options.liberty + options.models + sdfs:
        if not os.path.isfile(path):
            give_up(f"missing file {path}")

    # chains
    start = time.time()
    cells = liberty.load(options.liberty)
    design = Netlist(options.netlist, cells)
    chains, faults = trace(design)
    for chain in chains:
        if chain["falling"]:
            faults.append(f"chain {chain['index']} shifts on the falling edge")
    for fault in faults:
        print(f"capture-sim: FAIL {fault}")
    if faults or not chains:
        give_up("the chains could not be traced")
    try:
        flops = flop_table(design, chains)
    except Fault as fault:
        give_up(str(fault))
    print(f"capture-sim: {len(flops)} flops on {len(chains)} chains of {options.netlist} traced in "
          f"{time.time() - start:.0f} s")
    names = {flop["name"] for flop in flops}
    for corner, path in (item.partition("=")[::2] for item in options.ends):
        chained = ends[corner] & names
        print(f"capture-sim: {len(ends[corner])} endpoints counted apart at the {corner} corner from {path}, "
              f"{len(chained)} of them on the chains")
        ends[corner] = chained

    # bench
    write_plan(os.path.join(work, "capture_plan.sv"), flops, chains, plan, options.seed)
    memories = write_probes(os.path.join(work, "capture_probes.svh"), design, flops, not options.no_preload)
    print(f"capture-sim: seed {options.seed}, {len(plan)} captures a corner, skew {options.skew:g} ns, "
          f"{memories} memories {'left unknown' if options.no_preload else 'preloaded with drawn words'}")
    files = os.path.join(work, "capture.f")
    with open(files, "w") as out:
        out.write("\n".join([f"+incdir+{work}"] + [os.path.abspath(path) for path in options.models] +
                            [os.path.abspath(options.netlist), os.path.join(work, "capture_plan.sv"),
                             os.path.join(HERE, "capture_tb.sv")]) + "\n")

    # runs, both corners at once
    runs = {}
    for corner in options.corners if not options.reuse else []:
        folder = os.path.join(work, corner)
        os.makedirs(folder, exist_ok=True)
        for stale in ("result", "capture_results.txt", "checks.tsv", "run.log"):
            if os.path.exists(os.path.join(folder, stale)):
                os.remove(os.path.join(folder, stale))
        print(f"capture-sim: {corner} corner started")
        runs[corner] = start_run(options, corner, files, folder)
    elapsed = {corner: 0.0 for corner in options.corners}
    driver_faults = {corner: [] for corner in options.corners}
    if options.reuse:
        print("capture-sim: the records of an earlier run are judged again, nothing is simulated")
    for corner, (process, started) in runs.items():
        try:
            process.wait(timeout=max(60, options.timeout + 120 - (time.time() - started)))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            driver_faults[corner].append(f"the run ran past {options.timeout} s")
        elapsed[corner] = time.time() - started

    # records
    passed = 0
    rows = []
    shown = []
    all_mismatches = []
    for corner in options.corners:
        folder = os.path.join(work, corner)
        result = read_result(os.path.join(folder, "result"))
        run_faults = driver_faults[corner] + result["faults"]
        checks, check_faults = read_checks(os.path.join(folder, "checks.tsv"))
        run_faults += check_faults
        records, record_faults = read_records(os.path.join(folder, "capture_results.txt"), len(flops), chains,
                                              len(plan))
        run_faults += record_faults
        log = os.path.join(folder, "run.log")
        finished = ""
        if os.path.isfile(log):
            finished = next((line.strip() for line in open(log, errors="replace")
                             if line.startswith("capture tb: done")), "")
        if not finished:
            run_faults.append("the bench did not finish")
        print(f"capture-sim: {corner} run took {elapsed[corner]:.0f} s of wall time "
              f"({result.get('seconds', '-')} s in the simulator), {finished.replace('capture tb: ', '') or 'unfinished'}")
        print(f"capture-sim: {corner} on {result.get('simulator', 'no simulator')}, annotation "
              f"{result.get('summary', 'none')}")
        for note in result["notes"]:
            print(f"capture-sim: {note}")
        for fault in run_faults:
            print(f"capture-sim: FAIL {corner}: {fault}")
        if checks:
            edges = [record["edge"] / 1000.0 for record in records.values()]
            shifting = {instance for at, instance, _, _ in checks
                        if not any(edge <= at < edge + 30.0 for edge in edges)}
            listed = f", {len(shifting & failing[corner])} of them listed as failing" if corner in failing else ""
            print(f"capture-sim: {corner} timing check reports {len(checks)}, outside the capture cycles on "
                  f"{len(shifting)} flops{listed}: {', '.join(sorted(shifting)[:5])}")
        for pattern, (label, _) in enumerate(plan):
            record = records.get(pattern)
            if run_faults or record is None:
                rows.append([corner, label] + ["-"] * 12 + ["FAIL"])
                continue
            counts, mismatches, faults = judge(record, chains, flops, failing.get(corner), checks, ends.get(corner))
            listed = sum(1 for item in mismatches if item["listed"])
            elsewhere = len(mismatches) - listed
            good = not faults and elsewhere == 0
            passed += good
            rows.append([corner, label, counts["compared"], counts["took"], counts["kept"], counts["x"],
                         counts["changed"], counts["moved"],
                         f"{counts['ends changed']}/{counts['ends moved']}/{len(ends[corner])}" if corner in ends else "-",
                         len(mismatches), listed if corner in failing else "-", elsewhere,
                         f"{record['first_rise'] / 1000:.2f}-{record['last_rise'] / 1000:.2f}", counts["checks"],
                         "pass" if good else "FAIL"])
            for fault in faults:
                print(f"capture-sim: FAIL {corner}, {label}: {fault}")
            for item in mismatches:
                item.update(corner=corner, capture=label)
                all_mismatches.append(item)
            shown += mismatches[:SHOWN_MISMATCHES]

    # report
    heads = ["corner", "clock pins", "compared", "took D", "kept", "X on D", "changed", "D moved", "ends",
             "mismatches", "listed", "elsewhere", "rise ns", "checks", "result"]
    widths = [max(len(str(row[column])) for row in rows + [heads]) for column in range(len(heads))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [heads] + rows]
    report = os.path.join(work, "capture_report.txt")
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n\n")
        out.write("corner\tcapture\tflop\tdomain\ttook D\texpected\tunloaded\tcause\tlisted\ttiming checks\n")
        for item in all_mismatches:
            listed = "-" if item["listed"] is None else "yes" if item["listed"] else "no"
            out.write(f"{item['corner']}\t{item['capture']}\t{item['name']}\t{item['domain']}\t"
                      f"{'yes' if item['took'] else 'no'}\t{item['expected']}\t{item['observed']}\t{item['cause']}\t"
                      f"{listed}\t{item['checks']}\n")
    for line in lines:
        print(line)
    for item in shown:
        kind = "mismatch on a listed failing path" if item["listed"] else "FAIL mismatch"
        print(f"capture-sim: {kind} {item['corner']}, {item['capture']}: {item['name']} ({item['domain']}, "
              f"{'took D' if item['took'] else 'no edge'}) unloaded {item['observed']}, expected {item['expected']}, "
              f"{item['cause']}; timing checks: {item['checks']}")
    if all_mismatches:
        listed = sum(1 for item in all_mismatches if item["listed"])
        sorted_out = f", {listed} on listed failing paths, {len(all_mismatches) - listed} elsewhere" if failing else ""
        print(f"capture-sim: {len(all_mismatches)} mismatches on {len({item['name'] for item in all_mismatches})} "
              f"flops{sorted_out}, all in {report}")
    print("capture-sim: 'changed' counts flops that unloaded other than their load, 'D moved' flops whose clock "
          "rose and whose D changed after the edge, so that a hold race would show there, and 'ends' gives both "
          "for the endpoints counted apart, against how many of them are on the chains")
    print("capture-sim: 'rise ns' spans the clock pins' rises after the first clock port; 'checks' counts the "
          "simulator's timing check reports in the capture cycle")
    print(f"capture-sim: {passed} of {total} captures passed")
    sys.exit(0 if passed == total else 1)


if __name__ == "__main__":
    main()
