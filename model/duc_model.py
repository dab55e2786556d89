import math

PS_PER_SECOND = 10**12
DIFI_OUI = 0x6A621E
TAPS = 8
PHASES = 64
FRAME_CYCLES = 8
FRAME_PS = 66_667
FIFO_SAMPLES = 16

BUFFER_SAMPLES = 2048
QUEUE_ENTRIES = 8
DOWNSTREAM_DESCRIPTORS = 2

CAUSE_SEQUENCE = 0
CAUSE_SIZE = 1
CAUSE_LATE = 2
CAUSE_QUEUE = 3
CAUSE_OVERFLOW = 4
CAUSE_CLASS = 5
CAUSE_STOPPED = 6
CAUSE_NAMES = ["sequence", "size", "late", "queue", "overflow", "class", "stopped"]


# fixed point helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap(value, bits):
    return signed(value, bits)


def sat16(value):
    return max(-32768, min(32767, value))


def pack_sample(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_sample(word):
    return signed(word >> 16, 16), signed(word, 16)


# time values

def time_value(seconds, picoseconds):
    return (seconds << 40) | picoseconds


def time_add_ps(seconds, picoseconds, delta):
    picoseconds += delta
    while picoseconds >= PS_PER_SECOND:
        picoseconds -= PS_PER_SECOND
        seconds += 1
    while picoseconds < 0:
        picoseconds += PS_PER_SECOND
        seconds -= 1
    return seconds & 0xFFFFFFFF, picoseconds


def time_difference_ps(a, b):
    return (a[0] - b[0]) * PS_PER_SECOND + (a[1] - b[1])


# difi packet building

def header_word(count, size, packet_type=0x1, class_present=1, tsi=0x1, tsf=0x2, indicators=0):
    return ((packet_type & 0xF) << 28) | ((class_present & 1) << 27) | ((indicators & 7) << 24) \
        | ((tsi & 3) << 22) | ((tsf & 3) << 20) | ((count & 0xF) << 16) | (size & 0xFFFF)


def build_packet(stream_id, count, seconds, picoseconds, samples, class_code,
                 oui=DIFI_OUI, packet_type=0x1, class_present=1, tsi=0x1, tsf=0x2,
                 size_field=None, fraction=None):
    size = 7 + len(samples) if size_field is None else size_field
    if fraction is None:
        fraction = picoseconds
    words = [
        header_word(count, size, packet_type, class_present, tsi, tsf),
        stream_id & 0xFFFFFFFF,
        oui & 0xFFFFFF,
        class_code & 0xFFFFFFFF,
        seconds & 0xFFFFFFFF,
        (fraction >> 32) & 0xFFFFFFFF,
        fraction & 0xFFFFFFFF,
    ]
    words += [pack_sample(i, q) for i, q in samples]
    return words


class Beat:
    __slots__ = ("data", "keep", "last", "gap")

    def __init__(self, data, keep, last, gap=0):
        self.data = data
        self.keep = keep
        self.last = last
        self.gap = gap

    def line(self):
        value = (int(self.last) << 80) | ((self.gap & 0xFF) << 72) | ((self.keep & 0xFF) << 64) | self.data
        return "%021x" % value


def packet_beats(words, gap_before=0, gap_each=0, keep_override=None):
    beats = []
    count = (len(words) + 1) // 2
    for k in range(count):
        low = words[2 * k]
        high = words[2 * k + 1] if 2 * k + 1 < len(words) else 0
        last = k == count - 1
        keep = 0xFF if 2 * k + 1 < len(words) else 0x0F
        if keep_override and k in keep_override:
            keep = keep_override[k]
        gap = gap_before if k == 0 else gap_each
        beats.append(Beat((high << 32) | low, keep, last, gap))
    return beats


def split_packets(beats):
    packet = []
    for beat in beats:
        packet.append(beat)
        if beat.last:
            yield packet
            packet = []
    if packet:
        yield packet


def beat_words(packet):
    words = []
    keep_legal = True
    for beat in packet:
        low = beat.data & 0xFFFFFFFF
        high = beat.data >> 32
        if beat.last and beat.keep == 0x0F:
            words.append(low)
            continue
        if beat.keep != 0xFF:
            keep_legal = False
        words += [low, high]
    return words, keep_legal


# difi parser

class CarrierPort:
    def __init__(self, stream_id, sample_period=FRAME_PS, is_open=True):
        self.stream_id = stream_id
        self.sample_period = sample_period
        self.is_open = is_open
        self.open()

    def open(self):
        self.expected_count = None
        self.accepted_any = False
        self.dropped_since_accept = False
        self.last_time = None
        self.last_samples = 0
        self.fill = 0
        self.queue = 0
        self.downstream = 0
        self.samples = []
        self.descriptors = []
        self.counts = {"accepted": 0}
        for name in CAUSE_NAMES:
            self.counts[name] = 0


class PacketResult:
    def __init__(self, carrier, cause, descriptor=False, samples=None, time=None, gap=False):
        self.carrier = carrier
        self.cause = cause
        self.descriptor = descriptor
        self.gap = gap
        self.samples = samples or []
        self.time = time

    def __repr__(self):
        return "PacketResult(carrier=%s, cause=%s, descriptor=%s, n=%d)" % (
            self.carrier, self.cause, self.descriptor, len(self.samples))


# nothing is played out here, so fill and queue only grow. prefetch counts samples that
# the sample fifo may already hold, and the first two descriptors leave the queue for the
# handoff and the scheduler.
class DifiParser:

    def __init__(self, carriers, class_code=0, late_guard=1_000_000, prefetch=0):
        self.carriers = carriers
        self.class_code = class_code
        self.late_guard = late_guard
        self.prefetch = prefetch
        self.dropped_stream = 0
        self.dropped_header = 0

    def receive(self, packet, snapshot=None):
        words, keep_legal = beat_words(packet)
        words_padded = words + [0] * max(0, 7 - len(words))
        header = words_padded[0]
        size = header & 0xFFFF
        count = (header >> 16) & 0xF

        if (header >> 28) != 0x1 or not (header >> 27) & 1 \
                or ((header >> 22) & 3) != 0x1 or ((header >> 20) & 3) != 0x2:
            self.dropped_header += 1
            return PacketResult(None, "header")

        carrier = None
        for index, port in enumerate(self.carriers):
            if port.stream_id == words_padded[1]:
                carrier = index
                break
        if carrier is None:
            self.dropped_stream += 1
            return PacketResult(None, "stream")
        port = self.carriers[carrier]

        seconds = words_padded[4]
        fraction = (words_padded[5] << 32) | words_padded[6]
        picoseconds = fraction & ((1 << 40) - 1)
        samples = [unpack_sample(word) for word in words[7:]]
        n = size - 7

        if not port.is_open:
            cause = "stopped"
        elif (words_padded[2] & 0xFFFFFF) != DIFI_OUI or words_padded[3] != self.class_code:
            cause = "class"
        else:
            cause = self.later_cause(port, count, keep_legal, len(words), size, seconds, fraction, snapshot)

        gap = False
        if cause is None:
            gap = not port.accepted_any or port.dropped_since_accept
            if not gap:
                expected = time_add_ps(port.last_time[0], port.last_time[1], port.last_samples * port.sample_period)
                gap = abs(time_difference_ps((seconds, picoseconds), expected)) > port.sample_period // 2
            if gap and self.queue_free(port) == 0:
                cause = "queue"

        if cause is not None:
            port.counts[cause] += 1
            if port.is_open:
                port.dropped_since_accept = True
            return PacketResult(carrier, cause)

        descriptor = gap or self.queue_free(port) >= 2
        if descriptor:
            if port.downstream < DOWNSTREAM_DESCRIPTORS and port.queue == 0:
                port.downstream += 1
            else:
                port.queue += 1
            port.descriptors.append(((seconds, picoseconds), len(port.samples)))
        port.accepted_any = True
        port.dropped_since_accept = False
        port.last_time = (seconds, picoseconds)
        port.last_samples = n
        port.fill += n
        port.samples += samples
        port.counts["accepted"] += 1
        return PacketResult(carrier, None, descriptor, samples, (seconds, picoseconds), gap)

    # a packet that gets this far sets the expected count, whatever its outcome
    def later_cause(self, port, count, keep_legal, length, size, seconds, fraction, snapshot):
        expected = port.expected_count
        port.expected_count = (count + 1) & 0xF
        n = size - 7
        if expected is not None and count != expected:
            return "sequence"
        if not keep_legal or length != size or not 1 <= n <= 2041:
            return "size"
        if fraction >= PS_PER_SECOND:
            return "late"
        if snapshot is not None:
            guard = time_add_ps(snapshot[0], snapshot[1], self.late_guard)
            if time_difference_ps((seconds, fraction), guard) < 0:
                return "late"
        if n > BUFFER_SAMPLES - self.buffer_fill(port):
            return "overflow"
        return None

    def buffer_fill(self, port):
        return max(0, port.fill - self.prefetch)

    @staticmethod
    def queue_free(port):
        return QUEUE_ENTRIES - port.queue


# coefficient and sine tables

def blackman(x, half_width):
    if abs(x) >= half_width:
        return 0.0
    angle = math.pi * x / half_width
    return 0.42 + 0.5 * math.cos(angle) + 0.08 * math.cos(2 * angle)


def sinc(x):
    if x == 0:
        return 1.0
    return math.sin(math.pi * x) / (math.pi * x)


# every phase is scaled to a dc gain of one before rounding
def windowed_sinc_kernel(position, half_width=4.5):
    taps = [blackman(k - 4 - position, half_width) * sinc(k - 4 - position) for k in range(TAPS)]
    total = sum(taps)
    return [round(tap / total * 16384) for tap in taps]


def coefficient_word(coef, diff):
    return ((coef & 0xFFFF) << 16) | (diff & 0xFFFF)


def windowed_sinc_table():
    kernels = [windowed_sinc_kernel(phase / PHASES) for phase in range(PHASES + 1)]
    table = []
    for phase in range(PHASES):
        for k in range(TAPS):
            coef = kernels[phase][k]
            diff = kernels[phase + 1][k] - coef
            table.append(coefficient_word(coef, diff))
    return table


# one kernel in every phase with no difference to the next, so the start position changes nothing
def fixed_table(position):
    kernel = windowed_sinc_kernel(position)
    return [coefficient_word(kernel[k], 0) for phase in range(PHASES) for k in range(TAPS)]


def flat_table():
    return fixed_table(0.0)


# taps 4 and 5 weighted by the position, so every output follows the position to a quarter of 2^-10
def linear_table():
    table = []
    for phase in range(PHASES):
        for k in range(TAPS):
            if k == 4:
                table.append(coefficient_word(16384 - 256 * phase, -256))
            elif k == 5:
                table.append(coefficient_word(256 * phase, 256))
            else:
                table.append(0)
    return table


def sine_table():
    table = []
    for address in range(512):
        angle = math.pi * address / 1024
        sin_t = round(32767 * math.sin(angle))
        cos_t = round(32767 * math.cos(angle))
        table.append(((sin_t & 0xFFFF) << 16) | (cos_t & 0xFFFF))
    return table


# resampler

def shift_history(history, sample):
    return history[1:] + [sample]


def resampler_output(history, position, coef_table):
    phase = position >> 10
    fraction = position & 0x3FF
    acc_i = 0
    acc_q = 0
    for k in range(TAPS):
        word = coef_table[(phase << 3) | k]
        coef = signed(word >> 16, 16)
        diff = signed(word, 16)
        tap = coef + ((diff * fraction) >> 10)
        acc_i += tap * history[k][0]
        acc_q += tap * history[k][1]
    return sat16((acc_i + (1 << 13)) >> 14), sat16((acc_q + (1 << 13)) >> 14)


# 2^26 / 66,667 = 1007: the lateness in 2^-16 frames, scaled by the step into samples
def start_position(late_ps, step=0x10000):
    scale = (step * 1007) & ((1 << 27) - 1)
    return min(65535, (late_ps * scale) >> 26)


# step_now with the rate loop's correction at 0, clamped to 0 .. STEP_LIMIT (1 + 2^-10 in release 1.1)
STEP_LIMIT = 0x10040


def step_in_use(step, step_limit=STEP_LIMIT):
    return max(0, min(step, step_limit))


def resampler_frames(samples, coef_table, step=0x10000, position=0):
    history = [(0, 0)] * TAPS
    if len(samples) < 4:
        return []
    for sample in samples[:4]:
        history = shift_history(history, sample)
    taken = 4
    outputs = [resampler_output(history, position, coef_table)]
    while True:
        advanced = position + step
        needed = advanced >> 16
        if taken + needed > len(samples):
            return outputs
        for sample in samples[taken:taken + needed]:
            history = shift_history(history, sample)
        taken += needed
        position = advanced & 0xFFFF
        outputs.append(resampler_output(history, position, coef_table))


# cic interpolator

class CombChain:
    def __init__(self):
        self.previous = [0, 0, 0, 0]

    def push(self, value):
        for stage in range(4):
            difference = value - self.previous[stage]
            self.previous[stage] = value
            value = difference
        return value


class IntegratorChain:
    def __init__(self):
        self.state = [0, 0, 0, 0]

    def push(self, value):
        for stage in range(4):
            self.state[stage] = wrap(self.state[stage] + value, 28)
            value = self.state[stage]
        return value


def cic_interpolate(frames):
    combs = (CombChain(), CombChain())
    integrators = (IntegratorChain(), IntegratorChain())
    outputs = []
    for frame in frames:
        stuffed = [combs[0].push(frame[0]), combs[1].push(frame[1])]
        for cycle in range(FRAME_CYCLES):
            pair = []
            for rail in range(2):
                value = integrators[rail].push(stuffed[rail] if cycle == 0 else 0)
                pair.append(sat16((value + (1 << 8)) >> 9))
            outputs.append(tuple(pair))
    return outputs


# nco and mixer

def nco_sin_cos(theta, table):
    quadrant = (theta >> 30) & 3
    address = (theta >> 21) & 0x1FF
    delta = (theta >> 11) & 0x3FF
    sin_t = signed(table[address] >> 16, 16)
    cos_t = signed(table[address], 16)
    s = sin_t + ((cos_t * delta * 201) >> 26)
    c = cos_t - ((sin_t * delta * 201) >> 26)
    if quadrant == 0:
        return s, c
    if quadrant == 1:
        return c, -s
    if quadrant == 2:
        return -s, -c
    return -c, s


def mixer(i, q, sine, cosine):
    return sat16((i * cosine - q * sine + (1 << 14)) >> 15)


def mix_samples(cic_samples, nco_freq, table):
    output = []
    for j, (i, q) in enumerate(cic_samples):
        sine, cosine = nco_sin_cos((j * nco_freq) & 0xFFFFFFFF, table)
        output.append(mixer(i, q, sine, cosine))
    return output


def carrier_output(samples, coef_table, table, nco_freq, step=0x10000, position=0):
    frames = resampler_frames(samples, coef_table, step, position)
    return mix_samples(cic_interpolate(frames), nco_freq, table)


# the last four frames before an underflow may be cut inside the pipeline, so they are
# left out of the expected sequence
def checked_length(frames):
    return max(0, FRAME_CYCLES * (frames - 4))


def carrier_expected(samples, coef_table, table, nco_freq, step=0x10000, position=0):
    frames = resampler_frames(samples, coef_table, step, position)
    output = mix_samples(cic_interpolate(frames), nco_freq, table)
    return output[:checked_length(len(frames))]


# a stream started late_ps after its descriptor's time, with the loop's correction at 0
def started_expected(samples, coef_table, table, nco_freq, step, late_ps, step_limit=STEP_LIMIT):
    used = step_in_use(step, step_limit)
    return carrier_expected(samples, coef_table, table, nco_freq, used, start_position(late_ps, used))


# if summer

def summer(mix_values, gains, masks=None):
    total = 0
    for carrier, value in enumerate(mix_values):
        if masks and masks[carrier]:
            continue
        total += value * signed(gains[carrier], 16)
    return sat16((total + (1 << 13)) >> 14)


# response centre

CYCLE_PS = PS_PER_SECOND / 120e6


# the centroid of the squared output near its peak, in output samples, as the testbench takes it
def response_centre(values, half_window=96):
    peak = max(range(len(values)), key=lambda j: abs(values[j]))
    window = range(max(0, peak - half_window), min(len(values), peak + half_window))
    weight = sum(values[j] ** 2 for j in window)
    return sum(j * values[j] ** 2 for j in window) / weight


# the compare fires at dsp time desc_time + late_ps - OFFSET and output j leaves latency + j
# cycles later. the latency cancels except for the third of a ps per cycle that OFFSET omits.
def centre_error_cycles(samples, impulse, coef_table, step, sample_period, late_ps, latency=31, scaled=True):
    position = start_position(late_ps, step if scaled else 0x10000)
    output = carrier_output(samples, coef_table, sine_table(), 0, step, position)
    offset = (latency + 14) * 8333
    error_ps = late_ps - offset + (latency + response_centre(output)) * CYCLE_PS - impulse * sample_period
    return error_ps / CYCLE_PS
