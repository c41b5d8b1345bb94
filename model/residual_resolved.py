#!/usr/bin/env python3
"""Four resolved pulses on one carrier, which the residual check must leave alone.

Channel 3 carries four pulses 208 samples apart on +14 MHz, at THRESHOLD 500, ALPHA 0x40, every lane
enabled and RECORD_LIMIT 16; channels 0 to 2 carry zeros. The detector finds four peaks, none an
overflow or unresolved, all four are bound, no crowd window opens, and the plan counts every sample of
the spans as cancelled (within 256 LSB of the clean stream). The check passes when, in addition, no
sample of the spans is zeroed and flagged, without noise and on 2 LSB rms noise of ten seeds, at
LANES 4, 7 and 10. It exits 3 otherwise, and 1 on an error of its own.

With --without-check the residual check is left out of the model, and the case must pass.
"""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import pcu_model
from pulses import Pulse

CHANNEL = 3
CARRIER_MHZ = 14.0
# centre (channel sample), amplitude (LSB), phase (turns)
PULSES = ((1001, 882.5, 0.953), (1209, 897.4, 0.986), (1417, 898.0, 0.665), (1625, 815.1, 0.181))
PEAKS = [1016, 1192, 1424, 1624]
SAMPLES = 2600
NOISE_SEEDS = range(61000, 61010)
LANE_COUNTS = (4, 7, 10)


def case(noise, seed):
    pulses = [Pulse(CHANNEL, centre, amplitude, CARRIER_MHZ, phase) for centre, amplitude, phase in PULSES]
    return make_cases.Case("residual_resolved", SAMPLES, pulses, seed, threshold=500, noise=noise)


def measure(noise, seed, lanes):
    this = case(noise, seed)
    this.stimulus = make_cases.build_stimulus(this, random.Random(this.seed))
    result = pcu_model.run(this.stimulus, this.config, lanes, eco=True)
    clean = make_cases.clean_stimulus(this)
    faults = []
    peaks = sorted(peak.p for peak in result.peaks if peak.channel == CHANNEL)
    if peaks != PEAKS:
        faults.append("peaks at %s, not %s" % (peaks, PEAKS))
    if any(peak.overflow or peak.unresolved for peak in result.peaks):
        faults.append("a peak is an overflow or unresolved")
    if any(peak.channel != CHANNEL for peak in result.peaks):
        faults.append("a peak on another channel")
    zeroed = []
    beyond = []
    for channel, first, last in make_cases.pulse_spans(this):
        for m in range(first, last + 1):
            g = 4 * m + channel
            line = result.outputs[g]
            if line[4]:
                zeroed.append(m)
            elif max(abs(line[2] - clean[g][2]), abs(line[3] - clean[g][3])) > make_cases.RESIDUAL_LIMIT:
                beyond.append(m)
    if beyond:
        faults.append("%d samples beyond %d LSB, the first at %d" % (len(beyond), make_cases.RESIDUAL_LIMIT, beyond[0]))
    if zeroed:
        faults.append("%d samples zeroed and flagged: %s" % (len(set(zeroed)), ", ".join(map(str, sorted(set(zeroed))[:8]))))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--without-check", action="store_true", help="leave the residual check out of the model")
    args = parser.parse_args()
    if args.without_check:
        pcu_model.RESIDUAL_CHECK = 1 << 16
    failed = 0
    for noise, seeds in ((0.0, [1]), (2.0, NOISE_SEEDS)):
        for seed in seeds:
            for lanes in LANE_COUNTS:
                faults = measure(noise, seed, lanes)
                name = "noise %.0f LSB rms, seed %d, LANES %d" % (noise, seed, lanes)
                if faults:
                    failed += 1
                    print("FAIL  %s: %s" % (name, "; ".join(faults)))
                else:
                    print("PASS  %s" % name)
    total = len(LANE_COUNTS) * (1 + len(NOISE_SEEDS))
    print("residual_resolved: %d of %d runs failed" % (failed, total))
    return 3 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
