import argparse
import math
import sys
from fractions import Fraction

LIMIT_1_1 = 0x10040
LIMIT_1_2 = 0x10080
CORRECTION_LIMIT = 256
STEP_ONE = 0x10000

FRAME_CYCLES = 8
CYCLE_PS = Fraction(10**6, 120)
SAMPLE_PS = Fraction(10**6, 15)
CHECK_LIMIT_PS = 1_000_000
START_LIMIT_PS = 66_667
PRELOAD_SAMPLES = 4

# cycles from the pop of a descriptor's first sample to the dsp_time that its pterr reads (back),
# to the fill capture (on) and to the first cycle of the new step_now (on)
PTERR_CYCLES = 2
FILL_CYCLES = 1
STEP_CYCLES = 9


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


# rate loop arithmetic, one update per measured descriptor

class RateLoop:
    def __init__(self, step=STEP_ONE, kp=0, ki=0, fill_target=1024, limit=LIMIT_1_2):
        self.step = step
        self.kp = signed(kp, 16)
        self.ki = signed(ki, 16)
        self.fill_target = fill_target
        self.limit = limit
        self.error = 0
        self.proportional = 0
        self.integrator = 0
        self.correction = 0
        self.correction_high = False
        self.correction_low = False

    def step_sum(self):
        return self.step + self.correction

    def clamped_high(self):
        return self.correction_high or self.step_sum() > self.limit

    def clamped_low(self):
        return self.correction_low or self.step_sum() < 0

    def step_now(self):
        total = self.step_sum()
        return 0 if total < 0 else min(total, self.limit)

    def update(self, fill, time_error):
        error = saturate((fill & 0xFFF) - self.fill_target + signed(time_error, 16), 16)
        hold = (error > 0 and self.clamped_high()) or (error < 0 and self.clamped_low())
        self.error = error
        self.proportional = signed((self.kp * error) >> 8, 24)
        if not hold:
            self.integrator = signed(self.integrator + signed((self.ki * error) >> 8, 24), 32)
        total = self.proportional + self.integrator
        self.correction_high = total > CORRECTION_LIMIT
        self.correction_low = total < -CORRECTION_LIMIT
        self.correction = max(-CORRECTION_LIMIT, min(CORRECTION_LIMIT, total))
        return self.step_now()


# the same registers cycle by cycle, for the comparison with the RTL

class RateLoopCycles:
    def __init__(self, limit=LIMIT_1_2):
        self.limit = limit
        self.valid = [0] * 6
        self.fill = 0
        self.time_offset = 0
        self.error_sum = 0
        self.error = 0
        self.gain_product = 0
        self.proportional = 0
        self.integrator = 0
        self.correction = 0
        self.correction_high = 0
        self.correction_low = 0
        self.step_now = STEP_ONE
        self.clamped_high = 0
        self.clamped_low = 0

    def clock(self, step, kp, ki, fill_target, commit_index, read_index, measured, time_error):
        valid_fill, valid_sum, valid_error, valid_kp, valid_ki, valid_terms = self.valid
        new = dict(valid=[measured & 1] + self.valid[:5])

        if measured:
            new["fill"] = (commit_index - read_index) & 0xFFF
            new["time_offset"] = signed(time_error, 16)
        if valid_fill:
            new["error_sum"] = signed(self.fill - fill_target + self.time_offset, 18)
        if valid_sum:
            new["error"] = saturate(self.error_sum, 16)

        gain = signed(ki if valid_kp else kp, 16)
        if valid_error or valid_kp:
            new["gain_product"] = signed((gain * self.error) >> 8, 24)

        hold = (self.error > 0 and self.clamped_high) or (self.error < 0 and self.clamped_low)
        if valid_kp:
            new["proportional"] = self.gain_product
        if valid_ki and not hold:
            new["integrator"] = signed(self.integrator + self.gain_product, 32)

        total = self.proportional + self.integrator
        if valid_terms:
            new["correction_high"] = int(total > CORRECTION_LIMIT)
            new["correction_low"] = int(total < -CORRECTION_LIMIT)
            new["correction"] = max(-CORRECTION_LIMIT, min(CORRECTION_LIMIT, total))

        step_sum = step + self.correction
        new["clamped_high"] = int(self.correction_high or step_sum > self.limit)
        new["clamped_low"] = int(self.correction_low or step_sum < 0)
        new["step_now"] = 0 if step_sum < 0 else min(step_sum, self.limit)

        self.__dict__.update(new)
        return self.step_now


# closed loop, descriptor by descriptor

class Slew:
    def __init__(self, start_ps=0, rate_ppm=0, length_ps=0):
        self.start = start_ps
        self.rate = rate_ppm * 1e-6
        self.length = length_ps

    def theta(self, t):
        return self.rate * min(max(t - self.start, 0), self.length)


class Setting:
    def __init__(self, **values):
        self.limit = LIMIT_1_2
        self.step = STEP_ONE
        self.kp = 0x100
        self.ki = 0x10
        self.fill_target = 395
        self.integrator = 0
        self.clock_ppm = 1000
        self.cycle_ps = CYCLE_PS
        self.sample_ps = SAMPLE_PS
        self.packet = 128
        self.commit_samples = None
        self.lead_ps = 20_000_000
        self.fill_offset = None
        self.start_ps = 30_000
        self.slew = Slew()
        self.descriptors = 2000
        self.fifo_latency_ps = 100_000
        self.check = True
        self.dsp_table = None
        self.commit_table = None
        self.__dict__.update(values)
        if self.commit_samples is None:
            self.commit_samples = self.packet
        if self.fill_offset is not None:
            self.fill_target = self.flat_fill() - self.fill_offset

    # fill seen at a check on time, with the samples committed lead_ps ahead of their time
    def flat_fill(self):
        chunk_ps = self.commit_samples * float(self.sample_ps)
        return self.commit_samples * (math.floor(self.lead_ps / chunk_ps) + 1) - 1


class Result:
    def __init__(self):
        self.checks = []
        self.stop = None
        self.underflow = None
        self.steps = []

    def column(self, name):
        return [check[name] for check in self.checks if check.get(name) is not None]

    def peak(self, name):
        values = self.column(name)
        return (min(values), max(values)) if values else (0, 0)

    def passed(self):
        return self.stop is None and self.underflow is None


# Cycle n counts clk_dsp cycles from the start compare (frame 0, phase 0), and its reference time is
# n * cycle ps. Descriptor times are taken on the scale of dsp_time + OFFSET, which equals the
# reference time while the DSP time tracks and leads it by the slew's theta otherwise. Packets commit
# on the reference, lead_ps ahead of their descriptor. dsp_table and commit_table replace both with
# recorded values: dsp_time + OFFSET less the first descriptor's time per cycle, and (cycle, samples
# committed) at each change of commit_index.
def run(setting):
    s = setting
    if not 0 <= s.start_ps < START_LIMIT_PS:
        raise ValueError("a start needs a remainder below one frame of 66,667 ps")
    cycle = float(s.cycle_ps) * (1 + s.clock_ppm * 1e-6)
    sample = float(s.sample_ps)
    packet = s.packet
    chunk_ps = s.commit_samples * sample
    result = Result()

    def presentation(n):
        if s.dsp_table is not None:
            return s.dsp_table[n]
        t = n * cycle
        return math.floor(t + s.slew.theta(t) + s.start_ps)

    def descriptor(index):
        return math.floor(index * packet * s.sample_ps)

    def committed(t):
        if s.commit_table is not None:
            low, high = 0, len(s.commit_table)
            while low < high:
                middle = (low + high) // 2
                if s.commit_table[middle][0] * cycle <= t:
                    low = middle + 1
                else:
                    high = middle
            return s.commit_table[low - 1][1] if low else 0
        chunks = math.floor((t + s.start_ps + s.lead_ps) / chunk_ps) + 1
        return max(0, chunks) * s.commit_samples

    loop = RateLoop(s.step, s.kp, s.ki, s.fill_target, s.limit)
    loop.integrator = s.integrator
    loop.correction = max(-CORRECTION_LIMIT, min(CORRECTION_LIMIT, s.integrator))
    loop.correction_high = s.integrator > CORRECTION_LIMIT
    loop.correction_low = s.integrator < -CORRECTION_LIMIT
    step = loop.step_now()
    result.steps.append((0, step))

    # start: the position scaled from the remainder, then four samples preloaded
    remainder = presentation(0) & 0x1FFFF
    scale = (step * 1007) & ((1 << 27) - 1)
    position = min(0xFFFF, (remainder * scale) >> 26)
    result.start = (remainder, position)
    popped = PRELOAD_SAMPLES
    frame = 0
    changes = []

    for index in range(1, s.descriptors + 1):
        first = index * packet

        # frames up to the one that pops the descriptor's first sample, the step changing on the way
        while True:
            needed = (first - popped + 1) * 0x10000 - position
            count = -(-needed // step) if step else None
            if changes and (count is None or frame + count >= changes[0][0]):
                advance = changes[0][0] - 1 - frame
                total = position + advance * step
                popped += total >> 16
                position = total & 0xFFFF
                frame += advance
                step = changes.pop(0)[1]
                continue
            break
        if count is None:
            result.stop = ("stalled", frame * FRAME_CYCLES, index)
            break
        total = position + (count - 1) * step
        before = popped + (total >> 16)
        advanced = (total & 0xFFFF) + step
        shifts = advanced >> 16
        popped = before + shifts
        position = advanced & 0xFFFF
        frame += count
        pop = frame * FRAME_CYCLES + (4 if shifts == 2 and first == before else 5)

        if committed(pop * cycle - s.fifo_latency_ps) <= first:
            result.underflow = (pop, index)
            break

        pterr = presentation(pop - PTERR_CYCLES) - descriptor(index)
        pterr = max(-(1 << 31), min((1 << 31) - 1, pterr))
        output = (popped - PRELOAD_SAMPLES) * sample + position * sample / 0x10000
        lag = presentation(frame * FRAME_CYCLES) - output
        check = dict(cycle=pop, time=pop * cycle, index=index, pterr=pterr, lag=lag, step_before=step,
                     popped=popped)
        result.checks.append(check)
        if s.check and abs(pterr) > CHECK_LIMIT_PS:
            result.stop = ("late" if pterr > 0 else "early", pop, index)
            break

        fill = (committed((pop + FILL_CYCLES) * cycle) - (first + 1)) & 0xFFF
        new_step = loop.update(fill, (pterr >> 16) & 0xFFFF)
        check.update(fill=fill, error=loop.error, step=new_step, integrator=loop.integrator,
                     proportional=loop.proportional)
        result.steps.append((pop + STEP_CYCLES, new_step))
        changes.append((frame + 2, new_step))
    return result


# worst case over clock offsets, fill offsets, starts and slews

CLOCK_OFFSETS = [0, 250, 500, 750, 900, 975, 1000]
START_PHASES = [0, 40_000]
FLAT_OFFSETS = [-16, -12, -8, -4, 0, 4, 8, 12, 16]
SMOOTH_OFFSETS = [-24, -12, 0, 12, 24]
BOUNDARY_LEADS = [-200_000, 0, 200_000, 500_000]
BOUNDARY_TARGETS = [16, 64, 112]
SLEW_PPM = 135
SLEWS = {"none": None, "start": (0, 10), "settled": (30, 10), "long": (30, 30)}


def cases(quick=False, packet=128):
    packet_ps = packet * SAMPLE_PS
    offsets = [0, 500, 1000] if quick else CLOCK_OFFSETS
    for clock_ppm in offsets:
        for start_ps in START_PHASES:
            common = dict(clock_ppm=clock_ppm, start_ps=start_ps, packet=packet)

            # packets committed 2.5 packets ahead, so a check is half a packet from a commit either way
            for fill_offset in FLAT_OFFSETS:
                for slew in SLEWS:
                    yield ("flat", slew, dict(common, lead_ps=float(2.5 * packet_ps), fill_offset=fill_offset))

            # a check close to a commit, so the fill seen moves by a packet
            for lead in BOUNDARY_LEADS:
                for above in BOUNDARY_TARGETS:
                    yield ("boundary", "none", dict(common, lead_ps=float(2 * packet_ps) + lead,
                                                    fill_target=2 * packet - 1 + above * packet // 128))

            # single samples committed, so the fill follows the lag
            for fill_offset in SMOOTH_OFFSETS:
                yield ("smooth", "none", dict(common, lead_ps=20e6, commit_samples=1, fill_offset=fill_offset))


def run_case(kp, ki, limit, case):
    regime, slew, values = case
    length_ms = 40
    setting = Setting(kp=kp, ki=ki, limit=limit, **values)
    if SLEWS[slew]:
        start_ms, slew_ms = SLEWS[slew]
        setting.slew = Slew(start_ms * 1e9, SLEW_PPM, slew_ms * 1e9)
        length_ms = start_ms + slew_ms + 10
    setting.descriptors = int(length_ms * 1e9 / (setting.packet * float(SAMPLE_PS)))
    result = run(setting)
    pterr = result.peak("pterr")
    lag = result.peak("lag")
    fill = result.peak("fill")
    return dict(regime=regime, slew=slew, clock_ppm=values["clock_ppm"], start_ps=values["start_ps"],
                fill_offset=values.get("fill_offset"), fill_target=setting.fill_target, lead_ps=setting.lead_ps,
                stop=result.stop[0] if result.stop else None, underflow=result.underflow is not None,
                pterr_low=pterr[0], pterr_high=pterr[1], lag_high=lag[1], fill_low=fill[0],
                step_high=result.peak("step")[1], checks=len(result.checks))


def worst(rows):
    passed = [row for row in rows if not row["stop"] and not row["underflow"]]
    return dict(cases=len(rows), late=sum(1 for row in rows if row["stop"] == "late"),
                early=sum(1 for row in rows if row["stop"] == "early"),
                underflow=sum(1 for row in rows if row["underflow"]),
                pterr_high=max(row["pterr_high"] for row in rows), pterr_low=min(row["pterr_low"] for row in rows),
                lag_high=max(row["lag_high"] for row in rows), fill_low=min(row["fill_low"] for row in rows),
                step_high=max(row["step_high"] for row in rows), passed=len(passed))


def in_range(row):
    return not (row["regime"] == "flat" and abs(row["fill_offset"]) > 12)


def sweep(pairs, limit, quick, jobs, packet=128):
    work = [(kp, ki, limit, case) for kp, ki in pairs for case in cases(quick, packet)]
    if jobs > 1:
        import multiprocessing
        with multiprocessing.Pool(jobs) as pool:
            rows = pool.starmap(run_case, work, chunksize=8)
    else:
        rows = [run_case(*item) for item in work]
    for (kp, ki, _, _), row in zip(work, rows):
        row.update(kp=kp, ki=ki)
    return rows


def print_groups(rows):
    groups = {}
    for row in rows:
        key = (row["regime"], row["slew"], "edge" if not in_range(row) else "range", row["clock_ppm"])
        groups.setdefault(key, []).append(row)
    print("%-9s %-8s %-6s %5s %6s %5s %5s %5s %10s %10s %9s %6s %8s"
          % ("fill", "slew", "offset", "ppm", "cases", "late", "early", "under", "pterr min", "pterr max",
             "lag max", "fill", "step max"))
    for key in sorted(groups):
        figures = worst(groups[key])
        print("%-9s %-8s %-6s %5d %6d %5d %5d %5d %10.3f %10.3f %9.3f %6d  0x%05x"
              % (key + (figures["cases"], figures["late"], figures["early"], figures["underflow"],
                        figures["pterr_low"] / 1e6, figures["pterr_high"] / 1e6, figures["lag_high"] / 1e6,
                        figures["fill_low"], figures["step_high"])))


def main():
    parser = argparse.ArgumentParser(description="per-descriptor model of a carrier's rate loop")
    parser.add_argument("command", choices=["run", "derive", "gains", "limits"])
    parser.add_argument("--kp", type=lambda text: int(text, 0), default=0x4000)
    parser.add_argument("--ki", type=lambda text: int(text, 0), default=0x100)
    parser.add_argument("--limit", type=lambda text: int(text, 0), default=LIMIT_1_2)
    parser.add_argument("--clock-ppm", type=float, default=1000)
    parser.add_argument("--fill-offset", type=int, default=-12)
    parser.add_argument("--packet", type=int, default=128)
    parser.add_argument("--lead-packets", type=float, default=2.5)
    parser.add_argument("--commit-samples", type=int)
    parser.add_argument("--slew", type=float, nargs=3, metavar=("START_MS", "PPM", "LENGTH_MS"))
    parser.add_argument("--start-ps", type=int, default=30_000)
    parser.add_argument("--ms", type=float, default=40)
    parser.add_argument("--no-check", action="store_true", help="let the stream run past the descriptor check")
    parser.add_argument("--values", default="0x2000,0x3000,0x4000,0x6000,0x7fff/0x10,0x100,0x400,0x1000",
                        help="KP list / KI list for gains, or a limit list for limits")
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    if options.command == "run":
        setting = Setting(kp=options.kp, ki=options.ki, limit=options.limit, clock_ppm=options.clock_ppm,
                          packet=options.packet, commit_samples=options.commit_samples,
                          lead_ps=options.lead_packets * options.packet * float(SAMPLE_PS),
                          fill_offset=options.fill_offset, start_ps=options.start_ps, check=not options.no_check)
        if options.slew:
            setting.slew = Slew(options.slew[0] * 1e9, options.slew[1], options.slew[2] * 1e9)
        setting.descriptors = int(options.ms * 1e9 / (options.packet * float(SAMPLE_PS)))
        result = run(setting)
        pterr, lag, step = result.peak("pterr"), result.peak("lag"), result.peak("step")
        print("KP 0x%04x KI 0x%04x limit 0x%05x, clk_dsp %g ppm slow, fill target %d (offset %d), %d checks"
              % (options.kp, options.ki, options.limit, options.clock_ppm, setting.fill_target, options.fill_offset,
                 len(result.checks)))
        print("pterr %.3f to %.3f us (%.2f samples), lag up to %.3f us (%.2f samples), step 0x%05x to 0x%05x"
              % (pterr[0] / 1e6, pterr[1] / 1e6, pterr[1] / float(SAMPLE_PS), lag[1] / 1e6, lag[1] / float(SAMPLE_PS),
                 step[0], step[1]))
        if result.stop:
            kind, cycle, index = result.stop
            print("stopped %s at descriptor %d, %.3f ms" % (kind, index, cycle * float(setting.cycle_ps) / 1e9))
        if result.underflow:
            print("underflow at descriptor %d" % result.underflow[1])
        return 0 if result.passed() else 1

    if options.command == "derive":
        rows = sweep([(options.kp, options.ki)], options.limit, options.quick, options.jobs, options.packet)
        print("KP 0x%04x KI 0x%04x limit 0x%05x, packets of %d samples"
              % (options.kp, options.ki, options.limit, options.packet))
        print_groups(rows)
        figures = worst([row for row in rows if in_range(row)])
        print("in range: %d cases, %d late, %d early, %d underflow; pterr %.3f to %.3f us, lag up to %.3f us, "
              "step up to 0x%05x" % (figures["cases"], figures["late"], figures["early"], figures["underflow"],
                                      figures["pterr_low"] / 1e6, figures["pterr_high"] / 1e6,
                                      figures["lag_high"] / 1e6, figures["step_high"]))
        return 0 if figures["passed"] == figures["cases"] else 1

    if options.command == "gains":
        kps, kis = [[int(value, 0) for value in part.split(",")] for part in options.values.split("/")]
        rows = sweep([(kp, ki) for kp in kps for ki in kis], options.limit, options.quick, options.jobs, options.packet)
        print("limit 0x%05x, packets of %d samples: failing cases in range, and the highest pterr in us"
              % (options.limit, options.packet))
        print("KP \\ KI " + "".join("%15s" % ("0x%04x" % ki) for ki in kis))
        for kp in kps:
            cells = []
            for ki in kis:
                figures = worst([row for row in rows if row["kp"] == kp and row["ki"] == ki and in_range(row)])
                cells.append("%5d %8.3f" % (figures["cases"] - figures["passed"], figures["pterr_high"] / 1e6))
            print("0x%04x  " % kp + "".join("%15s" % cell for cell in cells))
        return 0

    limits = [int(value, 0) for value in options.values.split(",")]
    for limit in limits:
        rows = sweep([(options.kp, options.ki)], limit, options.quick, options.jobs, options.packet)
        figures = worst([row for row in rows if in_range(row)])
        print("limit 0x%05x: %d of %d cases pass, %d late, %d underflow; pterr up to %.3f us, step up to 0x%05x"
              % (limit, figures["passed"], figures["cases"], figures["late"], figures["underflow"],
                 figures["pterr_high"] / 1e6, figures["step_high"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
