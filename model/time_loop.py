import argparse

import numpy as np

FRACTION_BITS = 20
TIME_INCREMENT = 0x2_08D5_5555
PERIOD_PS = 100_000 / 12
TICK_PS = 100_000
RX_LATENCY_PS = 20_833
TRACK_LIMIT = 33_333
FREQ_LIMIT = 1 << 24
PPM = 1e6 / (PERIOD_PS * (1 << FRACTION_BITS))

OFFSETS = [0, 1, -1, 5, -5, 20, -20, 100, -100, 500, -500, 1000, -1000]
WINDOWS = [0.0, 50.0]
PLAYOUT_US = 136

# proportional step as (bits dropped, rounding bias), the step being e/16 in 2^-20 ps
ROUNDING = {"exact": (0, 0), "floor": (4, 0), "nearest": (4, 8)}
OLD = {"shift": 6, "rounding": "floor"}


# clk_dsp edge that first samples each toggle of the tick
def capture_cycles(offset, phase, window, ticks, rng):
    period = PERIOD_PS * (1 + offset * 1e-6)
    start = phase * period
    toggle = np.arange(1, ticks + 1) * float(TICK_PS)
    edge = np.ceil((toggle - start) / period)
    late = start + edge * period - toggle
    draw = rng.random(ticks)

    # an edge within the window of the toggle samples the new value with a probability
    # rising linearly across the window
    if window > 0:
        early = (late > period - window) & (draw < 0.5 + (late - period) / (2 * window))
        missed = (late < window) & (draw >= 0.5 + late / (2 * window))
        edge += missed.astype(float) - early.astype(float)
    return edge.astype(np.int64).tolist()


def run(offset, phase, window, seed, ticks, learn, shift=0, rounding="exact", trace=None):
    cut, bias = ROUNDING[rounding]
    ideal = PERIOD_PS * (1 + offset * 1e-6) * (1 << FRACTION_BITS) - TIME_INCREMENT
    outside = 10 / PPM
    cycles = capture_cycles(offset, phase, window, ticks, np.random.default_rng(seed))

    freq = step = acc = 0
    rate = TIME_INCREMENT
    valid = armed = False
    previous = cycles[0] - 12
    count = total = squares = worst = worst_error = settled = 0

    for tick, cycle in enumerate(cycles, 1):
        # acc stands for the accumulator in the capture cycle. the correction decided on the
        # last tick reaches it nine cycles after that capture, the phase step in the ninth
        # only, and the four increments in the step target cancel the four up to the load.
        acc += 9 * rate + step + (cycle - previous - 9) * (TIME_INCREMENT + freq)
        previous = cycle
        rate = TIME_INCREMENT + freq
        step = 0

        reference = (tick * TICK_PS + RX_LATENCY_PS) << FRACTION_BITS
        error = (reference - acc) >> FRACTION_BITS
        if armed:
            acc = reference
            armed = False
            valid = True
            continue
        if not valid or error > TRACK_LIMIT or error < -TRACK_LIMIT:
            armed = True
            valid = False
        else:
            step = ((error + bias) >> cut) << (FRACTION_BITS - 4 + cut)
            freq += error << shift
            if freq > FREQ_LIMIT:
                freq = FREQ_LIMIT
            elif freq < -FREQ_LIMIT:
                freq = -FREQ_LIMIT
            if trace is not None:
                trace.append((tick, error, freq))

        drift = freq - ideal
        if drift > outside or drift < -outside:
            settled = tick
        if tick > learn:
            count += 1
            total += drift
            squares += drift * drift
            worst = max(worst, abs(drift))
            worst_error = max(worst_error, abs(error))

    return {"count": count, "total": total * PPM, "squares": squares * PPM * PPM,
            "worst": worst * PPM, "worst_error": worst_error,
            "pull_in": settled * TICK_PS * 1e-9 if settled <= learn else None}


def sweep(shift, rounding, phases, ticks, learn, seed):
    rng = np.random.default_rng(seed)
    rows = []
    for offset in OFFSETS:
        results = []
        for _ in range(phases):
            phase = rng.random()
            for window in WINDOWS:
                noise_seed = int(rng.integers(1 << 30))
                results.append(run(offset, phase, window, noise_seed, ticks, learn, shift, rounding))
        count = sum(result["count"] for result in results)
        pulls = [result["pull_in"] for result in results]
        rows.append({
            "offset": offset,
            "mean": sum(result["total"] for result in results) / count,
            "rms": (sum(result["squares"] for result in results) / count) ** 0.5,
            "worst": max(result["worst"] for result in results),
            "worst_error": max(result["worst_error"] for result in results),
            "pull_in": None if None in pulls else max(pulls),
        })
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shift", type=int, default=0, help="integral gain, e << shift in 2^-20 ps a cycle")
    parser.add_argument("--rounding", choices=sorted(ROUNDING), default="exact")
    parser.add_argument("--old", action="store_true", help="gain and rounding before the change")
    parser.add_argument("--phases", type=int, default=4)
    parser.add_argument("--ticks", type=int, default=400_000)
    parser.add_argument("--learn", type=int, default=60_000, help="ticks left out of the statistics")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.old:
        args.shift, args.rounding = OLD["shift"], OLD["rounding"]
    if args.shift < 0:
        parser.error("--shift must be 0 or more")

    rows = sweep(args.shift, args.rounding, args.phases, args.ticks, args.learn, args.seed)
    learn_ms = args.learn * TICK_PS * 1e-9
    print("integral e << %d, phase step %s, %d phases x %d windows, %.1f ms, statistics after %.1f ms"
          % (args.shift, args.rounding, args.phases, len(WINDOWS), args.ticks * TICK_PS * 1e-9, learn_ms))
    print("%10s %9s %9s %9s %13s %11s" % ("offset ppm", "mean ppm", "rms ppm", "worst ppm", "worst |e| ps",
                                        "pull-in ms"))
    for row in rows:
        if abs(row["offset"]) != 1000:
            pull_in = "-"
        elif row["pull_in"] is None:
            pull_in = ">%.1f" % learn_ms
        else:
            pull_in = "%.2f" % row["pull_in"]
        print("%+10d %9.1f %9.1f %9.1f %13d %11s" % (row["offset"], row["mean"], row["rms"], row["worst"],
                                                 row["worst_error"], pull_in))

    worst = max(row["worst"] for row in rows)
    pulls = [row["pull_in"] for row in rows if abs(row["offset"]) == 1000]
    pull_in = ">%.1f" % learn_ms if None in pulls else "%.1f" % max(pulls)
    print("worst %.1f ppm, pull-in %s ms, holdover %.2f s on %d us"
          % (worst, pull_in, PLAYOUT_US / worst, PLAYOUT_US))


if __name__ == "__main__":
    main()
