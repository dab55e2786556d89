import argparse
import os
import random
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rate_loop as model

RELEASES = {"1.2": model.LIMIT_1_2}
STEPS = [0x10000, 0xFFF5, 0x10003, 0x1003F, 0x10040, 0x10041, 0x10060, 0x1007F, 0x10080, 0x10081, 0x100A0,
         0x100FF, 0x10140, 0xFF00, 0xFEFF, 0x00080, 0x00000, 0x1FFFF]
GAINS = [0x0000, 0x0010, 0x0100, 0x0400, 0x1000, 0x4000, 0x7FFF, 0x8000, 0xFFF0, 0xFF00]


class Fault(Exception):
    pass


# rate_loop.sv of rtl/, which is release 1.2's (releases 1.1 and 1.0 are built from their commits)
def sources(release, work):
    return [os.path.join(ROOT, "rtl", "duc_pkg.sv"), os.path.join(ROOT, "rtl", "clock_gate.sv"),
            os.path.join(ROOT, "tb", "models", "sg13g2_slgcp_1.v"), os.path.join(ROOT, "rtl", "rate_loop.sv")]


def pick_step(rng):
    if rng.random() < 0.5:
        return rng.choice(STEPS)
    if rng.random() < 0.6:
        return rng.randrange(0x10020, 0x100A0)
    return rng.randrange(0x20000)


def pick_gain(rng):
    return rng.choice(GAINS) if rng.random() < 0.6 else rng.randrange(0x10000)


def pick_time_error(rng):
    roll = rng.random()
    if roll < 0.6:
        return rng.randrange(-40, 41) & 0xFFFF
    if roll < 0.8:
        return rng.randrange(-2000, 2001) & 0xFFFF
    return rng.randrange(0x10000)


# Segments of two kinds follow one another, each after a reset. A descriptor segment holds its settings
# and spaces the measured pulses at least ten cycles apart, so every update can be checked against
# RateLoop.update. A random segment changes every input in every cycle, pulses back to back included,
# and is checked against the cycle model only.
def stimulus(rng, segments):
    lines = []
    checked = set()
    for number in range(segments):
        lines.append([1, 0, 0, 0, 0, 0, 0, 0, 0])
        if number % 4 == 3:
            for _ in range(rng.randrange(50, 200)):
                lines.append([0, rng.randrange(0x20000), pick_gain(rng), pick_gain(rng), rng.randrange(0x1000),
                              rng.randrange(0x1000), rng.randrange(0x1000), int(rng.random() < 0.3),
                              rng.randrange(0x10000)])
            continue
        step, kp, ki = pick_step(rng), pick_gain(rng), pick_gain(rng)
        target = rng.randrange(0x1000)
        for _ in range(rng.randrange(5, 60)):
            for _ in range(rng.randrange(10, 40)):
                lines.append([0, step, kp, ki, target, rng.randrange(0x1000), rng.randrange(0x1000), 0,
                              rng.randrange(0x10000)])
            read = rng.randrange(0x1000)
            fill = target + rng.randrange(-30, 31) if rng.random() < 0.8 else rng.randrange(0x1000)
            checked.add(len(lines))
            lines.append([0, step, kp, ki, target, (read + fill) & 0xFFF, read, 1, pick_time_error(rng)])
        for _ in range(12):
            lines.append([0, step, kp, ki, target, rng.randrange(0x1000), rng.randrange(0x1000), 0, 0])
    return lines, checked


def expected(lines, checked, limit):
    cycles = []
    updates = []
    loop = None
    state = model.RateLoopCycles(limit)
    for number, line in enumerate(lines):
        reset, step, kp, ki, target, commit, read, measured, time_error = line
        if reset:
            state = model.RateLoopCycles(limit)
            cycles.append((state.step_now, 0, 0, 0))
            loop = model.RateLoop(step=0, limit=limit)
            continue
        state.clock(step, kp, ki, target, commit, read, measured, time_error)
        cycles.append((state.step_now, state.clamped_high, state.integrator & 0xFFFFFFFF, state.correction & 0x3FF))
        if number in checked:
            if loop.step != step or (loop.kp, loop.ki, loop.fill_target) != (model.signed(kp, 16),
                                                                            model.signed(ki, 16), target):
                loop = model.RateLoop(step, kp, ki, target, limit)
            updates.append((number + 7, loop.update(commit - read, time_error), loop.clamped_high()))
    return cycles, updates


def simulate(simulator, files, lines, work, name, timeout):
    stimulus_path = os.path.join(work, name + ".stim")
    trace_path = os.path.join(work, name + ".trace")
    list_path = os.path.join(work, name + ".f")
    log_path = os.path.join(work, name + ".log")
    with open(stimulus_path, "w") as handle:
        for line in lines:
            handle.write("%x %05x %04x %04x %03x %03x %03x %x %04x\n" % tuple(line))
    with open(list_path, "w") as handle:
        handle.write("\n".join(files + [os.path.join(HERE, "rate_loop_tb.sv")]) + "\n")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    command = shlex.split(simulator) + ["--top", "rate_loop_tb", "-f", list_path,
                                        "+stimulus=" + stimulus_path, "+trace=" + trace_path]
    try:
        with open(log_path, "w") as log:
            process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work, timeout=timeout)
    except FileNotFoundError as error:
        raise Fault("the simulator did not start: %s" % error)
    except subprocess.TimeoutExpired:
        raise Fault("the simulator ran past %d s (%s)" % (timeout, log_path))
    if process.returncode != 0:
        raise Fault("the simulator exited with %d (%s)" % (process.returncode, log_path))
    if not os.path.exists(trace_path):
        raise Fault("no trace from the simulator (%s)" % log_path)
    trace = []
    for text in open(trace_path):
        fields = text.split()
        if len(fields) != 4:
            raise Fault("unparsed trace line %r" % text)
        trace.append((int(fields[0], 16), int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
    if len(trace) != len(lines):
        raise Fault("%d trace lines for %d stimulus lines (%s)" % (len(trace), len(lines), log_path))
    return trace


def compare(release, limit, trace, cycles, updates):
    misses = [number for number, (rtl, want) in enumerate(zip(trace, cycles)) if rtl != want]
    for number in misses[:5]:
        print("  cycle %d: RTL step_now %05x clamped_high %d integrator %08x correction %03x, model %05x %d %08x %03x"
              % ((number,) + trace[number] + cycles[number]))
    update_misses = [(number, step) for number, step, _ in updates if trace[number][0] != step]
    for number, step in update_misses[:5]:
        print("  update at cycle %d: RTL step_now %05x, RateLoop.update %05x" % (number, trace[number][0], step))

    between = sum(1 for _, step, _ in updates if model.LIMIT_1_1 < step <= model.LIMIT_1_2)
    at_limit = sum(1 for _, step, high in updates if step == limit and high)
    print("release %s, STEP_LIMIT 0x%05x in the model: %d cycles, %d of them differ; %d updates, %d differ; "
          "%d updates between 0x%05x and 0x%05x, %d clamped at the limit"
          % (release, limit, len(cycles), len(misses), len(updates), len(update_misses), between, model.LIMIT_1_1,
             model.LIMIT_1_2, at_limit))
    if not updates or not at_limit:
        raise Fault("the stimulus reached no update at the clamp")
    return not misses and not update_misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that takes --top TOP -f FILE_LIST")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "rate_loop_unit"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--segments", type=int, default=400)
    parser.add_argument("--releases", default="1.2")
    parser.add_argument("--model-limit", type=lambda text: int(text, 0),
                        help="STEP_LIMIT given to the model in place of the release's own")
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()

    options.work = os.path.abspath(options.work)
    os.makedirs(options.work, exist_ok=True)
    lines, checked = stimulus(random.Random(options.seed), options.segments)
    passed = True
    try:
        for release in options.releases.split(","):
            limit = options.model_limit if options.model_limit is not None else RELEASES[release]
            trace = simulate(options.simulator, sources(release, options.work), lines, options.work,
                             "release_" + release.replace(".", "_"), options.timeout)
            cycles, updates = expected(lines, checked, limit)
            passed &= compare(release, limit, trace, cycles, updates)
    except Fault as fault:
        print("rate loop unit check: FAIL %s" % fault)
        return 1
    print("rate loop unit check: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
