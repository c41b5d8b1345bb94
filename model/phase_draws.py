#!/usr/bin/env python3
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import pcu_model
from gen_tables import SAMPLE_RATE_MHZ
from pulses import Pulse

LANES = 7

# four equal pulses of one transponder, the dead time apart
TRAIN_DRAWS = 100
TRAIN_SEED = 15001
TRAIN_PULSES = 4
TRAIN_SPACING = 168
TRAIN_AMPLITUDE = 700
TRAIN_FIRST = 400
TRAIN_SAMPLES = 1800

# shaped like the workload case, one transponder a channel
WORKLOAD_DRAWS = 200
WORKLOAD_SEED = 16001
WORKLOAD_PULSES = 4
WORKLOAD_SAMPLES = 2500


def workload_centres(channel):
    return [600 + 8 * channel + 200 * index for index in range(WORKLOAD_PULSES)]


def run(case, eco=True):
    case.stimulus = make_cases.build_stimulus(case, random.Random(case.seed))
    case.result = pcu_model.run(case.stimulus, case.config, LANES, eco=eco)
    assert case.result.last_bind_slot < len(case.stimulus), case.name
    return case


def residual(line, clean):
    return max(abs(line[2] - clean[2]), abs(line[3] - clean[3]))


class Measure:
    def __init__(self, case):
        clean = make_cases.clean_stimulus(case)
        outputs = case.result.outputs
        spans = make_cases.pulse_spans(case)

        def slot(channel, m):
            return 4 * m + (channel - case.first_channel) % 4

        # per pulse, as the verification plan counts it
        self.flagged = []
        self.worst = []
        for channel, first, last in spans:
            lines = [(outputs[slot(channel, m)], clean[slot(channel, m)]) for m in range(first, last + 1)]
            lines = [(line, sample) for line, sample in lines if line[0]]
            self.flagged.append(any(line[4] for line, _ in lines))
            self.worst.append(max([residual(line, sample) for line, sample in lines if not line[4]], default=0))
        self.cancelled = [not flagged and worst <= make_cases.RESIDUAL_LIMIT
                          for flagged, worst in zip(self.flagged, self.worst)]

        # samples of the spans neither cancelled nor zeroed and flagged
        covered = sorted({(channel, m) for channel, first, last in spans for m in range(first, last + 1)})
        self.uncovered = 0
        self.largest = 0
        for channel, m in covered:
            line = outputs[slot(channel, m)]
            if not line[0]:
                continue
            if line[4]:
                self.uncovered += line[2] != 0 or line[3] != 0
                continue
            value = residual(line, clean[slot(channel, m)])
            self.largest = max(self.largest, value)
            self.uncovered += value > make_cases.RESIDUAL_LIMIT

        self.peaks = case.result.peaks
        self.unresolved = sum(peak.unresolved for peak in self.peaks)
        self.overflows = case.result.overflow_count


def train_case(draw, shared_phase):
    rng = random.Random(TRAIN_SEED + draw)
    offset = rng.uniform(-make_cases.OFFSET_RANGE, make_cases.OFFSET_RANGE)
    phases = [rng.random() for _ in range(TRAIN_PULSES)]
    if shared_phase:
        phases = [phases[0]] * TRAIN_PULSES
    centres = [TRAIN_FIRST + TRAIN_SPACING * index for index in range(TRAIN_PULSES)]
    pulses = [Pulse(0, centre, TRAIN_AMPLITUDE, offset, phase) for centre, phase in zip(centres, phases)]
    return make_cases.Case("train", TRAIN_SAMPLES, pulses, TRAIN_SEED + 50000 + draw)


def resolves_all(measure, case):
    found = sorted(peak.p for peak in measure.peaks if peak.channel == 0)
    centres = sorted(pulse.centre for pulse in case.pulses)
    return len(found) == len(centres) and all(abs(p - centre) < TRAIN_SPACING // 2
                                              for p, centre in zip(found, centres))


# Neighbours of opposite phase halfway between them leave a dip that the detector sees. This gives
# the largest distance from opposite phase, in turns, over the train's neighbours.
def opposition(case):
    distance = 0.0
    for before, after in zip(case.pulses, case.pulses[1:]):
        turns = before.offset_mhz / SAMPLE_RATE_MHZ * (after.centre - before.centre) + before.phase - after.phase
        distance = max(distance, abs(turns % 1.0 - 0.5))
    return distance


def trains():
    print("part 1: %d equal pulses of %d LSB, %d samples apart, one carrier, channel 0, ECO 1, "
          "%d draws from seed %d" % (TRAIN_PULSES, TRAIN_AMPLITUDE, TRAIN_SPACING, TRAIN_DRAWS, TRAIN_SEED))
    # the committed case, measured the same way
    case = run(make_cases.resolution())
    committed = Measure(case)
    print("committed resolution case: %d peaks, %d of %d cancelled, largest residual %d LSB, carrier %.3f MHz, "
          "opposition %.3f" % (len(committed.peaks), sum(committed.cancelled), len(case.pulses), committed.largest,
                               case.pulses[0].offset_mhz, opposition(case)))

    print("%-12s %9s %13s %13s %14s %13s %15s  %s" % ("phases", "all peaks", "all cancelled", "overflows",
                                                        "draws over 256", "largest (LSB)", "opposition", "peaks found"))
    for shared_phase, name in ((False, "independent"), (True, "equal")):
        resolved = 0
        all_cancelled = 0
        overflowed = 0
        residue = 0
        largest = 0
        peak_counts = collections.Counter()
        kept = []
        missed = []
        for draw in range(TRAIN_DRAWS):
            case = run(train_case(draw, shared_phase))
            measure = Measure(case)
            if resolves_all(measure, case):
                resolved += 1
                kept.append(opposition(case))
            else:
                missed.append(opposition(case))
            all_cancelled += all(measure.cancelled)
            overflowed += measure.overflows > 0
            residue += measure.uncovered > 0
            largest = max(largest, measure.largest)
            peak_counts[len(measure.peaks)] += 1
        counts = ", ".join("%d in %d" % (count, peak_counts[count]) for count in sorted(peak_counts))
        counts += " draws"
        span = " / ".join("%.3f" % value if value is not None else "-"
                          for value in (max(kept, default=None), min(missed, default=None)))
        print("%-12s %9d %13d %13d %14d %13d %15s  %s" % (name, resolved, all_cancelled, overflowed, residue, largest, span,
                                                           counts))
    print("overflows: draws with an overflow or an unresolved peak")
    print("largest: the largest residual of an unflagged sample in the spans, over all draws")
    print("opposition: the largest distance of neighbours from opposite phase halfway between them, in turns,")
    print("            as the most in a draw that resolves all peaks / the least in one that does not")


def workload_case(draw):
    rng = random.Random(WORKLOAD_SEED + draw)
    pulses = []
    for channel in range(4):
        offset = rng.uniform(-make_cases.OFFSET_RANGE, make_cases.OFFSET_RANGE)
        pulses += [Pulse(channel, centre, rng.uniform(*make_cases.CLOSE_AMPLITUDE), offset, rng.random())
                   for centre in workload_centres(channel)]
    return make_cases.Case("workload", WORKLOAD_SAMPLES, pulses, WORKLOAD_SEED + 50000 + draw)


def workloads():
    total = 4 * WORKLOAD_PULSES
    print()
    print("part 2: workload with independent phases, %d pulses a channel, ECO 1, %d draws from seed %d"
          % (WORKLOAD_PULSES, WORKLOAD_DRAWS, WORKLOAD_SEED))

    # the committed case, measured the same way
    committed = Measure(run(make_cases.workload()))
    print("committed workload: %d of %d cancelled, largest residual of a cancelled pulse %d LSB"
          % (sum(committed.cancelled), total, max(committed.worst)))

    histogram = collections.Counter()
    peak_counts = collections.Counter()
    overflowed = 0
    example = None
    release = 0
    for draw in range(WORKLOAD_DRAWS):
        release += all(Measure(run(workload_case(draw), eco=False)).cancelled)
        case = run(workload_case(draw))
        assert make_cases.largest_overlap([(0,) + span[1:] for span in make_cases.pulse_spans(case)]) == total
        measure = Measure(case)
        histogram[sum(measure.cancelled)] += 1
        peak_counts[len(measure.peaks)] += 1
        overflowed += measure.overflows > 0
        if example is None and not all(measure.cancelled):
            example = (draw, case, measure)

    print("draws cancelling all %d: %d of %d (release 1.2: %d)" % (total, histogram[total], WORKLOAD_DRAWS, release))
    print("least cancelled in a draw: %d" % min(histogram))
    print("draws with an overflow or an unresolved peak: %d" % overflowed)
    print("peaks found: " + ", ".join("%d in %d draws" % (count, peak_counts[count])
                                      for count in sorted(peak_counts, reverse=True)))
    print("pulses cancelled: " + ", ".join("%d in %d draws" % (count, histogram[count])
                                           for count in sorted(histogram, reverse=True)))
    if example is None:
        return
    draw, case, measure = example
    print("first failing draw: %d (seed %d, noise seed %d), %d of %d cancelled, %d peaks, %d unresolved"
          % (draw, WORKLOAD_SEED + draw, case.seed, sum(measure.cancelled), total, len(measure.peaks),
             measure.unresolved))
    print("%7s %6s %9s %10s %6s %9s %8s %13s" % ("channel", "centre", "amplitude", "offset_mhz", "phase",
                                                 "cancelled", "flagged", "largest (LSB)"))
    for index, pulse in enumerate(case.pulses):
        print("%7d %6d %9.1f %10.3f %6.3f %9s %8s %13d" % (
            pulse.channel, pulse.centre, pulse.amplitude, pulse.offset_mhz, pulse.phase,
            "yes" if measure.cancelled[index] else "no", "yes" if measure.flagged[index] else "no",
            measure.worst[index]))


def main():
    trains()
    workloads()


if __name__ == "__main__":
    main()
