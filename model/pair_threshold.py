#!/usr/bin/env python3
# Finds the amplitudes of the first pulses of the case pair_threshold (model/make_cases.py): for
# each of channels 0 to 2, the amplitude at which the channel's correlator value PAIR_DELAYS[channel]
# decimated samples before the second pulse's peak equals the case's THRESHOLD, on the case's noise.
# Prints the amplitudes for make_cases.PAIR_THRESHOLD_AMPLITUDES.
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import pcu_model


def earlier_values(amplitudes):
    case = make_cases.pair_threshold(amplitudes)
    case.eco = True
    case.stimulus = make_cases.build_stimulus(case, random.Random(case.seed))
    model = make_cases.CorrelatorRecord(case.config, 7, True)
    model.correlators = {}
    result = model.run(case.stimulus)
    values = []
    for channel, delay in enumerate(pcu_model.PAIR_DELAYS):
        q = max(peak.q for peak in result.peaks if peak.channel == channel)
        values.append(model.correlators[channel][q - delay])
    return values


def search():
    amplitudes = [700.0, 700.0, 700.0]
    for channel in range(3):
        low, high = 400.0, 1000.0
        for _ in range(40):
            amplitudes[channel] = (low + high) / 2
            value = earlier_values(amplitudes)[channel]
            if value == make_cases.PAIR_THRESHOLD:
                break
            if value < make_cases.PAIR_THRESHOLD:
                low = amplitudes[channel]
            else:
                high = amplitudes[channel]
        else:
            raise SystemExit("channel %d: no amplitude gives %d" % (channel, make_cases.PAIR_THRESHOLD))
    return amplitudes


if __name__ == "__main__":
    found = search()
    print("PAIR_THRESHOLD_AMPLITUDES = (%s)" % ", ".join(repr(amplitude) for amplitude in found))
    print("earlier correlator values:", earlier_values(found))
