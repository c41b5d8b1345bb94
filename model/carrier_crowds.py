#!/usr/bin/env python3
"""Figures of ECO 1's residual check: crowds whose pulses share one carrier, as from one transponder.

Each draw holds eight pulses 82 samples or nine pulses 78 samples apart from channel sample 1,000,
all on one carrier of the 1 MHz grid from -19 to +19 MHz, with amplitudes of 850 to 1,000 LSB and
independent uniform phases, on 2 LSB rms noise, at THRESHOLD 500. Each runs with ECO 1 at LANES 4, 7
and 10, whose outputs must be identical, and with ECO 1 less its residual check at LANES 7. A draw
fails when a sample of its pulse spans is neither zeroed and flagged nor within 256 LSB of the clean
stream. A second population holds eight to ten pulses 60 to 109 samples apart on one carrier. The
lone pulses and resolved pairs of model/crowd_check.py run too, for the samples that the residual
check zeroes among them.
"""
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import crowd_check
import crowd_edges
import make_cases
import pcu_model
from pulses import Pulse

DRAWS = 1000
SEED = 37000
SPREAD_DRAWS = 300
SPREAD_SEED = 39000


def draw(index):
    rng = random.Random(SEED + index)
    count, spacing = rng.choice(crowd_edges.CROWDS)
    return crowd(rng, "carrier_%d" % index, count, spacing, SEED + DRAWS + index)


def spread(index):
    rng = random.Random(SPREAD_SEED + index)
    return crowd(rng, "spread_%d" % index, rng.randrange(8, 11), rng.randrange(60, 110),
                 SPREAD_SEED + SPREAD_DRAWS + index)


def crowd(rng, name, count, spacing, seed):
    channel = rng.randrange(4)
    carrier = rng.randrange(-19, 20)
    pulses = [Pulse(channel, crowd_edges.FIRST + spacing * k, rng.uniform(*crowd_edges.AMPLITUDE), carrier,
                    rng.random()) for k in range(count)]
    return make_cases.Case(name, crowd_edges.SAMPLES, pulses, seed, threshold=make_cases.EDGE_THRESHOLD)


class WithoutCheck(pcu_model.Pcu):
    def output(self, state, channel, m, result):
        saved = pcu_model.RESIDUAL_CHECK
        pcu_model.RESIDUAL_CHECK = 1 << 16
        try:
            return super().output(state, channel, m, result)
        finally:
            pcu_model.RESIDUAL_CHECK = saved


class Counting(pcu_model.Pcu):
    def output(self, state, channel, m, result):
        line = super().output(state, channel, m, result)
        if line[4] and (state.window is None or not state.window[0] <= m <= state.window[1]) \
                and (state.crowd is None or not state.crowd[0] <= m <= state.crowd[1]):
            self.residual_zeroed += 1
        return line


def quiet(index):
    # the lone pulse or resolved pair of model/crowd_check.py, and the samples the residual check zeroes
    case = crowd_check.quiet_case(index)
    case.stimulus = make_cases.build_stimulus(case, random.Random(case.seed))
    model = Counting(case.config, 8, True)
    model.residual_zeroed = 0
    model.run(case.stimulus)
    return model.residual_zeroed


def measure(job):
    population, index = job
    if population == "quiet":
        return population, index, quiet(index)
    outcome = []
    for check in (False, True):
        case = (draw if population == "draw" else spread)(index)
        case.stimulus = make_cases.build_stimulus(case, random.Random(case.seed))
        if check:
            results = [pcu_model.run(case.stimulus, case.config, lanes, True) for lanes in crowd_edges.LANE_COUNTS]
            assert all(result.outputs == results[0].outputs for result in results), case.name
            case.result = results[0]
        else:
            case.result = WithoutCheck(case.config, 7, True).run(case.stimulus)
        lead, trail, worst = crowd_edges.loose_samples(case, case.pulses[0].channel)
        outcome.append((lead + trail, worst))
    return population, index, outcome


def main():
    jobs = [("draw", index) for index in range(DRAWS)] + [("spread", index) for index in range(SPREAD_DRAWS)]
    jobs += [("quiet", index) for index in range(crowd_check.SINGLE_DRAWS + crowd_check.PAIR_DRAWS)]
    with multiprocessing.Pool(min(12, os.cpu_count() or 1)) as pool:
        outcomes = pool.map(measure, jobs)

    for population, title in (("draw", "%d crowds of 8 pulses 82 samples or 9 pulses 78 samples apart" % DRAWS),
                              ("spread", "%d crowds of 8 to 10 pulses 60 to 109 samples apart" % SPREAD_DRAWS)):
        print("%s, one carrier a crowd, %d to %d LSB, THRESHOLD %d" % (title, *crowd_edges.AMPLITUDE,
                                                                         make_cases.EDGE_THRESHOLD))
        rows = [outcome for name, _, outcome in outcomes if name == population]
        for level, name in enumerate(("without the residual check", "ECO 1, LANES 4, 7 and 10")):
            loose = [row[level] for row in rows if row[level][0]]
            print("  %-26s %4d crowds leave samples neither cancelled nor flagged, %d samples, up to %d LSB"
                  % (name, len(loose), sum(count for count, _ in loose), max((w for _, w in loose), default=0)))
    zeroed = [outcome for name, _, outcome in outcomes if name == "quiet"]
    print("lone pulses and pairs of model/crowd_check.py, %d draws: %d with a sample zeroed by the residual check,"
          " %d samples" % (len(zeroed), sum(1 for count in zeroed if count), sum(zeroed)))


if __name__ == "__main__":
    main()
