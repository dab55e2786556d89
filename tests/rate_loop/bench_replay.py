import argparse
import bisect
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rate_loop as model

LIMITS = {"1.2": model.LIMIT_1_2}
PACKET = 128
SAMPLE_PS = 66_667
PERIOD_PS = 8_333
FIFO_SAMPLES = 15
FILL_REGISTER = [0x0110, 0x0150]
RATE_STATUS = [0x041C, 0x051C]
SUMMARY = re.compile(r"carrier (\d) after \d+ us: fill (\d+) to (\d+), mean ([\d.]+) \(target (\d+)\); step_now mean "
                     r"1 \+ (-?[\d.]+)/65536, (\d+) readings above 1.0, (\d+) below, highest 0x([0-9a-f]+)")

# Tolerances of the bench's printed figures against the same figures of the replayed model's readings.
# The fabric-side fill also leaves out the samples in the FIFO, which the model takes as 15: while a packet
# is written the buffer cannot prefetch and the FIFO runs down to about 7, so the lowest and highest
# fill are printed but not compared.
TOLERANCES = dict(step_mean=0.3, step_high=0, above=2, below=2, fill_mean=2.0)


class Fault(Exception):
    pass


def case_folder(work, dsp_ppm, gains):
    folder = os.path.join(work, "cases")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "tests", "cases", "rate_loop"), os.path.join(folder, "rate_loop"))
    path = os.path.join(folder, "rate_loop", "meta.hex")
    lines = open(path).read().split("\n")

    # line 1 is a comment, so meta word k is line k + 2
    lines[34 + 1] = "%08x" % (-dsp_ppm & 0xFFFFFFFF)
    if gains:
        lines[28 + 1] = "%08x" % gains[0]
        lines[29 + 1] = "%08x" % gains[1]
    open(path, "w").write("\n".join(lines))
    return folder


# the RTL of design.json, which holds the release 1.2 rate loop (releases 1.1 and 1.0 are built from their commits)
def rtl_files(release, work):
    files = json.load(open(os.path.join(ROOT, "design.json")))["files"]
    return [os.path.join(ROOT, name) for name in files]


def simulate(options, work):
    probe_path = os.path.join(work, "probe.log")
    log_path = os.path.join(work, "bench.log")
    list_path = os.path.join(work, "bench.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(rtl_files(options.release, work)) + "\n")
    plusargs = ["+test=rate_loop", "+dsp_ppm=%d" % options.dsp_ppm, "+period_ns=8.333", "+probe=" + probe_path]
    if options.dsp_ppm != 100 or options.gains:
        plusargs += ["+cases=" + case_folder(work, options.dsp_ppm, options.gains), "+keep_going"]
    command = shlex.split(options.simulator) + [
        "--timescale", "1ns/1ps", "-I" + os.path.join(ROOT, "tb"), "-f", os.path.join(ROOT, "tb", "sirtaki_duc_tb.f"),
        "-f", list_path, os.path.join(HERE, "rate_probe.sv"), "--top", "sirtaki_duc_tb", "--top", "rate_probe"] + plusargs
    if os.path.exists(probe_path):
        os.remove(probe_path)
    try:
        with open(log_path, "w") as log:
            process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=options.timeout)
    except FileNotFoundError as error:
        raise Fault("the simulator did not start: %s" % error)
    except subprocess.TimeoutExpired:
        raise Fault("the simulator ran past %d s (%s)" % (options.timeout, log_path))
    text = open(log_path).read()
    verdict = "BENCH PASS" if "BENCH PASS" in text else "BENCH FAIL" if "BENCH FAIL" in text else None
    if verdict is None:
        raise Fault("the bench ended with neither BENCH PASS nor BENCH FAIL, exit %d (%s)" % (process.returncode, log_path))
    summaries = {}
    for match in SUMMARY.finditer(text):
        carrier = int(match.group(1))
        summaries[carrier] = dict(fill_low=int(match.group(2)), fill_high=int(match.group(3)),
                                  fill_mean=float(match.group(4)), step_mean=float(match.group(6)),
                                  above=int(match.group(7)), below=int(match.group(8)),
                                  step_high=int(match.group(9), 16))
    if sorted(summaries) != [0, 1]:
        raise Fault("the bench printed no settled figures for both carriers (%s)" % log_path)
    if not os.path.exists(probe_path):
        raise Fault("no probe record (%s)" % log_path)
    return verdict, summaries, probe_path


def parse_probe(path):
    dsp = {}
    events = {0: [], 1: []}
    reads = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "D":
            dsp[int(fields[1])] = int(fields[2]) * 10**12 + int(fields[3])
        elif fields[0] == "R":
            reads.append((int(fields[1]), int(fields[2]), int(fields[3])))
        elif fields[0] in "SPMEITCUL" and len(fields[0]) == 1:
            events[int(fields[1])].append((fields[0], int(fields[2]), [int(value) for value in fields[3:]]))
        else:
            raise Fault("unparsed probe line %r" % line)
    return dsp, events, reads


def of_kind(events, kind):
    return [(cycle, values) for name, cycle, values in events if name == kind]


# the recorded DSP time and commits, on the model's scale: cycle 0 is the start compare
def recorded(dsp, events):
    starts = of_kind(events, "S")
    if len(starts) != 1:
        raise Fault("%d starts recorded, the replay needs exactly one" % len(starts))
    compare = starts[0][0] - 1
    remainder = starts[0][1][0]
    table = [dsp[compare + n] - dsp[compare] + remainder for n in range(max(dsp) - compare + 1)]

    checks = of_kind(events, "P")
    base = (checks[0][1][1] - PACKET) % 4096
    commits = []
    total = None
    previous = None
    for cycle, (value,) in of_kind(events, "C"):
        if total is None:
            total = (value - base) % 4096
            total = total - 4096 if total >= 2048 else total
        else:
            total += (value - previous) % 4096
        previous = value
        commits.append((cycle - compare, total))
    return compare, starts[0][1], table, commits


def setting(options, **values):
    return model.Setting(limit=options.model_limit or LIMITS[options.release], kp=options.gains[0] if options.gains else 0x100,
                         ki=options.gains[1] if options.gains else 0x10, fill_target=352, clock_ppm=options.dsp_ppm,
                         cycle_ps=PERIOD_PS, sample_ps=SAMPLE_PS, packet=PACKET, **values)


# every descriptor: check cycle, time_error, fill, error sum, integrator, and the cycle and value of each new step
def replay(options, carrier, dsp, events):
    compare, start, table, commits = recorded(dsp, events)
    checks = of_kind(events, "P")
    result = model.run(setting(options, descriptors=len(checks), dsp_table=table, commit_table=commits))
    if result.start != tuple(start[:2]):
        raise Fault("carrier %d start: RTL remainder and position %s, model %s" % (carrier, start[:2], result.start))

    rtl = list(zip([cycle - compare for cycle, _ in checks], [values[0] for _, values in of_kind(events, "M")],
                   [values[0] for _, values in of_kind(events, "E")], [values[1] for _, values in of_kind(events, "E")],
                   [values[0] for _, values in of_kind(events, "I")]))
    mine = [(check["cycle"], check["pterr"] >> 16, check["fill"],
             check["fill"] - 352 + (check["pterr"] >> 16), check["integrator"]) for check in result.checks]
    misses = [number for number, (a, b) in enumerate(zip(rtl, mine)) if a != b]
    if len(rtl) != len(mine):
        misses.append(min(len(rtl), len(mine)))
    for number in misses[:5]:
        print("  carrier %d descriptor %d: RTL (cycle, time_error, fill, error sum, integrator) %s, model %s"
              % (carrier, number + 1, rtl[number] if number < len(rtl) else None,
                 mine[number] if number < len(mine) else None))

    rtl_steps = [(cycle - compare, values[0]) for cycle, values in of_kind(events, "T") if cycle > compare]
    changes = []
    for cycle, step in result.steps[1:]:
        if not changes or changes[-1][1] != step:
            changes.append((cycle, step))
    changes = [change for change in changes if change[0] <= max(cycle for cycle, _ in rtl_steps)] if rtl_steps else changes
    step_misses = sum(1 for a, b in zip(rtl_steps, changes) if a != b) + abs(len(rtl_steps) - len(changes))
    print("carrier %d: %d descriptors checked, %d differ; %d changes of step_now, %d differ; step_now reaches 0x%05x"
          % (carrier, len(rtl), len(misses), len(rtl_steps), step_misses,
             max([step for _, step in rtl_steps] or [0])))
    return result, compare, table, commits, not misses and not step_misses


# the bench's readings predicted from the replayed model: the step in force, and the fabric-side fill
# as the samples committed less those popped and those in the FIFO
def readings(result, compare, commits, reads, carrier):
    step_cycles = [cycle for cycle, _ in result.steps]
    pops = [(check["cycle"], check["popped"]) for check in result.checks]
    last_cycle, last_popped = pops[-1]
    pops.append((last_cycle + 80_000, last_popped + 10_000 * result.steps[-1][1] / 0x10000))
    commit_cycles = [cycle for cycle, _ in commits]
    rtl = {"step": [], "fill": []}
    mine = {"step": [], "fill": []}
    for cycle, address, data in reads:
        n = cycle - compare
        if n <= pops[0][0] or n >= pops[-1][0]:
            continue
        if address == RATE_STATUS[carrier]:
            rtl["step"].append(data & 0x1FFFF)
            candidates = {result.steps[bisect.bisect_right(step_cycles, n - lag) - 1][1] for lag in range(0, 48)}
            mine["step"].append(data & 0x1FFFF if data & 0x1FFFF in candidates
                                else result.steps[bisect.bisect_right(step_cycles, n) - 1][1])
        elif address == FILL_REGISTER[carrier]:
            rtl["fill"].append(data & 0x1FFF)
            index = bisect.bisect_right([pop for pop, _ in pops], n) - 1
            (first, popped_first), (last, popped_last) = pops[index], pops[index + 1]
            popped = popped_first + (popped_last - popped_first) * (n - first) / (last - first)
            committed = commits[bisect.bisect_right(commit_cycles, n) - 1][1]
            mine["fill"].append(committed - popped - FIFO_SAMPLES)
    return rtl, mine


def figures(values):
    steps = [step - 0x10000 for step in values["step"]]
    fills = values["fill"]
    return dict(fill_low=min(fills), fill_high=max(fills), fill_mean=sum(fills) / len(fills),
                step_mean=sum(steps) / len(steps), above=sum(1 for step in steps if step > 0),
                below=sum(1 for step in steps if step < 0), step_high=max(steps) + 0x10000)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "rate_loop_bench"))
    parser.add_argument("--release", choices=sorted(LIMITS), default="1.2")
    parser.add_argument("--dsp-ppm", type=int, default=100)
    parser.add_argument("--gains", type=lambda text: [int(value, 0) for value in text.split(",")])
    parser.add_argument("--model-limit", type=lambda text: int(text, 0))
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    options.work = os.path.abspath(options.work)
    os.makedirs(options.work, exist_ok=True)

    passed = True
    try:
        verdict, summaries, probe_path = simulate(options, options.work)
        print("bench: %s (release %s RTL, +dsp_ppm=%d)" % (verdict, options.release, options.dsp_ppm))
        if options.dsp_ppm == 100 and not options.gains and verdict != "BENCH PASS":
            raise Fault("the bench's own rate_loop run failed")
        dsp, events, reads = parse_probe(probe_path)
        # the run's first stream; the step clamp cases that follow restart both carriers
        restarts = []
        for carrier in (0, 1):
            starts = [cycle for name, cycle, _ in events[carrier] if name == "S"]
            if not starts:
                raise Fault("carrier %d never started" % carrier)
            restarts += starts[1:2]
        if restarts:
            end = min(restarts)
            reads = [read for read in reads if read[0] < end]
            for carrier in (0, 1):
                events[carrier] = [event for event in events[carrier] if event[1] < end]
                # closing the carrier after its last descriptor puts step_now back to 1.0, which the model doesn't
                last_check = max(cycle for name, cycle, _ in events[carrier] if name == "P")
                closed = [cycle for name, cycle, values in events[carrier]
                          if name == "T" and cycle > last_check and values[0] == 0x10000]
                if closed:
                    events[carrier] = [event for event in events[carrier] if event[1] < closed[0]]
        for carrier in (0, 1):
            result, compare, table, commits, same = replay(options, carrier, dsp, events[carrier])
            passed &= same
            rtl, mine = readings(result, compare, commits, reads, carrier)
            printed = summaries[carrier]
            predicted = figures(mine)
            print("  carrier %d: %d step and %d fill readings replayed" % (carrier, len(mine["step"]), len(mine["fill"])))
            for name, limit in TOLERANCES.items():
                ok = abs(predicted[name] - printed[name]) <= limit
                passed &= ok
                print("  carrier %d %-9s bench %10.2f  model %10.2f  tolerance %5.1f  %s"
                      % (carrier, name, printed[name], predicted[name], limit, "ok" if ok else "MISS"))
            for name in ("fill_low", "fill_high"):
                print("  carrier %d %-9s bench %10.2f  model %10.2f  not compared"
                      % (carrier, name, printed[name], predicted[name]))
    except Fault as fault:
        print("rate loop bench replay: FAIL %s" % fault)
        return 1
    print("rate loop bench replay: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
