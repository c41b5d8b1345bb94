#!/usr/bin/env python3
"""Limits of the residual check: what a limit on each output sample zeroes, and what it lets through.

Every population runs once with ECO 1 less its residual check, at LANES 7, and the limits are then
applied to the output samples that a bound replica covers and that no window zeroes, as the check does:
- the one-carrier crowds of model/carrier_crowds.py (1,000 draws and 300 spread draws);
- the four resolved pulses of model/residual_resolved.py on 2 LSB rms noise, 50 seeds;
- the workload with independent phases of model/phase_draws.py (200 draws);
- four pulses a channel 208 samples apart, 800 to 900 LSB, one carrier a channel, independent phases,
  2 LSB rms noise (200 draws);
- the lone pulses and resolved pairs of model/crowd_check.py (800 draws).
A crowd fails when a sample of its spans is neither zeroed and flagged nor within 256 LSB of the clean
stream. The row 'mean' applies a limit of 240 on I or Q together with the mean of I^2 + Q^2 over the
sample and its channel's samples before and after it (those outside windows) beyond 252^2, without the
check's own limit of 256 and its mark; the last row is the check as built, from a second run of the
model with it (specification, ECO 1, Residual check).
The last lines give, over each population, the lowest output (larger of |I| and |Q|) of a crowd's
sample beyond 256 LSB and the highest output of a covered sample in a draw whose spans are all within
256 LSB, and the same for the root of the three-sample mean power.
"""
import collections
import math
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import carrier_crowds
import crowd_check
import make_cases
import pcu_model
import phase_draws
import residual_resolved
from pulses import Pulse

LIMITS = (240, 248, 252, 256)
BUILT_POWER = pcu_model.RESIDUAL_POWER
SPACED_SEED = 52000


def spaced(index):
    rng = random.Random(SPACED_SEED + index)
    pulses = []
    for channel in range(4):
        carrier = rng.uniform(-19, 19)
        pulses += [Pulse(channel, 600 + 8 * channel + 208 * k, rng.uniform(800, 900), carrier, rng.random())
                   for k in range(4)]
    return make_cases.Case("spaced", 2500, pulses, SPACED_SEED + 1000 + index)


class Covering(pcu_model.Pcu):
    # the model less its residual check, noting which output samples a bound replica covers
    def output(self, state, channel, m, result):
        saved = pcu_model.RESIDUAL_CHECK
        pcu_model.RESIDUAL_CHECK = 1 << 16
        try:
            line = super().output(state, channel, m, result)
        finally:
            pcu_model.RESIDUAL_CHECK = saved
        if any(peak.start <= m < peak.start + pcu_model.REPLICA_LENGTH for peak in state.replicas):
            self.covered.add((channel, m))
        if line[0] and not line[4]:
            self.cancelled[(channel, m)] = line[2] * line[2] + line[3] * line[3]
        return line


def build(job):
    population, index = job
    case = {"crowd": carrier_crowds.draw, "spread": carrier_crowds.spread,
            "resolved": lambda i: residual_resolved.case(2.0, 61000 + i), "phase": phase_draws.workload_case,
            "spaced": spaced, "quiet": crowd_check.quiet_case}[population](index)
    case.stimulus = make_cases.build_stimulus(case, random.Random(case.seed))
    model = Covering(case.config, 7, True)
    model.covered = set()
    model.cancelled = {}
    result = model.run(case.stimulus)
    clean = make_cases.clean_stimulus(case)
    samples = []
    # per sample of the spans: output, residual against the clean stream, covered, zeroed by a window
    for channel, first, last in make_cases.pulse_spans(case):
        for m in range(first, last + 1):
            g = 4 * m + (channel - case.first_channel) % 4
            line = result.outputs[g]
            if not line[0]:
                continue
            powers = [model.cancelled[(channel, k)] for k in (m - 1, m, m + 1) if (channel, k) in model.cancelled]
            mean = sum(powers) / len(powers) if powers else 0
            samples.append((max(abs(line[2]), abs(line[3])),
                            max(abs(line[2] - clean[g][2]), abs(line[3] - clean[g][3])),
                            (channel, m) in model.covered, bool(line[4]), mean))
    # the check as built: the samples that it zeroes, which no window zeroes
    built = pcu_model.run(case.stimulus, case.config, 7, True)
    index_of = 0
    marked = []
    for channel, first, last in make_cases.pulse_spans(case):
        for m in range(first, last + 1):
            g = 4 * m + (channel - case.first_channel) % 4
            if not result.outputs[g][0]:
                continue
            marked.append(samples[index_of] + (bool(built.outputs[g][4]) and not result.outputs[g][4],))
            index_of += 1
    spans = len(make_cases.pulse_spans(case))
    return population, index, marked, spans


def judge(samples, limit, power=None, built=False):
    loose = zeroed = 0
    for output, residual, covered, flagged, mean, checked in samples:
        if flagged:
            continue
        if checked if built else covered and output > limit and (power is None or mean > power):
            zeroed += 1
        elif residual > make_cases.RESIDUAL_LIMIT:
            loose += 1
    return loose, zeroed


def main():
    jobs = [("crowd", i) for i in range(carrier_crowds.DRAWS)] + [("spread", i) for i in range(carrier_crowds.SPREAD_DRAWS)]
    jobs += [("resolved", i) for i in range(50)] + [("phase", i) for i in range(phase_draws.WORKLOAD_DRAWS)]
    jobs += [("spaced", i) for i in range(200)]
    jobs += [("quiet", i) for i in range(crowd_check.SINGLE_DRAWS + crowd_check.PAIR_DRAWS)]
    with multiprocessing.Pool(min(10, os.cpu_count() or 1)) as pool:
        runs = pool.map(build, jobs, chunksize=4)
    by = collections.defaultdict(list)
    for population, index, samples, spans in runs:
        by[population].append(samples)

    print("%-6s %-34s %-34s %-26s %-24s %s" % ("limit", "one-carrier crowds failing", "resolved case, draws zeroed",
                                               "workload draws all kept", "208 apart, all kept", "lone and pairs zeroed"))
    rows = [(None, None, False)] + [(limit, None, False) for limit in LIMITS] + [(240, BUILT_POWER, False), (None, None, True)]
    for limit, power, built in rows:
        cut = limit if limit is not None else 1 << 16
        crowds = sum(1 for s in by["crowd"] if judge(s, cut, power, built)[0])
        spread = sum(1 for s in by["spread"] if judge(s, cut, power, built)[0])
        resolved = sum(1 for s in by["resolved"] if judge(s, cut, power, built)[1])
        # a draw cancels all its pulses when no sample of the spans is zeroed, flagged or beyond 256
        def kept(s):
            return not any(entry[3] for entry in s) and judge(s, cut, power, built) == (0, 0)
        phase = sum(1 for s in by["phase"] if kept(s))
        spaced_kept = sum(1 for s in by["spaced"] if kept(s))
        quiet = sum(1 for s in by["quiet"] if judge(s, cut, power, built)[1])
        print("%-6s %-34s %-34s %-26s %-24s %d of %d" % (
            "built" if built else "none" if limit is None else str(limit) if power is None else "mean",
            "%d of %d and %d of %d" % (crowds, len(by["crowd"]), spread, len(by["spread"])),
            "%d of %d" % (resolved, len(by["resolved"])), "%d of %d" % (phase, len(by["phase"])),
            "%d of %d" % (spaced_kept, len(by["spaced"])), quiet, len(by["quiet"])))

    beyond = [(output, mean) for population in ("crowd", "spread") for s in by[population]
              for output, residual, covered, flagged, mean, _ in s if not flagged and residual > make_cases.RESIDUAL_LIMIT]
    print("lowest output of a one-carrier crowd's sample beyond %d LSB: %d LSB; lowest root-mean power: %.1f LSB"
          % (make_cases.RESIDUAL_LIMIT, min(output for output, _ in beyond), math.sqrt(min(mean for _, mean in beyond))))
    for population, name in (("resolved", "the resolved case"), ("phase", "the workload"), ("spaced", "208 apart")):
        draws = [s for s in by[population] if not any(entry[3] for entry in s)
                 and all(entry[1] <= make_cases.RESIDUAL_LIMIT for entry in s)]
        highest = max((output for s in draws for output, _, covered, _, _, _ in s if covered), default=0)
        # the root-mean power of the samples that the limit of 240 alone would zero
        strongest = max((mean for s in draws for output, _, covered, _, mean, _ in s if covered and output > 240), default=0)
        print("highest output of a covered sample, draws of %s within %d LSB: %d LSB; highest root-mean power of"
              " one beyond 240 LSB: %.1f LSB (%d draws)"
              % (name, make_cases.RESIDUAL_LIMIT, highest, math.sqrt(strongest), len(draws)))


if __name__ == "__main__":
    main()
