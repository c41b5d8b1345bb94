import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_tables import SAMPLE_RATE_MHZ, SIGMA, round_away

CHANNELS = 4
PULSE_REACH = 6 * SIGMA


class Pulse:
    def __init__(self, channel, centre, amplitude, offset_mhz=0.0, phase=0.0):
        self.channel = channel
        self.centre = centre
        self.amplitude = amplitude
        self.offset_mhz = offset_mhz
        self.phase = phase

    def value(self, n):
        envelope = self.amplitude * math.exp(-(n - self.centre) ** 2 / (2 * SIGMA * SIGMA))
        angle = 2 * math.pi * (self.offset_mhz / SAMPLE_RATE_MHZ * (n - self.centre) + self.phase)
        return envelope * math.cos(angle), envelope * math.sin(angle)


def quantize(value):
    return max(-2048, min(2047, round_away(value)))


def channel_streams(samples, pulses, noise_rms, rng):
    streams = []
    for _ in range(CHANNELS):
        streams.append([[rng.gauss(0.0, noise_rms), rng.gauss(0.0, noise_rms)] for _ in range(samples)]
                       if noise_rms > 0 else [[0.0, 0.0] for _ in range(samples)])

    for pulse in pulses:
        first = max(0, int(pulse.centre - PULSE_REACH))
        last = min(samples - 1, int(pulse.centre + PULSE_REACH) + 1)
        for n in range(first, last + 1):
            real, imag = pulse.value(n)
            streams[pulse.channel][n][0] += real
            streams[pulse.channel][n][1] += imag

    return [[(quantize(i), quantize(q)) for i, q in stream] for stream in streams]


def interleave(streams, first_channel=0):
    samples = len(streams[0])
    lines = []
    for g in range(CHANNELS * samples):
        channel = (first_channel + g) % CHANNELS
        i, q = streams[channel][g // CHANNELS]
        lines.append((1, channel, i, q))
    return lines


def clean_pulse_energy(pulse, first, last):
    total = 0.0
    for n in range(first, last + 1):
        real, imag = pulse.value(n)
        total += real * real + imag * imag
    return total
