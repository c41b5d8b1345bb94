#!/usr/bin/env python3
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import pcu_model
from pulses import Pulse

# crowds of distinct transponders, each group inside one replica span
DRAWS = 300
SEED = 17001
CROWDS = ((8, 82), (9, 78))
FIRST = 1000
AMPLITUDE = (850, 1000)
SAMPLES = 2600
LANE_COUNTS = (4, 7, 10)


def draw(index):
    rng = random.Random(SEED + index)
    count, spacing = rng.choice(CROWDS)
    channel = rng.randrange(4)
    carriers = rng.sample(range(-19, 20), count)
    pulses = [Pulse(channel, FIRST + spacing * k, rng.uniform(*AMPLITUDE), carriers[k], rng.random())
              for k in range(count)]
    return make_cases.Case("crowd_%d" % index, SAMPLES, pulses, SEED + DRAWS + index,
                           threshold=make_cases.EDGE_THRESHOLD)


def loose_samples(case, channel):
    # samples of the crowd's spans neither cancelled nor zeroed and flagged, split at the first peak
    clean = make_cases.clean_stimulus(case)
    first_peak = min(peak.p for peak in case.result.peaks if peak.channel == channel)
    spans = [span for span in make_cases.pulse_spans(case) if span[0] == channel]
    leading = trailing = 0
    worst = 0
    for m in range(min(s for _, s, _ in spans), max(e for _, _, e in spans) + 1):
        g = 4 * m + channel
        line = case.result.outputs[g]
        if line[4]:
            continue
        residual = max(abs(line[2] - clean[g][2]), abs(line[3] - clean[g][3]))
        if residual > make_cases.RESIDUAL_LIMIT:
            worst = max(worst, residual)
            if m < first_peak:
                leading += 1
            else:
                trailing += 1
    return leading, trailing, worst


def measure(index):
    outcome = []
    for eco in (False, True):
        case = draw(index)
        case.eco = eco
        case.stimulus = make_cases.build_stimulus(case, random.Random(case.seed))
        results = [pcu_model.run(case.stimulus, case.config, lanes, eco) for lanes in LANE_COUNTS]
        assert all(result.outputs == results[0].outputs for result in results), case.name
        case.result = results[0]
        outcome.append(loose_samples(case, case.pulses[0].channel))
    return index, outcome


def main():
    with multiprocessing.Pool(min(8, os.cpu_count() or 1)) as pool:
        outcomes = pool.map(measure, range(DRAWS))

    print("%d crowds of 8 pulses 82 samples or 9 pulses 78 samples apart, %d to %d LSB, distinct carriers,"
          % (DRAWS, *AMPLITUDE))
    print("THRESHOLD %d, seeds from %d, LANES %s with identical outputs"
          % (make_cases.EDGE_THRESHOLD, SEED, ", ".join(map(str, LANE_COUNTS))))
    for level, name in enumerate(("release 1.2", "ECO 1")):
        loose = [(index, outcome[level]) for index, outcome in outcomes if sum(outcome[level][:2])]
        leading = sum(1 for _, (lead, _, _) in loose if lead)
        trailing = sum(1 for _, (_, trail, _) in loose if trail)
        samples = sum(lead + trail for _, (lead, trail, _) in loose)
        worst = max((worst for _, (_, _, worst) in loose), default=0)
        print("%-12s %3d crowds leave samples neither cancelled nor flagged (%d before the first peak, %d after),"
              " %d samples, up to %d LSB" % (name, len(loose), leading, trailing, samples, worst))
        if level:
            for index, (lead, trail, worst) in loose:
                print("  draw %3d: %3d samples before the first peak, %3d after, up to %d LSB"
                      % (index, lead, trail, worst))


if __name__ == "__main__":
    main()
