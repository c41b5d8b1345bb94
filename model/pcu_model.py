import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_tables import AMP_NORM, ATAN, COS, ENV, FIR_TAPS, LATENCY, SIN, TEMPLATE

CHANNELS = 4
RECORDS = 16
INDEX_MODULUS = 1 << 16
PHASE_MODULUS = 1 << 24

DELAY_SAMPLES = 1024
DELAY_SLOTS = CHANNELS * DELAY_SAMPLES
DECIMATION = 8
FIRST_PEAK = 32
DEAD_TIME = 21
PEAK_OFFSET = 120
PAIR_DELAYS = (61, 153, 184)

CONTEXTS = 2
CONTEXT_TAKE = 400
BIND_DELAY = 700
RELEASE_DELAY = 1344
WINDOW_HALF = 128

REPLICA_LEAD = 320
REPLICA_LENGTH = 640
BLANK_MERGE = 16

# With ECO 1 a peak is unresolved when the pass-1 magnitude, shifted down by 9, exceeds A^2. The
# verdict is written by p + 554, so the peak blanks its channel from p + 560 on, ahead of its bind:
# from the next output sample, p - 463, to p + 639.
UNRESOLVED_SHIFT = 9
UNRESOLVED_DECISION = 560
UNRESOLVED_LEAD = DELAY_SAMPLES - 1 - UNRESOLVED_DECISION
UNRESOLVED_TAIL = 639

# With ECO 1 a run of the correlator at or above THRESHOLD is checked against its peaks. A peak q
# explains q - W to q + W, where W is the half-width of a lone pulse's run at y[q] / THRESHOLD
# rounded up to a power of two: ceil(sigma / 8 * sqrt(2) * sqrt(2 ln 2^(j + 1))). A stretch more
# than CROWD_SLACK beyond what the peaks explain is blanked from the run's last peak (or its start)
# to its next peak (or its end), in a crowd window of its own.
CROWD_REACH = (13, 18, 22, 26, 29, 32, 34, 36, 38, 41, 42, 44, 46, 48, 50, 51)
CROWD_SLACK = 3
CROWD_OPEN = CROWD_SLACK + CROWD_REACH[-1] + 2
CROWD_JOIN = 896
CROWD_APPLY = 11
CROWD_BACK = 127

# With ECO 1 a cancelled sample that a bound replica covers and whose I or Q is still beyond
# RESIDUAL_CHECK in magnitude is a candidate of the residual check. A candidate is zeroed and flagged
# when its I or Q is beyond RESIDUAL_SAMPLE, when its channel's cancelled power I^2 + Q^2 over it and
# the samples before and after it averages beyond RESIDUAL_POWER, or when its channel is marked. A
# zeroed candidate marks its channel, and the first checked sample of the channel that no bound replica
# covers clears the mark: once the replicas fail to explain a group somewhere, every candidate after
# that in the group is zeroed. Samples in a window, and slots without a sample, do not count in the mean
# and leave the mark as it is (model/residual_crowds.py).
RESIDUAL_CHECK = 240
RESIDUAL_SAMPLE = 256
RESIDUAL_POWER = 252 * 252

CORDIC_WIDTH = 36
CORDIC_STEPS = 24


class Config:
    def __init__(self, control=3, threshold=0xFFFF, alpha=0x40, lane_mask=0xFFFF, record_limit=16):
        self.control = control
        self.threshold = threshold
        self.alpha = alpha
        self.lane_mask = lane_mask
        self.record_limit = record_limit

    @property
    def detect(self):
        return self.control & 1

    @property
    def cancel(self):
        return (self.control >> 1) & 1


class Peak:
    def __init__(self, channel, q, label):
        self.channel = channel
        self.q = q
        self.p = DECIMATION * q - PEAK_OFFSET
        self.label = label
        self.context = False
        self.freq = 0
        self.amp = 0
        self.phase = 0
        self.overflow = False
        self.unresolved = False
        self.coherence = 0
        self.record = 0
        self.lane = None
        self.bind_slot = None

    @property
    def start(self):
        return self.p - REPLICA_LEAD


class Report:
    def __init__(self, peak):
        self.timestamp = peak.p % INDEX_MODULUS
        self.channel = peak.channel
        self.label = peak.label
        self.overflow = int(peak.overflow)
        self.unresolved = int(peak.unresolved)
        self.record = peak.record
        self.freq = peak.freq
        self.amp = peak.amp
        self.slot = peak.bind_slot

    def words(self):
        report0 = (self.timestamp | (self.channel << 16) | (self.label << 18)
                   | (self.overflow << 20) | (self.record << 21) | (self.unresolved << 25))
        return report0, self.freq, self.amp


class Channel:
    def __init__(self):
        self.samples = []
        self.envelope_sum = 0
        self.decimated = []
        self.correlator = []
        self.noise_level = 0
        self.last_peak = None
        self.queue = []
        self.busy_contexts = 0
        self.window = None
        self.replicas = []
        # ECO 1 crowd check: the run, its last peak or start, what its peaks explain, whether the
        # stretch past that is open, the crowd window, and stretches waiting to reach it
        self.run = False
        self.anchor = 0
        self.explained = 0
        self.open = False
        self.crowd = None
        self.stretches = []
        # ECO 1 residual check: the channel's last two output samples, and its mark
        self.checks = (None, None)
        self.marked = False


class Result:
    def __init__(self):
        self.outputs = []
        self.reports = []
        self.peaks = []
        self.overflow_count = 0
        self.order_count = 0
        self.overlap = 0
        self.last_bind_slot = -1
        self.sum_saturations = 0


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def input_slot(line, slot_channel):
    valid, tag, i, q = line
    if not valid:
        return None, False
    if tag != slot_channel:
        return None, True
    if i == -2048:
        i = -2047
    return (i, q), False


def envelope(sample):
    if sample is None:
        return 0
    magnitude_i = abs(sample[0])
    magnitude_q = abs(sample[1])
    return max(magnitude_i, magnitude_q) + (min(magnitude_i, magnitude_q) >> 1)


def matched_filter(decimated, k):
    total = 0
    for i in range(32):
        if k - i >= 0:
            total += FIR_TAPS[i] * decimated[k - i]
    return min(65535, total >> 11)


def noise_update(level, y):
    return level + (((y << 6) - level) >> 6)


def is_peak(correlator, k, last_peak, threshold):
    q = k - 1
    if q < FIRST_PEAK:
        return False
    if last_peak is not None and q < last_peak + DEAD_TIME:
        return False
    y = correlator[q]
    return y >= threshold and y > correlator[q - 1] and y >= correlator[k]


# The correlator output times its own delayed value, in place of its square, follows the
# differential matched filter of "A Novel GPS Initial Synchronization Scheme with Decomposed
# Differential Matched Filter", section II.
def pair_label(correlator, q, noise_level, threshold, alpha):
    noise = noise_level >> 6
    limit = ((noise * noise) * alpha) >> 4
    for label, delay in enumerate(PAIR_DELAYS, 1):
        earlier = correlator[q - delay] if q - delay >= 0 else 0
        if earlier >= threshold and correlator[q] * earlier > limit:
            return label
    return 0


def crowd_reach(y, threshold):
    ratio = 0
    for shift in range(1, 16):
        if y >= threshold << shift:
            ratio = shift
    return CROWD_REACH[ratio]


def cordic(x, y):
    bound = 1 << (CORDIC_WIDTH - 1)
    assert -bound <= x < bound and -bound <= y < bound, "CORDIC input leaves 36 bits"
    if x < 0:
        x, y, z = -x, -y, 1 << 23
    else:
        z = 0
    for i in range(CORDIC_STEPS):
        if y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        assert -bound <= x < bound and -bound <= y < bound, "CORDIC leaves 36 bits"
    return z % PHASE_MODULUS, x


def estimator_window(samples, p):
    window = []
    for n in range(p - WINDOW_HALF, p + WINDOW_HALF):
        sample = samples[n]
        window.append((0, 0) if sample is None else sample)
    return window


# The carrier offset as the angle of a lagged autocorrelation across the pulse follows the frequency
# estimate of "A Synchronization & Cell Searching Technique for OFDM-based Cellular Systems",
# section III, with a lag of one sample.
def lag_correlation(window):
    real = 0
    imag = 0
    for index in range(1, 2 * WINDOW_HALF):
        i_now, q_now = window[index]
        i_before, q_before = window[index - 1]
        real += i_now * i_before + q_now * q_before
        imag += q_now * i_before - i_now * q_before
    return cordic(real, imag)


def estimate_frequency(window):
    freq, _ = lag_correlation(window)
    return freq


def estimate_amplitude_phase(window, freq):
    real = 0
    imag = 0
    for index in range(2 * WINDOW_HALF):
        theta = (freq * (index - WINDOW_HALF)) % PHASE_MODULUS
        cos_value = COS[theta >> 14]
        sin_value = SIN[theta >> 14]
        i, q = window[index]
        u_real = (i * cos_value + q * sin_value) >> 11
        u_imag = (q * cos_value - i * sin_value) >> 11
        real += TEMPLATE[index] * u_real
        imag += TEMPLATE[index] * u_imag
    phase, magnitude = cordic(real, imag)
    amp = min(4095, (magnitude * AMP_NORM) >> 32)
    return amp, phase


# The magnitude of pass 1 holds the CORDIC gain and stays below 2^32, because the lag product is
# never larger than the window's energy. Only its bits 31..9 are kept.
def is_unresolved(magnitude, amp):
    assert 0 <= magnitude < 1 << 32
    return (magnitude >> UNRESOLVED_SHIFT) > amp * amp


def lane_sample(peak, m):
    position = m - peak.start
    if not 0 <= position < REPLICA_LENGTH:
        return 0, 0
    phase = (peak.phase + (m - peak.p) * peak.freq) % PHASE_MODULUS
    address = phase >> 14
    magnitude = (peak.amp * ENV[position]) >> 12
    return (magnitude * COS[address]) >> 8, (magnitude * SIN[address]) >> 8


def output_sample(sample, sum_i, sum_q):
    i, q = sample
    return sat(((i << 3) - sum_i + 4) >> 3, 12), sat(((q << 3) - sum_q + 4) >> 3, 12)


class Pcu:
    def __init__(self, config, lanes=8, eco=False):
        assert 4 <= lanes <= 10
        self.config = config
        self.lanes = lanes
        self.eco = eco
        # set to a list to collect how far each run's checked stretches reach past what its peaks explain
        self.crowd_excess = None

    def run(self, stimulus, tail_slots=DELAY_SLOTS):
        assert stimulus[0][0] == 1, "the first line must carry a sample"
        result = Result()
        channels = [Channel() for _ in range(CHANNELS)]
        self.first_channel = stimulus[0][1]
        self.record_free = [0] * RECORDS
        self.lane_free = [[0] * CHANNELS for _ in range(self.lanes)]

        # indices are kept unwrapped, so runs must stay below 65,536 samples a channel
        for g in range(len(stimulus) + tail_slots):
            c = (self.first_channel + g) % CHANNELS
            n = g // CHANNELS
            assert n < INDEX_MODULUS
            state = channels[c]

            # input
            line = stimulus[g] if g < len(stimulus) else (0, 0, 0, 0)
            sample, order_error = input_slot(line, c)
            if order_error:
                result.order_count += 1
            state.samples.append(sample)

            # envelope, decimation, correlator, detector
            state.envelope_sum += envelope(sample)
            if n % DECIMATION == DECIMATION - 1:
                self.front_end(state, c, result)

            # ECO 1: a crowd's stretch reaches its window CROWD_APPLY samples after its decimation group
            while state.stretches and state.stretches[0][0] == n:
                self.join_crowd(state, *state.stretches.pop(0)[1:])

            # bind at p + 700, which releases its context
            if state.queue and state.queue[0].p + BIND_DELAY == n:
                peak = state.queue.pop(0)
                self.bind(peak, state, g, result)

            # context taken at p + 400
            for peak in state.queue:
                if peak.p + CONTEXT_TAKE == n and state.busy_contexts < CONTEXTS:
                    state.busy_contexts += 1
                    peak.context = True
                    window = estimator_window(state.samples, peak.p)
                    peak.freq, peak.coherence = lag_correlation(window)
                    peak.amp, peak.phase = estimate_amplitude_phase(window, peak.freq)
                    if self.eco:
                        peak.unresolved = is_unresolved(peak.coherence, peak.amp)

            # output of the slot 4096 cycles back, after this slot's bind
            if g >= DELAY_SLOTS:
                self.checked = None
                result.outputs.append(self.output(state, c, n - DELAY_SAMPLES, result))
                if self.eco:
                    self.residual_check(state, result, self.checked)

            # an unresolved peak blanks from the next output sample on
            if self.eco:
                for peak in state.queue:
                    if peak.p + UNRESOLVED_DECISION == n and peak.unresolved:
                        self.blank(state, peak.p - UNRESOLVED_LEAD, peak.p + UNRESOLVED_TAIL)

        if self.eco:
            # the slot after the stream's last carries no sample
            for state in channels:
                self.residual_check(state, result, None)
        result.outputs = result.outputs[:len(stimulus)]
        return result

    def residual_check(self, state, result, checked):
        # ECO 1: the residual check decides a sample once its channel's next slot is cancelled. Each
        # entry is (output index, power, whether it is a candidate, whether it is beyond RESIDUAL_SAMPLE,
        # whether a bound replica covers it); slots without a sample and samples in a window have none.
        if checked is not None:
            checked = (len(result.outputs) - 1,) + checked
        before, now = state.checks
        if now is not None:
            powers = [entry[1] for entry in (before, now, checked) if entry is not None]
            zero = now[2] and (now[3] or state.marked or sum(powers) > RESIDUAL_POWER * len(powers))
            if zero:
                line = result.outputs[now[0]]
                result.outputs[now[0]] = (1, line[1], 0, 0, 1)
            state.marked = now[4] and (state.marked or zero)
        state.checks = (now, checked)

    def front_end(self, state, channel, result):
        config = self.config
        state.decimated.append(state.envelope_sum)
        state.envelope_sum = 0
        k = len(state.decimated) - 1
        y = matched_filter(state.decimated, k)
        state.correlator.append(y)
        state.noise_level = noise_update(state.noise_level, y)

        peak_q = None
        if config.detect and is_peak(state.correlator, k, state.last_peak, config.threshold):
            q = k - 1
            label = pair_label(state.correlator, q, state.noise_level, config.threshold, config.alpha)
            state.last_peak = q
            assert len(state.queue) < 4, "time-stamp queue overflow"
            peak = Peak(channel, q, label)
            state.queue.append(peak)
            result.peaks.append(peak)
            peak_q = q
        if self.eco:
            self.crowd_check(state, k, y, peak_q)

    def crowd_check(self, state, k, y, peak_q):
        config = self.config
        stretch = None
        if state.run and peak_q is not None:
            q = peak_q
            reach = crowd_reach(state.correlator[q], config.threshold)
            self.note_excess(q - reach - state.explained)
            if q - reach - state.explained > CROWD_SLACK or state.open:
                stretch = [state.anchor, q]
            state.open = False
            state.anchor = q
            state.explained = max(state.explained, q + reach)
        above = config.detect and y >= config.threshold
        if not state.run:
            if above:
                state.run = True
                state.anchor = k
                state.explained = k - 1
                state.open = False
        elif not above:
            self.note_excess(k - 1 - state.explained)
            if k - 1 - state.explained > CROWD_SLACK or state.open:
                stretch = [stretch[0] if stretch else state.anchor, k - 1]
            state.run = False
            state.open = False
        else:
            if k - state.explained > CROWD_OPEN:
                state.open = True
            if state.open:
                stretch = [stretch[0] if stretch else state.anchor, k]
        if stretch:
            # the start is kept at most CROWD_BACK decimated samples back, where the output has passed it
            first = max(stretch[0], k - CROWD_BACK)
            state.stretches.append((DECIMATION * k + DECIMATION - 1 + CROWD_APPLY,
                                    DECIMATION * first - PEAK_OFFSET, DECIMATION * stretch[1] - PEAK_OFFSET))

    def note_excess(self, excess):
        if self.crowd_excess is not None:
            self.crowd_excess.append(excess)

    def join_crowd(self, state, start, end):
        crowd = state.crowd
        if crowd is not None and crowd[1] >= end - CROWD_JOIN:
            state.crowd = (min(crowd[0], start), max(crowd[1], end))
        else:
            state.crowd = (start, end)

    def slot_of(self, channel, n):
        return CHANNELS * n + (channel - self.first_channel) % CHANNELS

    def bind(self, peak, state, g, result):
        config = self.config
        record_free = self.record_free
        lane_free = self.lane_free
        peak.bind_slot = g
        if peak.context:
            state.busy_contexts -= 1

        limit = min(config.record_limit, RECORDS)
        record = next((r for r in range(limit) if g >= record_free[r]), None)
        lane = next((l for l in range(self.lanes)
                     if (config.lane_mask >> l) & 1 and g >= lane_free[l][peak.channel]), None)

        if not peak.context or peak.unresolved or record is None or lane is None:
            peak.overflow = True
            peak.record = 0
            result.overflow_count += 1
            start = peak.start
            end = start + REPLICA_LENGTH - 1
            if not self.eco:
                window = state.window
                if window is not None and window[1] >= start - BLANK_MERGE:
                    state.window = (window[0], end)
                else:
                    state.window = (start, end)
            elif not peak.unresolved:
                self.blank(state, start, end)
        else:
            release = self.slot_of(peak.channel, peak.p + RELEASE_DELAY)
            record_free[record] = release
            lane_free[lane][peak.channel] = release
            peak.record = record
            peak.lane = lane
            state.replicas.append(peak)
            in_use = sum(1 for free in record_free if free > g)
            result.overlap = max(result.overlap, in_use)

        result.reports.append(Report(peak))
        result.last_bind_slot = g

    def blank(self, state, start, end):
        # ECO 1: an unresolved peak's window comes before the binds of earlier peaks, so a merge
        # keeps the later end
        window = state.window
        if window is not None and window[1] >= start - BLANK_MERGE:
            state.window = (window[0], max(window[1], end))
        else:
            state.window = (start, end)

    def output(self, state, channel, m, result):
        sample = state.samples[m]
        state.replicas = [peak for peak in state.replicas if peak.start + REPLICA_LENGTH > m]
        if sample is None:
            return (0, 0, 0, 0, 0)
        if not self.config.cancel:
            return (1, channel, sample[0], sample[1], 0)
        window = state.window
        if window is not None and window[0] <= m <= window[1]:
            return (1, channel, 0, 0, 1)
        crowd = state.crowd
        if crowd is not None and crowd[0] <= m <= crowd[1]:
            return (1, channel, 0, 0, 1)

        total_i = 0
        total_q = 0
        for peak in state.replicas:
            replica_i, replica_q = lane_sample(peak, m)
            total_i += replica_i
            total_q += replica_q
        sum_i = sat(total_i, 18)
        sum_q = sat(total_q, 18)
        if sum_i != total_i or sum_q != total_q:
            result.sum_saturations += 1
        out_i, out_q = output_sample(sample, sum_i, sum_q)
        # ECO 1: the residual check's entry, decided by residual_check once the next slot is known
        covered = any(peak.start <= m for peak in state.replicas)
        size = max(abs(out_i), abs(out_q))
        self.checked = (out_i * out_i + out_q * out_q, covered and size > RESIDUAL_CHECK, size > RESIDUAL_SAMPLE, covered)
        return (1, channel, out_i, out_q, 0)


def port_stream(result, cycles):
    idle = (0, 0, 0, 0, 0)
    stream = []
    for cycle in range(cycles):
        line = cycle - LATENCY
        stream.append(result.outputs[line] if 0 <= line < len(result.outputs) else idle)
    return stream


def run(stimulus, config, lanes=8, eco=False):
    return Pcu(config, lanes, eco).run(stimulus)
