#!/usr/bin/env python3
"""Figures of ECO 1's crowd check: random crowds, and lone pulses and pairs that it must leave alone.

Crowds are drawn as in model/crowd_edges.py but 1,000 of them. Each runs three ways at LANES 8:
release 1.2, ECO 1 without its crowd windows, and ECO 1. A crowd fails when a sample of its pulse
spans is neither zeroed and flagged nor within 256 LSB of the clean stream. Lone pulses and pairs
run with ECO 1 alone; for them the script counts the stretches sent and the largest excess, how far
a checked stretch reaches past what the run's peaks explain (the check sends it above 3).
"""
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import crowd_edges
import make_cases
import pcu_model
from pulses import Pulse

CROWD_DRAWS = 1000
CROWD_SEED = 31000
SINGLE_DRAWS = 400
PAIR_DRAWS = 400
QUIET_SEED = 32000
THRESHOLDS = (100, 400, 500, 1000)


def crowd(index):
    rng = random.Random(CROWD_SEED + index)
    count, spacing = rng.choice(crowd_edges.CROWDS)
    channel = rng.randrange(4)
    carriers = rng.sample(range(-19, 20), count)
    pulses = [Pulse(channel, crowd_edges.FIRST + spacing * k, rng.uniform(*crowd_edges.AMPLITUDE), carriers[k],
                    rng.random()) for k in range(count)]
    return make_cases.Case("crowd_%d" % index, crowd_edges.SAMPLES, pulses, CROWD_SEED + CROWD_DRAWS + index,
                           threshold=make_cases.EDGE_THRESHOLD)


def measure_crowd(index):
    outcome = []
    for level in ("release", "window", "eco"):
        case = crowd(index)
        case.stimulus = make_cases.build_stimulus(case, random.Random(case.seed))
        model = pcu_model.Pcu(case.config, 8, level != "release")
        if level == "window":
            model.join_crowd = lambda state, start, end: None
        model.crowd_excess = []
        case.result = model.run(case.stimulus)
        lead, trail, worst = crowd_edges.loose_samples(case, case.pulses[0].channel)
        outcome.append((lead + trail, worst))
    return outcome, max(model.crowd_excess)


def quiet_case(index):
    # a lone pulse (even index) or a resolved pair, 248 to 624 samples apart
    rng = random.Random(QUIET_SEED + index)
    channel = rng.randrange(4)
    threshold = rng.choice(THRESHOLDS)
    if index % 2 == 0:
        pulses = [Pulse(channel, 1000 + rng.randrange(8), rng.uniform(80, 2000), rng.uniform(-20, 20), rng.random())]
    else:
        amplitude = rng.uniform(500, 1000)
        ratio = rng.choice((1, 1.5, 2, 1 / 1.5, 0.5))
        carrier = rng.randrange(-19, 20)
        other = max(-19, min(19, carrier + rng.choice((-1, 1)) * rng.choice(range(0, 39, 2))))
        pulses = [Pulse(channel, 1000, amplitude, carrier, rng.random()),
                  Pulse(channel, 1000 + rng.randrange(248, 625), amplitude * ratio, other, rng.random())]
    return make_cases.Case("quiet_%d" % index, 2400, pulses, QUIET_SEED + 5000 + index, threshold=threshold)


def quiet(index):
    case = quiet_case(index)
    pulses = case.pulses
    case.stimulus = make_cases.build_stimulus(case, random.Random(case.seed))
    model = pcu_model.Pcu(case.config, 8, True)
    model.crowd_excess = []
    sent = []
    join = model.join_crowd
    model.join_crowd = lambda state, start, end: (sent.append((start, end)), join(state, start, end))
    result = model.run(case.stimulus)
    found = len(result.peaks) == len(pulses)
    return index % 2, found, len(sent), max(model.crowd_excess, default=None)


def main():
    with multiprocessing.Pool(min(8, os.cpu_count() or 1)) as pool:
        measured = pool.map(measure_crowd, range(CROWD_DRAWS))
        crowds = [outcome for outcome, _ in measured]
        quiets = pool.map(quiet, range(SINGLE_DRAWS + PAIR_DRAWS))

    print("%d crowds of 8 pulses 82 samples or 9 pulses 78 samples apart, %d to %d LSB, distinct carriers, "
          "THRESHOLD %d, seeds from %d, LANES 8" % (CROWD_DRAWS, *crowd_edges.AMPLITUDE, make_cases.EDGE_THRESHOLD,
                                                   CROWD_SEED))
    for level, name in enumerate(("release 1.2", "ECO 1 without crowd windows", "ECO 1")):
        failing = [outcome[level] for outcome in crowds if outcome[level][0]]
        print("%-28s %4d crowds leave samples neither cancelled nor flagged, %d samples, up to %d LSB"
              % (name, len(failing), sum(count for count, _ in failing), max((w for _, w in failing), default=0)))
    print("largest excess of a crowd's run in ECO 1: at least %d" % min(excess for _, excess in measured))
    for kind, name in ((0, "lone pulses, 80 to 2,000 LSB"), (1, "pairs 248 to 624 samples apart")):
        rows = [row for row in quiets if row[0] == kind]
        print("%-34s %3d draws at THRESHOLD %s: %d with every pulse detected, %d stretches sent, largest excess %d"
              % (name, len(rows), "/".join(map(str, THRESHOLDS)), sum(1 for row in rows if row[1]),
                 sum(row[2] for row in rows), max(row[3] for row in rows if row[3] is not None)))


if __name__ == "__main__":
    main()
