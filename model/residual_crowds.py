#!/usr/bin/env python3
"""Figures of ECO 1's residual check on crowds and on resolved pulses (specification, ECO 1, Residual check).

Cases, each at THRESHOLD, ALPHA 0x40, every lane enabled and RECORD_LIMIT 16, with zeros on the other
channels:
- crowd: five pulses on channel 1, 65 samples apart, on three carriers, inside full scale, THRESHOLD 510,
  no noise. The detector finds one peak, at p = 1208, which is bound; a crowd window zeroes part of the
  span, and the residual check must zero and flag the rest of what the replica leaves beyond 256 LSB.
- clipped: seven pulses on channel 0, 88 samples apart, on +17 MHz, whose sum clips the input,
  THRESHOLD 1029, no noise. The detector finds three peaks, all bound, and no window opens.
- spaced: four pulses on channel 0, 208 samples apart, on +3 MHz, THRESHOLD 500, without noise and on
  2 LSB rms noise. The detector finds four peaks, all bound, no window opens, and every sample of the
  spans is within 256 LSB of the clean stream: the check must zero none.

Populations, each run once with ECO 1 at LANES 7, and once with ECO 1 less its residual check:
- random crowds in one channel: 5 to 10 pulses 60 to 109 samples apart from channel sample 1,000, on one
  to three carriers of the 1 MHz grid from -19 to +19 MHz, independent phases, THRESHOLD 200 to 1,500,
  1 to 4 LSB rms noise; amplitudes of 300 to 2,000 LSB, scaled down together where their noiseless sum
  leaves full scale ('inside') or kept as drawn, so that the sum may clip ('clipping');
- the spaced case on 2 LSB rms noise of other seeds;
- four pulses a channel 208 samples apart, one carrier a channel, 800 to 900 LSB, independent phases,
  2 LSB rms noise, THRESHOLD 500.
A crowd fails when a sample of its spans is neither zeroed and flagged nor within 256 LSB of the clean
stream; a draw of resolved pulses keeps its pulses when no sample of the spans is zeroed and flagged
and none is beyond 256 LSB. Two sets of seeds are drawn: the first set chose the check's limits, the
second was drawn after them.

With --cases the script checks the three cases alone, at LANES 4, 7 and 10, and exits 3 when one fails.
With --mean-limit N the check's mean limit is N LSB in place of 252, to show what another limit gives.
"""
import argparse
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import pcu_model
from pulses import Pulse

SAMPLES = 2600
LANE_COUNTS = (4, 7, 10)

# centre (channel sample), amplitude (LSB), carrier (MHz), phase (turns)
CROWD = ((1000, 943.0, -19, 0.173), (1065, 953.3, -2, 0.670), (1130, 912.2, -19, 0.172),
         (1195, 989.0, -16, 0.411), (1260, 1032.9, -16, 0.875))
CROWD_CHANNEL = 1
CROWD_THRESHOLD = 510
CROWD_PEAKS = [1208]

CLIPPED_AMPLITUDES = (1606.8, 1574.7, 1651.2, 1422.5, 1581.0, 1674.6, 1419.6)
CLIPPED_PHASES = (0.407, 0.997, 0.037, 0.386, 0.855, 0.930, 0.494)
CLIPPED_SPACING = 88
CLIPPED_CARRIER = 17
CLIPPED_THRESHOLD = 1029
CLIPPED_PEAKS = [1024, 1264, 1496]

# centre (channel sample), amplitude (LSB), phase (turns)
SPACED = ((1000, 810.1, 0.561), (1208, 876.4, 0.242), (1416, 890.1, 0.656), (1624, 892.2, 0.321))
SPACED_CARRIER = 3
SPACED_THRESHOLD = 500
SPACED_PEAKS = [1000, 1224, 1400, 1624]
SPACED_NOISE_SEED = 62000

# seeds of the populations, first and second set: random crowds inside full scale and clipping (the
# draw's seed and its noise's), the spaced case's noise, and four a channel (the draw's and its noise's)
SETS = ({"inside": (90000, 93000, 1000), "clipping": (91000, 92000, 300), "noise": (96000, None, 50),
         "four": (94000, 95000, 200)},
        {"inside": (600000, 700000, 2000), "clipping": (610000, 710000, 600), "noise": (620000, None, 200),
         "four": (630000, 730000, 200)})


def crowd_case():
    pulses = [Pulse(CROWD_CHANNEL, c, a, f, p) for c, a, f, p in CROWD]
    return make_cases.Case("residual_crowd", SAMPLES, pulses, 62101, threshold=CROWD_THRESHOLD, noise=0.0)


def clipped_case():
    pulses = [Pulse(0, 1000 + CLIPPED_SPACING * k, a, CLIPPED_CARRIER, p)
              for k, (a, p) in enumerate(zip(CLIPPED_AMPLITUDES, CLIPPED_PHASES))]
    return make_cases.Case("residual_clipped", SAMPLES, pulses, 62102, threshold=CLIPPED_THRESHOLD, noise=0.0)


def spaced_case(noise=0.0, seed=62103):
    pulses = [Pulse(0, c, a, SPACED_CARRIER, p) for c, a, p in SPACED]
    return make_cases.Case("residual_spaced", SAMPLES, pulses, seed, threshold=SPACED_THRESHOLD, noise=noise)


def random_crowd(seed, noise_seed, clipping):
    rng = random.Random(seed)
    count = rng.randint(5, 10)
    spacing = rng.randint(60, 109)
    carriers = rng.sample(range(-19, 20), rng.randint(1, 3))
    channel = rng.randrange(4)
    threshold = rng.randint(200, 1500)
    noise = rng.uniform(1, 4)
    amplitudes = [rng.uniform(300, 2000) for _ in range(count)]
    pulses = [Pulse(channel, 1000 + spacing * k, amplitudes[k], rng.choice(carriers), rng.random())
              for k in range(count)]
    if not clipping:
        largest = 0.0
        for n in range(600, 1000 + spacing * count + 400):
            values = [pulse.value(n) for pulse in pulses]
            largest = max(largest, abs(sum(v[0] for v in values)), abs(sum(v[1] for v in values)))
        scale = min(1.0, 2040.0 / largest)
        for pulse in pulses:
            pulse.amplitude *= scale
    return make_cases.Case("crowd", SAMPLES, pulses, noise_seed, threshold=threshold, noise=noise)


def four_a_channel(seed, noise_seed):
    rng = random.Random(seed)
    pulses = []
    for channel in range(4):
        carrier = rng.randrange(-19, 20)
        pulses += [Pulse(channel, 600 + 8 * channel + 208 * k, rng.uniform(800, 900), carrier, rng.random())
                   for k in range(4)]
    return make_cases.Case("spaced", 2500, pulses, noise_seed, threshold=SPACED_THRESHOLD)


def run_model(case, lanes, check):
    saved = pcu_model.RESIDUAL_CHECK
    if not check:
        pcu_model.RESIDUAL_CHECK = 1 << 16
    try:
        return pcu_model.run(case.stimulus, case.config, lanes, eco=True)
    finally:
        pcu_model.RESIDUAL_CHECK = saved


def judge(case, result):
    # samples of the spans neither zeroed and flagged nor within 256 LSB, the largest residual of
    # those, and the samples zeroed and flagged
    clean = make_cases.clean_stimulus(case)
    loose = worst = flagged = 0
    seen = set()
    for channel, first, last in make_cases.pulse_spans(case):
        for m in range(first, last + 1):
            if (channel, m) in seen:
                continue
            seen.add((channel, m))
            g = 4 * m + (channel - case.first_channel) % 4
            line = result.outputs[g]
            if not line[0]:
                continue
            if line[4]:
                flagged += 1
                continue
            residual = max(abs(line[2] - clean[g][2]), abs(line[3] - clean[g][3]))
            if residual > make_cases.RESIDUAL_LIMIT:
                loose += 1
                worst = max(worst, residual)
    return loose, worst, flagged


def measure(job):
    kind, seed, noise_seed = job
    if kind in ("inside", "clipping"):
        case = random_crowd(seed, noise_seed, kind == "clipping")
    elif kind == "noise":
        case = spaced_case(make_cases.NOISE_RMS, seed)
    else:
        case = four_a_channel(seed, noise_seed)
    case.stimulus = make_cases.build_stimulus(case, random.Random(case.seed))
    return kind, [judge(case, run_model(case, 7, check)) for check in (True, False)]


def check_cases():
    faults = []
    for case, peaks, kept in ((crowd_case(), CROWD_PEAKS, False), (clipped_case(), CLIPPED_PEAKS, False),
                              (spaced_case(), SPACED_PEAKS, True),
                              (spaced_case(make_cases.NOISE_RMS, SPACED_NOISE_SEED), SPACED_PEAKS, True)):
        case.stimulus = make_cases.build_stimulus(case, random.Random(case.seed))
        results = [run_model(case, lanes, True) for lanes in LANE_COUNTS]
        if any(result.outputs != results[0].outputs for result in results):
            faults.append("%s: the output changes with LANES" % case.name)
        result = results[0]
        found = sorted(peak.p for peak in result.peaks)
        if found != peaks or any(peak.overflow or peak.unresolved for peak in result.peaks):
            faults.append("%s: peaks %s, not %s all bound" % (case.name, found, peaks))
        loose, worst, flagged = judge(case, result)
        without = judge(case, run_model(case, 7, False))
        print("%-16s noise %.0f: %4d samples flagged, %d neither cancelled nor flagged (without the check: %d, up to %d LSB)"
              % (case.name, case.noise, flagged, loose, without[0], without[1]))
        if loose or (kept and flagged):
            faults.append("%s: %d samples flagged, %d neither cancelled nor flagged" % (case.name, flagged, loose))
    for fault in faults:
        print("FAIL " + fault)
    return 3 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", action="store_true", help="check the three cases alone")
    parser.add_argument("--mean-limit", type=int, help="the mean's limit in LSB in place of the built one")
    args = parser.parse_args()
    if args.mean_limit:
        pcu_model.RESIDUAL_POWER = args.mean_limit * args.mean_limit
        print("mean limit %d LSB, not as built" % args.mean_limit)
    if args.cases:
        return check_cases()
    check_cases()
    for number, seeds in enumerate(SETS, 1):
        jobs = []
        for kind, (first, noise_first, count) in seeds.items():
            jobs += [(kind, first + index, None if noise_first is None else noise_first + index) for index in range(count)]
        with multiprocessing.Pool(min(12, os.cpu_count() or 1)) as pool:
            outcomes = pool.map(measure, jobs, chunksize=4)
        print("set %d" % number)
        for kind, title in (("inside", "random crowds inside full scale"), ("clipping", "random crowds that may clip")):
            rows = [row for name, row in outcomes if name == kind]
            for level, name in enumerate(("with the check", "without it")):
                failing = [row[level] for row in rows if row[level][0]]
                print("  %-34s %-15s %4d of %4d leave samples neither cancelled nor flagged, %d samples, up to %d LSB"
                      % (title, name, len(failing), len(rows), sum(f[0] for f in failing),
                         max((f[1] for f in failing), default=0)))
        for kind, title in (("noise", "spaced case on 2 LSB rms noise"), ("four", "four a channel 208 apart")):
            rows = [row for name, row in outcomes if name == kind]
            for level, name in enumerate(("with the check", "without it")):
                kept = sum(1 for row in rows if row[level][0] == 0 and row[level][2] == 0)
                print("  %-34s %-15s %4d of %4d keep every pulse" % (title, name, kept, len(rows)))
            lost = sum(1 for row in rows if row[1][0] == 0 and row[1][2] == 0 and row[0][2] > 0)
            print("  %-34s %d draws kept without the check lose samples to it" % (title, lost))
    return 0


if __name__ == "__main__":
    sys.exit(main())
