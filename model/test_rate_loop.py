import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import duc_model
import rate_loop as model


# arithmetic

def test_error_saturates_and_truncates():
    loop = model.RateLoop(step=0x10000, kp=0x100, ki=0x100, fill_target=100)
    loop.update(100 + 5, 0x7FFF)
    assert loop.error == 32767
    loop = model.RateLoop(step=0x10000, kp=0x100, ki=0x100, fill_target=4000)
    loop.update(0, 0x8000)
    assert loop.error == -32768
    loop = model.RateLoop(step=0x10000, kp=0x10, ki=0x10, fill_target=10)
    loop.update(9, 0)
    assert loop.proportional == -1 and loop.integrator == -1
    loop.update(25, 0)
    assert loop.proportional == 0 and loop.integrator == -1


def test_fill_wraps_at_twelve_bits():
    loop = model.RateLoop(step=0x10000, kp=0x100, fill_target=2)
    loop.update(-1, 0)
    assert loop.error == 4095 - 2


def test_correction_and_step_clamps():
    for limit in (model.LIMIT_1_1, model.LIMIT_1_2):
        loop = model.RateLoop(step=0x10000, kp=0x7FFF, fill_target=0, limit=limit)
        assert loop.update(300, 0) == limit and loop.correction == 256 and loop.clamped_high()
        loop = model.RateLoop(step=0x10000, kp=0x100, fill_target=0, limit=limit)
        assert loop.update(0x60, 0) == min(0x10060, limit)
        loop = model.RateLoop(step=0x00080, kp=0x7FFF, fill_target=300, limit=limit)
        assert loop.update(0, 0) == 0 and loop.clamped_low()
        loop = model.RateLoop(step=0x10081, limit=limit)
        assert loop.update(0, 0) == limit


def test_integrator_holds_toward_the_clamp():
    loop = model.RateLoop(step=0x10030, kp=0, ki=0x100, fill_target=0, limit=model.LIMIT_1_1)
    loop.update(0x20, 0)
    assert loop.integrator == 0x20 and loop.step_now() == model.LIMIT_1_1 and loop.clamped_high()
    loop.update(0x20, 0)
    assert loop.integrator == 0x20
    loop.update(0, 0)
    assert loop.integrator == 0x20
    loop.update(0, 0xFFFF)
    assert loop.integrator == 0x1F

    loop = model.RateLoop(step=0x10030, kp=0, ki=0x100, fill_target=0, limit=model.LIMIT_1_2)
    loop.update(0x20, 0)
    loop.update(0x20, 0)
    assert loop.integrator == 0x40 and loop.step_now() == 0x10070 and not loop.clamped_high()
    loop.update(0x20, 0)
    loop.update(0x20, 0)
    assert loop.integrator == 0x60 and loop.step_now() == model.LIMIT_1_2


# the update model against the register model, with pulses far enough apart
def test_update_matches_cycle_model():
    rng = random.Random(7)
    for limit in (model.LIMIT_1_1, model.LIMIT_1_2):
        for _ in range(40):
            step = rng.choice([0x10000, 0x10050, 0x1007F, 0xFF10, rng.randrange(0x20000)])
            kp, ki, target = rng.randrange(0x10000), rng.randrange(0x10000), rng.randrange(0x1000)
            loop = model.RateLoop(step, kp, ki, target, limit)
            cycles = model.RateLoopCycles(limit)
            for _ in range(12):
                fill = target + rng.randrange(-40, 41)
                time_error = rng.randrange(-50, 51) & 0xFFFF
                want = loop.update(fill, time_error)
                cycles.clock(step, kp, ki, target, fill & 0xFFF, 0, 1, time_error)
                for _ in range(9):
                    got = cycles.clock(step, kp, ki, target, 0, 0, 0, 0)
                assert got == want, (hex(limit), hex(step), kp, ki)


def test_step_now_after_seven_edges():
    cycles = model.RateLoopCycles(model.LIMIT_1_2)
    trace = [cycles.clock(0x10000, 0x100, 0, 0, 0x20, 0, 1, 0)]
    trace += [cycles.clock(0x10000, 0x100, 0, 0, 0, 0, 0, 0) for _ in range(8)]
    assert trace[:7] == [0x10000] * 7 and trace[7] == 0x10020


# plant

def test_start_position_matches_scheduler_formula():
    for late in (0, 1, 30_000, 66_666):
        setting = model.Setting(start_ps=late, descriptors=1, clock_ppm=0, fill_offset=0)
        assert model.run(setting).start[1] == duc_model.start_position(late)


def test_wide_steps_fit_the_scheduler():
    for step in (model.LIMIT_1_1, model.LIMIT_1_2, 0x1FFFF):
        assert step * 1007 < 1 << 27
        assert ((0xFFFF + step) >> 16) <= 2


def test_check_reads_three_samples_ahead_of_the_output():
    result = model.run(model.Setting(kp=0, ki=0, clock_ppm=0, fill_offset=0, descriptors=50, start_ps=0))
    assert result.passed()
    for check in result.checks:
        assert 108_000 < check["lag"] - check["pterr"] < 176_000


def test_steady_stream_at_step_one():
    result = model.run(model.Setting(kp=0, ki=0, clock_ppm=0, fill_offset=0, descriptors=400, start_ps=20_000))
    assert result.passed()
    low, high = result.peak("pterr")
    assert high - low < 70_000


def test_fixed_step_drifts_at_the_clock_offset():
    setting = model.Setting(kp=0, ki=0, clock_ppm=100, fill_offset=0, descriptors=1200, start_ps=0)
    result = model.run(setting)
    first, last = result.checks[0], result.checks[-1]
    rate = (last["pterr"] - first["pterr"]) / (last["time"] - first["time"])
    assert 95e-6 < rate < 105e-6


def test_underflow_when_commits_are_late():
    result = model.run(model.Setting(kp=0, ki=0, clock_ppm=0, lead_ps=-2_000_000, fill_target=0, descriptors=20))
    assert result.underflow is not None and result.underflow[1] == 1


# release 1.1 clamp against the 1.2 clamp, loop gains of the bench at 1,000 ppm slow

def test_release_1_1_clamp_loses_the_stream_at_1000_ppm():
    for limit, stops in ((model.LIMIT_1_1, True), (model.LIMIT_1_2, False)):
        setting = model.Setting(kp=0x4000, ki=0x100, limit=limit, clock_ppm=1000, fill_offset=0, descriptors=7000)
        result = model.run(setting)
        assert (result.stop is not None) == stops, hex(limit)
        if stops:
            assert result.stop[0] == "late" and 30e9 < result.stop[1] * float(model.CYCLE_PS) < 60e9


def test_bench_gains_stop_a_stream_twelve_under_target():
    setting = model.Setting(kp=0x100, ki=0x10, clock_ppm=1000, fill_offset=-12, descriptors=2000)
    result = model.run(setting)
    assert result.stop[0] == "late"
    assert result.peak("step")[1] < 0x10000
    assert 15 * 65536 <= result.checks[-1]["pterr"] < 16 * 65536
    assert 16 < result.peak("lag")[1] / float(model.SAMPLE_PS) < 18


def test_recommended_gains_hold_twelve_under_target_and_a_slew():
    for slew in (model.Slew(), model.Slew(0, 135, 10e9), model.Slew(20e9, 135, 10e9)):
        setting = model.Setting(kp=0x4000, ki=0x100, clock_ppm=1000, fill_offset=-12, descriptors=4000, slew=slew)
        result = model.run(setting)
        assert result.passed()
        assert result.peak("pterr")[1] < 950_000


def run_all():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return failed


if __name__ == "__main__":
    sys.exit(1 if run_all() else 0)
