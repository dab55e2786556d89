import math
import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import duc_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
SCENARIOS = ["workload", "latency", "parser", "registers", "rate_loop", "reset_fab", "reset_dsp",
             "reset_ref", "stop_carrier", "stop_dsp", "stop_ref", "centre"]


# resampler and cic

def test_flat_impulse_through_cic():
    samples = [(512, -512)] + [(0, 0)] * 40
    frames = model.resampler_frames(samples, model.flat_table())
    assert frames[:3] == [(512, -512), (0, 0), (0, 0)]
    cic = model.cic_interpolate(frames)
    assert [i for i, _ in cic[:8]] == [1, 4, 10, 20, 35, 56, 84, 120]
    assert [q for _, q in cic[:8]] == [-1, -4, -10, -20, -35, -56, -84, -120]
    assert cic[14][0] == 344
    assert sum(i for i, _ in cic) == 4096


def test_cic_unity_dc_gain():
    cic = model.cic_interpolate([(1000, -3000)] * 10)
    assert cic[40:] == [(1000, -3000)] * 40


# four boxcars of eight, the impulse response of the order four, rate eight CIC before its 2^9 scaling
def cic_impulse_response():
    response = [1]
    for _ in range(4):
        response = [sum(response[n - k] for k in range(8) if 0 <= n - k < len(response))
                    for n in range(len(response) + 7)]
    return response


# the output is rounded half up, so -0.5 goes to 0 and 0.5 to 1
def test_cic_output_rounding():
    response = cic_impulse_response()
    assert len(response) == 29 and sum(response) == 4096
    for i, q in ((256, -256), (300, -700), (-1, 1)):
        cic = model.cic_interpolate([(i, q)] + [(0, 0)] * 4)
        expected = [(math.floor(Fraction(i * tap, 512) + Fraction(1, 2)),
                     math.floor(Fraction(q * tap, 512) + Fraction(1, 2))) for tap in response]
        assert cic == expected + [(0, 0)] * 11, (i, q)


def test_flat_table_passes_samples():
    samples = [(n * 100, -n) for n in range(20)]
    frames = model.resampler_frames(samples, model.flat_table(), position=0x7FFF)
    assert frames == samples[:17]


def test_fixed_table_ignores_position():
    samples = [(n * 1000 - 9000, 7000 - n * 777) for n in range(20)]
    table = model.fixed_table(0.25)
    first = model.resampler_frames(samples, table)
    assert first == model.resampler_frames(samples, table, position=0xBEEF)
    assert first != samples[:17]


def test_underflow_ends_frames():
    assert len(model.resampler_frames([(1, 1)] * 10, model.flat_table())) == 7
    assert len(model.resampler_frames([(1, 1)] * 10, model.flat_table(), step=0x8000)) == 14
    assert model.resampler_frames([(1, 1)] * 3, model.flat_table()) == []


def test_windowed_sinc_table():
    table = model.windowed_sinc_table()
    coef = [[model.signed(table[8 * phase + k] >> 16, 16) for k in range(8)] for phase in range(64)]
    diff = [[model.signed(table[8 * phase + k], 16) for k in range(8)] for phase in range(64)]
    assert coef[0] == [0, 0, 0, 0, 16384, 0, 0, 0]
    assert [c + d for c, d in zip(coef[63], diff[63])] == [0, 0, 0, 0, 0, 16384, 0, 0]
    for phase in range(64):
        assert abs(sum(coef[phase]) - 16384) <= 4
    assert coef[32][4] == coef[32][5]


def test_resampler_interpolates_half_way():
    table = model.windowed_sinc_table()
    history = [(0, 0)] * 4 + [(8000, -8000), (8000, -8000), (0, 0), (0, 0)]
    i, q = model.resampler_output(history, 0x8000, table)
    assert i == -q
    assert 9000 < i < 10000
    flat = [(5000, 7)] * 8
    assert model.resampler_output(flat, 0x8000, table) == (5000, 7)
    i, q = model.resampler_output(flat, 0x4321, table)
    assert abs(i - 5000) <= 3 and q == 7


# nco and mixer

def test_nco_quadrants():
    table = model.sine_table()
    assert model.nco_sin_cos(0, table) == (0, 32767)
    assert model.nco_sin_cos(1 << 30, table) == (32767, 0)
    assert model.nco_sin_cos(2 << 30, table) == (0, -32767)
    assert model.nco_sin_cos(3 << 30, table) == (-32767, 0)
    assert model.nco_sin_cos(1 << 29, table) == (23170, 23170)
    assert model.nco_sin_cos((1 << 30) - 1, table) == (32767, 1)


def test_mixer_and_summer():
    assert model.mixer(16384, 0, 0, 32767) == 16384
    assert model.mixer(0, 16384, 32767, 0) == -16383
    assert model.mixer(-32768, 32767, -32767, -32767) == 32767
    assert model.summer([1000, -1000], [0x4000, 0x2000]) == 500
    assert model.summer([30000, 30000], [0x4000, 0x4000]) == 32767
    assert model.summer([30000, 30000], [0x4000, 0x4000], masks=[0, 1]) == 30000


# difi packets

def test_time_carry():
    assert model.time_add_ps(101, 999_999_999_999, 1) == (102, 0)
    assert model.time_add_ps(0xFFFF_FFFF, 999_999_999_000, 2000) == (0, 1000)


def test_packet_layout():
    words = model.build_packet(0x1234, 3, 101, 0xE8_0000_0005, [(1, -1)] * 256, 0x77)
    assert words[0] == 0x1863_0107
    assert words[2] == 0x6A621E
    assert words[5:7] == [0xE8, 5]
    assert words[7] == 0x0001_FFFF
    beats = model.packet_beats(words)
    assert len(beats) == 132
    assert beats[0].data == (0x1234 << 32) | 0x1863_0107
    assert beats[-1].keep == 0x0F and beats[-1].last
    assert beats[0].line() == "000ff000012341863_0107".replace("_", "")


def make_parser(open_flags=(True, True)):
    ports = [model.CarrierPort(0x100, is_open=open_flags[0]), model.CarrierPort(0x101, is_open=open_flags[1])]
    return model.DifiParser(ports, class_code=0x55)


def test_parser_priority():
    snapshot = (101, 0)
    late = (100, 0)
    parser = make_parser((True, False))
    packet = model.build_packet(0x101, 0, late[0], late[1], [(0, 0)] * 8, 0x66)
    assert parser.receive(model.packet_beats(packet), snapshot).cause == "stopped"
    packet = model.build_packet(0x100, 0, 101, 5_000_000, [(0, 0)] * 8, 0x55)
    assert parser.receive(model.packet_beats(packet), snapshot).cause is None
    packet = model.build_packet(0x100, 7, late[0], late[1], [(0, 0)] * 8, 0x55)
    assert parser.receive(model.packet_beats(packet), snapshot).cause == "sequence"
    packet = model.build_packet(0x100, 8, late[0], late[1], [(0, 0)] * 8, 0x55)
    assert parser.receive(model.packet_beats(packet[:-1]), snapshot).cause == "size"
    packet = model.build_packet(0x100, 9, late[0], late[1], [(0, 0)] * 8, 0x55)
    assert parser.receive(model.packet_beats(packet), snapshot).cause == "late"
    packet = model.build_packet(0x100, 10, 101, 5_000_000, [(0, 0)] * 8, 0x55, tsf=1)
    assert parser.receive(model.packet_beats(packet), snapshot).cause == "header"
    assert parser.carriers[0].counts["accepted"] == 1
    assert parser.dropped_header == 1


def test_queue_fills_after_ten_gaps():
    parser = make_parser()
    causes = []
    for burst in range(12):
        packet = model.build_packet(0x100, burst, 101, (burst + 1) * 10_000_000, [(0, 0)] * 8, 0x55)
        causes.append(parser.receive(model.packet_beats(packet), (101, 0)).cause)
    assert causes == [None] * 10 + ["queue", "queue"]


def receive_all(parser, packets, snapshot=(101, 0)):
    causes = []
    for stream_id, count, picoseconds, fields in packets:
        class_code = fields.pop("class_code", 0x55)
        words = model.build_packet(stream_id, count, 101, picoseconds, [(0, 0)] * 8, class_code, **fields)
        causes.append(parser.receive(model.packet_beats(words), snapshot).cause)
    return causes


def test_checked_packet_sets_expected_count():
    causes = receive_all(make_parser((True, False)), [
        (0x100, 0, 9_000_000, {}),
        (0x100, 1, 0, {}),
        (0x100, 2, 9_600_000, {}),
        (0x100, 9, 9_700_000, {"class_code": 0x56}),
        (0x100, 3, 9_800_000, {}),
        (0x100, 4, 9_900_000, {"size_field": 14}),
        (0x100, 4, 9_900_000, {}),
        (0x100, 5, 10_000_000, {}),
        (0x101, 0, 10_000_000, {}),
    ])
    assert causes == [None, "late", None, "class", None, "size", "sequence", None, "stopped"]


def test_first_checked_packet_takes_any_count():
    parser = make_parser((True, False))
    causes = receive_all(parser, [
        (0x100, 7, 9_000_000, {"size_field": 14}),
        (0x100, 8, 9_000_000, {}),
        (0x100, 3, 9_600_000, {}),
        (0x101, 5, 9_600_000, {}),
    ])
    assert causes == ["size", None, "sequence", "stopped"]
    assert parser.carriers[1].expected_count is None


def test_contiguous_packet_descriptor_rule():
    parser = make_parser()
    results = []
    for index in range(12):
        packet = model.build_packet(0x100, index, 101, 1_000_000_000 + index * 8 * 66_667, [(0, 0)] * 8, 0x55)
        results.append(parser.receive(model.packet_beats(packet), (101, 0)))
    assert all(result.cause is None for result in results)
    assert [result.descriptor for result in results] == [True] * 9 + [False] * 3
    assert results[0].gap and not any(result.gap for result in results[1:])


# start position

def test_start_position_scales_with_step():
    for late in range(0, 66_667, 97):
        assert model.start_position(late) == (late * 1007) >> 10
        assert model.start_position(late, 0x8000) == (late * 1007) >> 11
    assert model.start_position(66_666, 0x10040) == 65535
    assert model.start_position(40_000, 0x18000) == (40_000 * 0x18000 * 1007) >> 26


def test_step_in_use_clamps():
    assert model.step_in_use(0x10060) == 0x10040
    assert model.step_in_use(0x10060, 0x10080) == 0x10060
    assert model.step_in_use(0x10081, 0x10080) == 0x10080
    assert model.step_in_use(-3, 0x10080) == 0


def test_linear_table_follows_position():
    table = model.linear_table()
    history = [(0, 0)] * 4 + [(1000, -2000), (3000, 2000)] + [(0, 0)] * 2
    for position in range(0, 65536, 1000):
        i, q = model.resampler_output(history, position, table)
        assert abs(i - (1000 + 2000 * position / 65536)) <= 1, position
        assert abs(q - (-2000 + 4000 * position / 65536)) <= 1, position


def centre_impulse():
    samples = [(0, 0)] * 32
    samples[12] = (16384, 0)
    return samples


def test_centre_within_one_cycle():
    table = model.windowed_sinc_table()
    for step, period in ((0x10000, 66_667), (0x8000, 133_333)):
        errors = [model.centre_error_cycles(centre_impulse(), 12, table, step, period, late)
                  for late in range(0, 66_667, 1_111)]
        assert max(abs(error) for error in errors) < 0.5, hex(step)
    unscaled = model.centre_error_cycles(centre_impulse(), 12, table, 0x8000, 133_333, 60_000, scaled=False)
    assert unscaled < -7.0


# time base loop

def test_time_loop_keeps_learnt_rate():
    import time_loop
    worst = {}
    for name, settings in (("current", {}), ("old", time_loop.OLD)):
        result = time_loop.run(100, 0.37, 50.0, 1, 40_000, 30_000, **settings)
        worst[name] = result["worst"]
    assert worst["current"] < 20, worst
    assert worst["old"] > 100, worst


# generated cases

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    assert lines[0].startswith("// generated by model/gen_cases.py")
    return [int(line, 16) for line in lines[1:] if line.strip()]


def test_generated_cases_match_format():
    for name in SCENARIOS:
        folder = os.path.join(CASES, name)
        meta = read_hex(os.path.join(folder, "meta.hex"))
        assert len(meta) == 64, name
        beats = read_hex(os.path.join(folder, "beats.hex"))
        assert beats[-1] == 0 and len(beats) == meta[0] + 1, name
        assert all(beat >> 81 == 0 for beat in beats), name
        assert len(read_hex(os.path.join(folder, "coef.hex"))) == 512, name
        assert len(read_hex(os.path.join(folder, "sine.hex"))) == 512, name
        for carrier in range(2):
            mix = read_hex(os.path.join(folder, "mix%d.hex" % carrier))
            assert len(mix) == meta[1 + carrier], name
            assert all(value < 0x10000 for value in mix), name


def test_generated_beats_reproduce_counters():
    for name in SCENARIOS:
        folder = os.path.join(CASES, name)
        meta = read_hex(os.path.join(folder, "meta.hex"))
        if meta[40] == 0xFFFF_FFFF:
            continue
        lines = read_hex(os.path.join(folder, "beats.hex"))[:meta[0]]
        beats = [model.Beat(line & (2**64 - 1), (line >> 64) & 0xFF, bool(line >> 80 & 1), (line >> 72) & 0xFF)
                 for line in lines]
        ports = [model.CarrierPort(meta[9 + c], meta[11 + c], bool(meta[25] >> c & 1)) for c in range(2)]
        parser = model.DifiParser(ports, meta[19], meta[20])
        for packet in model.split_packets(beats):
            parser.receive(packet, None)
        accepted = [port.counts["accepted"] for port in ports]
        assert accepted == [meta[40], meta[48]] or name == "parser", name
        assert parser.dropped_header == meta[57] and parser.dropped_stream == meta[56], name


def meta_words(name):
    return read_hex(os.path.join(CASES, name, "meta.hex"))


def test_generated_counters_match_generator():
    import gen_cases
    for scenario in gen_cases.scenarios():
        scenario.evaluate()
        meta = meta_words(scenario.name)
        for index, value in scenario.counters().items():
            assert meta[index] == value, (scenario.name, index, meta[index], value)


# every start of the step clamp case, each remainder, against the generator, and away from release 1.1 within
# two frames
def test_step_clamp_case():
    import gen_cases
    folder = os.path.join(CASES, "step_clamp")
    meta = read_hex(os.path.join(folder, "meta.hex"))
    mix = read_hex(os.path.join(folder, "mix.hex"))
    assert len(meta) == 64 and meta[5] == 0x10080
    assert read_hex(os.path.join(folder, "coef.hex")) == model.linear_table()
    for start in range(meta[0]):
        for cycles in range(meta[1]):
            expected = [value & 0xFFFF for value in gen_cases.clamp_output(start, cycles)]
            base = (start * meta[1] + cycles) * meta[3]
            assert meta[32 + 8 * start + cycles] == len(expected), (start, cycles)
            assert mix[base:base + len(expected)] == expected, (start, cycles)
        release_1_1 = gen_cases.clamp_output(start, 0, model.STEP_LIMIT)
        assert 0 <= gen_cases.first_difference(gen_cases.clamp_output(start, 0), release_1_1) < 16, start


def test_parser_case_counts_every_cause():
    meta = meta_words("parser")
    assert meta[40] > 0 and meta[56] > 0 and meta[57] > 0
    assert all(meta[41 + cause] > 0 for cause in range(6)), meta[41:48]
    assert meta[55] > 0


def test_event_words():
    events = {}
    for name in ("reset_fab", "reset_dsp", "reset_ref", "stop_carrier", "stop_dsp", "stop_ref"):
        meta = meta_words(name)
        starts = [meta[58] & 0xFFFF, meta[58] >> 16]
        lengths = [meta[59] & 0xFFFF, meta[59] >> 16]
        events[name] = [(start, length) for start, length in zip(starts, lengths) if start]
        assert all(length > 0 for _, length in events[name]), name
    assert events["stop_dsp"] == [(20_000, 600), (38_000, 2_000)]
    assert meta_words("reset_fab")[35] & 32 and not meta_words("reset_dsp")[35] & 32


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
