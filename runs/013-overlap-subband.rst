===================================
Run 013: sub-band detection, failed
===================================

Each channel was split into 64 carrier bands of 0.64 MHz ahead of the
envelope, by a transform of 128 samples under a Gaussian window every 8
samples, so decimation by 8 stays. Each band had its own envelope, 32-tap
Gaussian matched filter and peak test, with a dead time of 21 decimated
samples a band and a peak kept only where it is at least as large as both
neighbouring bands. The band gave the coarse carrier. Two refinement
passes at detection then moved the time stamp and the carrier to the
pulse. Each pass derotates the window at the carrier and correlates it
with the template ``G[j]`` and with ``j * G[j]``. The ratio of the two
sums gives the time offset (real part) and the carrier offset (imaginary
part), while carriers 1 MHz away fall outside the template's band. The
estimate ran one more such pass and the existing amplitude and phase pass
in a context held 96 samples before the bind. The attempt ran in the
reference model only. The filter bank was modelled in floating point, so
its output was never defined bit-exact.

Detection by band works. Nine of ten groups of eight pulses were resolved,
and the refined time stamps fell within 2 samples of the pulse centres.
The misses, one pulse in a group each time, were not analysed further.
The attempt fails on size. A bank of 64 bands for four channels needs
about 24 butterflies a cycle and 256 matched-filter products a cycle. The filters hold about 164 kbit of state, and none of the nine
SRAMs has room for it, because the delay lines are full and the history
SRAM holds the correlator for the pair test.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Eight pulses 82 samples apart, distinct carriers on a 1 MHz grid, ten seeds
     - 9 of 10 resolved and unflagged, residual -38.0 to -45.5 dB. The
       tenth missed one pulse, unflagged, -9.4 dB
   * - Eight pulses 72 samples apart
     - 8 of 10 at -38.4 to -44.4 dB, two missed one pulse each, unflagged
   * - Nine pulses 72 samples apart
     - 8 of 10 flagged by exactly one overflow, two missed a pulse and
       were not flagged
   * - Existing cases
     - not run. The band detector replaces the envelope's peak test, so
       every replica moves to a refined time stamp and every case with
       pulses would change
   * - Estimate rate
     - 3 passes of 256 samples a pulse within 384 cycles, 2 contexts a
       channel
   * - State
     - band filters about 164 kbit in flip-flops (no spare SRAM words)
   * - Cells and placed area added (estimate)
     - filter bank and band filters above 300,000 cells, above 10 mm2,
       against 0.3 to 0.4 mm2 of free core area, with LANES 8 a further
       5,900 cells (0.10 mm2)

What was run: the model with the sub-band detector on the groups above.
Not run: the existing cases, a bit-exact form of the filter bank, and any
synthesis. The areas are estimates from 63.5 um2 a scan flip-flop and the
cells a lane of run 001.

The attempt was modelled beside the reference model, which keeps the frozen
method, and its code is not part of the repository.
