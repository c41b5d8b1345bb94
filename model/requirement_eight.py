import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import pcu_model
from pulses import Pulse

# requirement 4: eight overlapping pulses in one channel are cancelled, and a ninth is flagged.
# Eight replicas of 640 samples overlap only if their centres lie within 640 samples, so the
# pulses here are 82 samples (2 us) apart on channel 0, from distinct transponders.


def pulses(count, rng):
    return [Pulse(0, 600 + 82 * index, rng.uniform(850, 1000), rng.uniform(-19.0, 19.0), rng.random())
            for index in range(count)]


def run(count):
    rng = random.Random(9001 + count)
    case = make_cases.Case("eight", 2600, pulses(count, rng), 9100 + count)
    stimulus = make_cases.build_stimulus(case, rng)
    return pcu_model.run(stimulus, case.config, 7)


def main():
    failures = []

    result = run(8)
    peaks = [peak for peak in result.peaks if peak.channel == 0]
    print("eight pulses: %d peaks, %d overflows, overlap %d" % (len(peaks), result.overflow_count, result.overlap))
    if len(peaks) != 8 or result.overflow_count != 0:
        failures.append("eight overlapping pulses on one channel give %d peaks, not 8" % len(peaks))

    result = run(9)
    blanked = sum(line[4] for line in result.outputs)
    print("nine pulses: %d overflows, %d samples flagged" % (result.overflow_count, blanked))
    if result.overflow_count == 0 or blanked == 0:
        failures.append("nine overlapping pulses on one channel are not flagged")

    for failure in failures:
        print("FAIL " + failure)
    print("%d of 2 failed" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
