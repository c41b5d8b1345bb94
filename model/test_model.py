#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_tables
import make_cases
import pcu_model
from gen_tables import CORDIC_GAIN, SAMPLE_RATE_MHZ
from pulses import Pulse, channel_streams, interleave

PHASE_MODULUS = 1 << 24
IDLE = (0, 0, 0, 0, 0)

parser = argparse.ArgumentParser()
parser.add_argument("--latency", type=int, default=4128, help="latency the port stream must show")
parser.add_argument("--overlap", type=int, default=16, help="overlap the workload must reach")
parser.add_argument("--skip-files", action="store_true", help="do not compare tests/cases")
arguments = parser.parse_args()


def angle_error(value, expected):
    return ((value - expected + PHASE_MODULUS // 2) % PHASE_MODULUS) - PHASE_MODULUS // 2


def passed_through(line, slot_channel):
    valid, channel, i, q = line
    if not valid or channel != slot_channel:
        return IDLE
    return (1, channel, -2047 if i == -2048 else i, q, 0)


def energy(samples):
    return sum(i * i + q * q for i, q in samples)


def test_tables():
    assert not gen_tables.check_printed(), gen_tables.check_printed()
    assert gen_tables.AMP_NORM == 95219 and gen_tables.LATENCY == arguments.latency
    path = os.path.join(make_cases.ROOT, "rtl", "pcu_tables_pkg.sv")
    with open(path) as handle:
        assert handle.read() == gen_tables.package_text(), path + " differs from model/gen_tables.py"


def test_passthrough_latency():
    rng = random.Random(11)
    stimulus = interleave(channel_streams(1200, [], 3.0, rng), first_channel=3)
    for g in rng.sample(range(1, len(stimulus)), 200):
        stimulus[g] = (0,) + stimulus[g][1:]
    for g in rng.sample(range(1, len(stimulus)), 30):
        valid, channel, i, q = stimulus[g]
        stimulus[g] = (1, (channel + 2) % 4, i, q)
    # spread out, so that the spikes stay below the threshold
    for g in range(37, len(stimulus), 577):
        stimulus[g] = (1, stimulus[g][1], -2048, stimulus[g][3])

    result = pcu_model.run(stimulus, pcu_model.Config(control=3, threshold=1000))
    stream = pcu_model.port_stream(result, len(stimulus) + 4200)
    latency = arguments.latency
    for cycle in range(latency):
        assert stream[cycle] == IDLE, "output before the first slot at cycle %d" % cycle
    for g, line in enumerate(stimulus):
        expected = passed_through(line, (3 + g) % 4)
        assert stream[g + latency] == expected, "slot %d at latency %d" % (g, latency)
    orders = sum(1 for g, line in enumerate(stimulus) if line[0] and line[1] != (3 + g) % 4)
    assert result.order_count == orders == 30
    assert not result.reports


def test_cancel_off():
    rng = random.Random(12)
    pulses = [Pulse(channel, 500, 900, 4.0, 0.1) for channel in range(4)]
    stimulus = interleave(channel_streams(1500, pulses, 2.0, rng))
    result = pcu_model.run(stimulus, pcu_model.Config(control=1, threshold=1000))
    assert len(result.reports) == 4
    assert result.outputs == [passed_through(line, g % 4) for g, line in enumerate(stimulus)]


def test_cordic():
    radius = 1 << 30
    # the rounded arctangent table leaves up to about 5 LSB
    for step in range(-1800, 1801, 7):
        degrees = step / 10
        x = round(radius * math.cos(math.radians(degrees)))
        y = round(radius * math.sin(math.radians(degrees)))
        angle, magnitude = pcu_model.cordic(x, y)
        expected = degrees / 360 * PHASE_MODULUS
        assert abs(angle_error(angle, expected)) <= 6, (degrees, angle, expected)
        assert abs(magnitude / (CORDIC_GAIN * radius) - 1) < 1e-6, (degrees, magnitude)
    assert pcu_model.cordic(-radius, 0)[0] == 1 << 23


def test_clean_pulse():
    config = pcu_model.Config(control=3, threshold=1000)
    for offset in (-19.5, -12.0, -0.45, 0.0, 0.45, 6.0, 19.5):
        pulse = Pulse(0, 600, 800, offset, 0.3)
        stimulus = interleave(channel_streams(1500, [pulse], 0.0, random.Random(1)))
        result = pcu_model.run(stimulus, config)
        assert len(result.peaks) == 1, offset
        peak = result.peaks[0]
        assert abs(peak.p - pulse.centre) <= 4, (offset, peak.p)

        freq = offset / SAMPLE_RATE_MHZ * PHASE_MODULUS
        assert abs(angle_error(peak.freq, freq)) <= 50, (offset, peak.freq, freq)
        assert abs(peak.amp - pulse.amplitude) <= 8, (offset, peak.amp)
        phase = (pulse.phase + offset / SAMPLE_RATE_MHZ * (peak.p - pulse.centre)) * PHASE_MODULUS
        assert abs(angle_error(peak.phase, phase)) <= PHASE_MODULUS // 360, (offset, peak.phase, phase)

        first = peak.start
        inputs = [(line[2], line[3]) for line in stimulus if line[1] == 0][first:first + 640]
        outputs = [(line[2], line[3]) for line in result.outputs if line[1] == 0][first:first + 640]
        residual = 10 * math.log10(energy(outputs) / energy(inputs))
        assert residual < -40, (offset, residual)


def test_lane_sum_and_rounding():
    assert pcu_model.sat(200000, 18) == 131071 and pcu_model.sat(-200000, 18) == -131072
    assert pcu_model.output_sample((5, -5), 4, 4) == (5, -5)
    assert pcu_model.output_sample((0, 0), 4, -4) == (0, 1)
    assert pcu_model.output_sample((0, 0), 12, -12) == (-1, 2)
    assert pcu_model.output_sample((2047, -2048), -800, 800) == (2047, -2048)


def test_workload_overlap():
    case = make_cases.simulate(make_cases.workload(), lanes=(4,))
    result = case.result
    assert result.overlap == arguments.overlap, result.overlap
    assert result.overflow_count == 0 and len(result.reports) == 16
    lanes = {(peak.channel, peak.lane) for peak in result.peaks}
    assert len(lanes) == 16 and max(lane for _, lane in lanes) == 3


def test_overflow_windows():
    case = make_cases.simulate(make_cases.overflow(), lanes=(4,))
    result = case.result
    spans = {}
    for peak in result.peaks:
        if peak.overflow:
            spans.setdefault(peak.channel, set()).update(range(peak.start, peak.start + 640))
    assert result.overflow_count == 4

    first_channel = case.stimulus[0][1]
    for g, line in enumerate(result.outputs):
        channel = (first_channel + g) % 4
        m = g // 4
        if line[0]:
            blanked = m in spans.get(channel, set())
            assert line[4] == int(blanked), (g, line)
            if blanked:
                assert line[2] == 0 and line[3] == 0


def test_pair_labels():
    case = make_cases.simulate(make_cases.pairs(), lanes=(4,))
    labels = {}
    for peak in case.result.peaks:
        labels.setdefault(peak.channel, []).append(peak.label)
    assert labels == {0: [0, 1], 1: [0, 2], 2: [0, 3], 3: [0]}, labels


def test_case_files_current():
    if arguments.skip_files:
        return
    for builder in make_cases.BUILDERS:
        case = make_cases.simulate(builder(), lanes=(4,))
        folder = os.path.join(make_cases.CASES, case.name)
        for name, text in make_cases.case_files(case).items():
            path = os.path.join(folder, name)
            assert os.path.exists(path), path + " is missing"
            with open(path) as handle:
                assert handle.read() == text, path + " differs from the model"


def coherence_ratio(peak):
    # above 1 the peak is unresolved
    return (peak.coherence >> pcu_model.UNRESOLVED_SHIFT) / max(peak.amp * peak.amp, 1)


def test_eco_single_pulses():
    config = pcu_model.Config(control=3, threshold=1000)
    rng = random.Random(13)
    ratios = []
    for offset in (-19.5, -12.0, -3.0, -0.45, 0.0, 0.45, 6.0, 15.0, 19.5):
        for amplitude in (80, 400, 1000, 2000):
            pulse = Pulse(0, 600 + rng.randrange(8), amplitude, offset, rng.random())
            stimulus = interleave(channel_streams(1500, [pulse], 2.0, rng))
            result = pcu_model.run(stimulus, config, eco=True)
            assert len(result.peaks) == 1 and not result.peaks[0].unresolved, (offset, amplitude)
            ratios.append(coherence_ratio(result.peaks[0]))

    # a clean pulse gives about 1.6468 * 107.8 / 512
    assert 0.3 <= min(ratios) and max(ratios) <= 0.4, (min(ratios), max(ratios))


def test_eco_release_cases():
    for builder in make_cases.BUILDERS:
        if builder.__name__ in make_cases.CROWDED_CASES:
            continue
        case = make_cases.simulate(builder(), lanes=(4,))
        result = pcu_model.run(case.stimulus, case.config, case.lanes or 4, eco=True)
        if case.name == "rate":
            # the crowd check zeroes and flags the last pulses of channels 0 and 3, which the
            # detector misses; every other output sample is release 1.2's
            changed = [g for g, (ours, theirs) in enumerate(zip(result.outputs, case.result.outputs))
                       if ours != theirs]
            assert changed and all(result.outputs[g][4] for g in changed), case.name
        elif case.name == "gaps":
            # the residual check zeroes and flags the most negative I codes that fall in a replica
            changed = [g for g, (ours, theirs) in enumerate(zip(result.outputs, case.result.outputs))
                       if ours != theirs]
            assert changed and all(result.outputs[g][4] and case.stimulus[g][2] == -2048 for g in changed), case.name
        else:
            assert result.outputs == case.result.outputs, case.name
        assert [r.words() for r in result.reports] == [r.words() for r in case.result.reports], case.name
        ratios = [coherence_ratio(peak) for peak in result.peaks if peak.context]
        assert max(ratios) <= 0.5, (case.name, max(ratios))


def test_eco_crowds():
    residue = {"eight_pulses": 732, "nine_pulses": 772}
    for builder in (make_cases.eight_pulses, make_cases.nine_pulses):
        release = make_cases.simulate(builder(), lanes=(4,))
        case = make_cases.simulate(make_cases.eco1(builder)(), lanes=(4,))
        channel = case.pulses[0].channel
        assert make_cases.residue_samples(release, channel) == residue[case.name], case.name
        assert make_cases.residue_samples(case, channel) == 0, case.name

        result = case.result
        assert result.overflow_count == len(result.peaks) == 2, case.name
        assert min(coherence_ratio(peak) for peak in result.peaks) >= 1000, case.name
        for report, peak in zip(result.reports, result.peaks):
            word = report.words()[0]
            assert (word >> 20) & 1 and (word >> 25) & 1 and (word >> 21) & 0xF == 0, (case.name, hex(word))
            assert report.words()[1:] == (peak.freq, peak.amp), case.name
            assert peak.lane is None, case.name
        blanked = {g // 4 for g, line in enumerate(result.outputs) if line[4]}
        first = min(peak.p for peak in result.peaks) - pcu_model.UNRESOLVED_LEAD
        last = max(peak.p for peak in result.peaks) + pcu_model.UNRESOLVED_TAIL
        assert blanked == set(range(first, last + 1)), case.name


def lone_pulse_stretches(amplitudes, threshold):
    # stretches that the crowd check sends for lone pulses on 2 LSB rms noise
    rng = random.Random(31)
    config = pcu_model.Config(control=3, threshold=threshold)
    count = 0
    for amplitude in amplitudes:
        pulse = Pulse(rng.randrange(4), 1000 + rng.randrange(8), amplitude, rng.uniform(-19, 19), rng.random())
        stimulus = interleave(channel_streams(2000, [pulse], 2.0, rng))
        model = pcu_model.Pcu(config, 4, eco=True)
        sent = []
        join = model.join_crowd
        model.join_crowd = lambda state, start, end: (sent.append((start, end)), join(state, start, end))
        model.run(stimulus)
        count += len(sent)
    return count


def test_eco_crowd_check():
    # the half-widths are those of a lone pulse's correlator run, from sigma
    sigma = 3.5 / (2 * math.sqrt(2 * math.log(2))) * 40.92
    reach = tuple(math.ceil(sigma / 8 * math.sqrt(2) * math.sqrt(2 * math.log(2 ** (j + 1)))) for j in range(16))
    assert reach == pcu_model.CROWD_REACH, reach
    assert pcu_model.crowd_reach(999, 500) == 13 and pcu_model.crowd_reach(1000, 500) == 18
    assert pcu_model.crowd_reach(65535, 1) == 51

    # lone pulses from just above THRESHOLD to full scale send nothing
    amplitudes = [60, 90, 150, 300, 600, 1200, 2000]
    assert lone_pulse_stretches(amplitudes, 400) == 0
    # and the check fails when the half-widths are 8 decimated samples too small
    saved = pcu_model.CROWD_REACH
    pcu_model.CROWD_REACH = tuple(value - 8 for value in saved)
    try:
        assert lone_pulse_stretches(amplitudes, 400) > 0
    finally:
        pcu_model.CROWD_REACH = saved

    # the three kinds of crowd that ECO 1's criterion alone leaves
    residue = {"crowd_start": 15, "crowd_kept": 154, "crowd_lone": 770}
    for builder in (make_cases.crowd_start, make_cases.crowd_kept, make_cases.crowd_lone):
        case = make_cases.simulate(make_cases.eco1(builder)(), lanes=(4,))
        channel = case.pulses[0].channel
        assert make_cases.residue_samples(case, channel) == 0, case.name
        without = pcu_model.Pcu(case.config, 4, eco=True)
        without.join_crowd = lambda state, start, end: None
        case.result = without_residual_check(without, case.stimulus)
        assert make_cases.residue_samples(case, channel) == residue[case.name], \
            (case.name, make_cases.residue_samples(case, channel))


def without_residual_check(model, stimulus):
    saved = pcu_model.RESIDUAL_CHECK
    pcu_model.RESIDUAL_CHECK = 1 << 12
    try:
        return model.run(stimulus)
    finally:
        pcu_model.RESIDUAL_CHECK = saved


def test_eco_residual_check():
    # crowds on one carrier keep every peak, with replicas fitted to the merged pulses; the residual
    # check zeroes and flags what the replicas leave
    residue = {"carrier_kept": 327, "carrier_start": 421}
    for builder in (make_cases.carrier_kept, make_cases.carrier_start):
        case = make_cases.simulate(make_cases.eco1(builder)(), lanes=(4,))
        channel = case.pulses[0].channel
        assert make_cases.residue_samples(case, channel) == 0, case.name
        assert not any(peak.unresolved or peak.overflow for peak in case.result.peaks), case.name
        case.result = without_residual_check(pcu_model.Pcu(case.config, 4, eco=True), case.stimulus)
        assert make_cases.residue_samples(case, channel) == residue[case.name], \
            (case.name, make_cases.residue_samples(case, channel))

    # four resolved pulses on one carrier: the check zeroes nothing, where a limit on each sample alone,
    # without the three-sample mean, zeroes samples 1,100, 1,108 and 1,116 of channel 3
    for builder in (make_cases.residual_resolved, make_cases.residual_noise):
        case = make_cases.simulate(make_cases.eco1(builder)(), lanes=(4,))
        without = without_residual_check(pcu_model.Pcu(case.config, 4, eco=True), case.stimulus)
        assert case.result.outputs == without.outputs, case.name
        saved = pcu_model.RESIDUAL_POWER
        pcu_model.RESIDUAL_POWER = 0
        try:
            alone = pcu_model.run(case.stimulus, case.config, 4, eco=True)
        finally:
            pcu_model.RESIDUAL_POWER = saved
        zeroed = [g // 4 for g, line in enumerate(alone.outputs) if line[4]]
        assert zeroed == [1100, 1108, 1116] if builder is make_cases.residual_resolved else len(zeroed) >= 3, \
            (case.name, zeroed)

    # five pulses on three carriers with one bound peak: sample 1,218 of channel 1, (-56, 273) when
    # kept, is zeroed and flagged by its own Q beyond 256 although the mean over it and its neighbours
    # stays within 252; four pulses 208 samples apart on +3 MHz: no sample is zeroed, where a mean limit
    # of 250 zeroes sample 1,309 of channel 0, and with the mark every candidate after it up to 1,333
    case = make_cases.simulate(make_cases.eco1(make_cases.residual_crowd)(), lanes=(4,))
    without = without_residual_check(pcu_model.Pcu(case.config, 4, eco=True), case.stimulus)
    assert without.outputs[4 * 1218 + 1][2:] == (-56, 273, 0), without.outputs[4 * 1218 + 1]
    assert case.result.outputs[4 * 1218 + 1][2:] == (0, 0, 1)
    case = make_cases.simulate(make_cases.eco1(make_cases.residual_spaced)(), lanes=(4,))
    assert not any(line[4] for line in case.result.outputs)
    saved = pcu_model.RESIDUAL_POWER
    pcu_model.RESIDUAL_POWER = 250 * 250
    try:
        mean_250 = pcu_model.run(case.stimulus, case.config, 4, eco=True)
    finally:
        pcu_model.RESIDUAL_POWER = saved
    assert [g // 4 for g, line in enumerate(mean_250.outputs) if line[4]] == [
        1309, 1313, 1316, 1319, 1320, 1323, 1326, 1330, 1333]

    # the mark: a candidate after a zeroed one in the same covered run is zeroed, and a sample that no
    # replica covers clears the mark
    model = pcu_model.Pcu(pcu_model.Config(), 4, eco=True)
    state = pcu_model.Channel()
    result = pcu_model.Result()
    for i, covered in ((200, True), (300, True), (0, True), (245, True), (0, False), (245, True), (0, True)):
        result.outputs.append((1, 0, i, 0, 0))
        model.residual_check(state, result, (i * i, covered and i > pcu_model.RESIDUAL_CHECK,
                                             i > pcu_model.RESIDUAL_SAMPLE, covered))
    model.residual_check(state, result, None)
    assert [line[4] for line in result.outputs] == [0, 1, 0, 1, 0, 0, 0], result.outputs

    # a sample beyond the limit is zeroed only where a replica covers it
    config = pcu_model.Config(control=3, threshold=0xFFFF)
    stimulus = [(1, g % 4, 1500, -1500) for g in range(4 * 1200)]
    result = pcu_model.run(stimulus, config, 4, eco=True)
    assert not any(line[4] for line in result.outputs)


def test_eco_limited_crowds():
    release = make_cases.simulate(make_cases.lanes_crowd(), lanes=(4,))
    case = make_cases.simulate(make_cases.eco1(make_cases.lanes_crowd)(), lanes=(4,))
    assert release.result.overflow_count == 1 and make_cases.residue_samples(release, 0) == 279
    assert case.result.overflow_count == 2 and make_cases.residue_samples(case, 0) == 0
    assert make_cases.blanked_runs(case, 0) == [(328, 1727)], make_cases.blanked_runs(case, 0)
    assert [report.words()[0] >> 25 for report in case.result.reports] == [0, 0, 1]

    case = make_cases.simulate(make_cases.eco1(make_cases.records_crowd)(), lanes=(4,))
    result = case.result
    assert result.overflow_count == len(result.reports) == 19
    assert [index for index, report in enumerate(result.reports) if report.unresolved] == [16]
    assert make_cases.blanked_runs(case, 0) == [(8, 2215)], make_cases.blanked_runs(case, 0)

    # release 1.2 ends the crowd's window earlier and starts another
    released = pcu_model.run(case.stimulus, case.config, 4)
    blanked = {g // 4 for g, line in enumerate(released.outputs) if line[4] and line[1] == 0}
    assert 1327 in blanked and 1392 in blanked and not blanked & set(range(1328, 1392))


def test_eco_pair_margin():
    case = make_cases.simulate(make_cases.eco1(make_cases.pair_margin)(), lanes=(4,))
    release = pcu_model.run(case.stimulus, case.config, 4)
    assert case.result.outputs == release.outputs
    assert [r.words() for r in case.result.reports] == [r.words() for r in release.reports]
    ratios = sorted(coherence_ratio(peak) for peak in case.result.peaks)
    assert 0.5 < ratios[-1] < 0.7, ratios

    # one step less of shift flags the weaker pulse
    shift = pcu_model.UNRESOLVED_SHIFT
    pcu_model.UNRESOLVED_SHIFT = shift - 1
    try:
        result = pcu_model.run(case.stimulus, case.config, 4, eco=True)
    finally:
        pcu_model.UNRESOLVED_SHIFT = shift
    assert [peak.unresolved for peak in result.peaks] == [False, True]
    assert result.overflow_count == 1 and result.outputs != case.result.outputs


def test_eco_criterion_limits():
    # unresolved of 40 draws, and the median ratio of the noise cases' detections
    flagged = {"noise_8": (38, 4.0), "noise_32": (39, 7.9), "weak_pulses_80": (20, None), "weak_pulses_128": (2, None)}
    for builder in (make_cases.noise_8, make_cases.noise_32, make_cases.weak_pulses_80, make_cases.weak_pulses_128):
        case = make_cases.simulate(make_cases.eco1(builder)(), lanes=(4,))
        result = case.result
        count, ratio = flagged[case.name]
        unresolved = [peak for peak in result.peaks if peak.unresolved]
        assert len(result.peaks) == 40 and len(unresolved) == count, (case.name, len(unresolved))
        assert result.overflow_count == count, case.name
        if ratio is not None:
            ratios = sorted(coherence_ratio(peak) for peak in result.peaks)
            assert round((ratios[19] + ratios[20]) / 2, 1) == ratio, (case.name, ratios[19:21])

    # the bound pulse's replica is the same in release 1.2, which leaves the crowd too; with ECO 1 the
    # crowd's flag covers the part of the bound pulse that its replica misses
    case = make_cases.simulate(make_cases.eco1(make_cases.bound_crowd)(), lanes=(4,))
    assert make_cases.residue_samples(case, 0) == 0
    assert make_cases.blanked_runs(case, 0) == [(609, 1879)], make_cases.blanked_runs(case, 0)
    release = make_cases.simulate(make_cases.bound_crowd(), lanes=(4,))
    assert make_cases.residue_samples(release, 0) == 621
    assert release.result.peaks[0].amp == case.result.peaks[0].amp == 699
    clean = make_cases.clean_stimulus(case)
    loose = [m for m in range(686, 752)
             if max(abs(release.result.outputs[4 * m][2] - clean[4 * m][2]),
                    abs(release.result.outputs[4 * m][3] - clean[4 * m][3])) > make_cases.RESIDUAL_LIMIT]
    assert len(loose) == 61, len(loose)


def test_eco_crowd_edges():
    # the groups reach 337 samples before the first peak and 384 after the last, past the span
    # that the bind alone could blank
    for builder, channel, runs in ((make_cases.leading_edge, 2, [(777, 2103)]),
                                   (make_cases.trailing_edge, 0, [(633, 1975)])):
        case = make_cases.simulate(make_cases.eco1(builder)(), lanes=(4, 7, 10))
        release = make_cases.simulate(builder(), lanes=(4,))
        assert all(peak.unresolved for peak in case.result.peaks), builder.__name__
        assert make_cases.residue_samples(case, channel) == 0, builder.__name__
        assert make_cases.residue_samples(release, channel) > 0, builder.__name__
        assert make_cases.blanked_runs(case, channel) == runs, make_cases.blanked_runs(case, channel)


def test_eco_case_files_current():
    if arguments.skip_files:
        return
    for builder in make_cases.ECO_BUILDERS:
        case = make_cases.simulate(builder(), lanes=(4,))
        folder = os.path.join(make_cases.CASES, case.folder)
        for name, text in make_cases.case_files(case).items():
            path = os.path.join(folder, name)
            assert os.path.exists(path), path + " is missing"
            with open(path) as handle:
                assert handle.read() == text, path + " differs from the model"


TESTS = [
    test_tables,
    test_passthrough_latency,
    test_cancel_off,
    test_cordic,
    test_clean_pulse,
    test_lane_sum_and_rounding,
    test_workload_overlap,
    test_overflow_windows,
    test_pair_labels,
    test_case_files_current,
    test_eco_single_pulses,
    test_eco_release_cases,
    test_eco_crowds,
    test_eco_crowd_check,
    test_eco_residual_check,
    test_eco_limited_crowds,
    test_eco_pair_margin,
    test_eco_criterion_limits,
    test_eco_crowd_edges,
    test_eco_case_files_current,
]


def main():
    failures = 0
    for test in TESTS:
        try:
            test()
            print("pass  " + test.__name__)
        except AssertionError:
            failures += 1
            print("FAIL  " + test.__name__)
            traceback.print_exc()
    print("%d of %d failed" % (failures, len(TESTS)))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
