=================================================
Run 014: resolution on demand, works in the model
=================================================

The envelope detector stays as it is and marks a group of pulses. Each
channel's time axis is cut into windows of 256 samples centred on
multiples of 128. A peak ``p`` asks for the windows centred from
``p - 448`` to ``p + 320`` that no earlier peak asked for, and each is
read from the delay line as soon as it is complete. The window is
correlated with the template at 128 carriers 0.32 MHz apart. Every local
maximum within 1/16 of the largest, and above the detector threshold times
2048, is a carrier. A refinement pass then derotates the window at the
carrier and correlates it with the template ``G[j]`` and with
``j * G[j]``. The real part of the ratio of the two sums gives the time
offset, the imaginary part the carrier offset, and carriers 1 MHz away
fall outside the template's band. A carrier that lands within 96 samples
of the window centre gets a second pass and is kept if it ends within 80
samples. One that lies beyond the window asks for the next window. Two
results within 128 samples and 0.25 MHz are one pulse.

When the windows from ``p - 320`` to ``p + 64`` show one carrier, the peak
takes the existing path (context at ``p + 400``, lag-one estimate), so
single-carrier traffic is cancelled bit for bit as before. A second
carrier makes every pulse of the group a component with its own time
stamp. Its context is taken at ``t + 604``, where one pass gives the
amplitude and phase and a last carrier step, and released at the bind at
``t + 700``. With two contexts a channel, a third pulse within 96 samples
finds none and is zeroed and flagged. A ninth pulse finds no lane slot at
LANES 8 and is zeroed and flagged.

.. list-table::
   :header-rows: 1

   * - Case (one channel, carriers distinct on a 1 MHz grid)
     - Existing design, LANES 7
     - Resolution on demand, LANES 8
   * - Eight pulses 82 samples apart, ten seeds
     - 2 replicas, residual 0.0 dB, unflagged
     - 10 of 10 resolved and unflagged, residual -38.2 to -45.5 dB
   * - The same pulses one at a time
     - -30.1 to -30.5 dB (five seeds)
     - 
   * - Eight pulses 72 samples apart, ten seeds
     - 
     - 10 of 10, residual -38.0 to -45.6 dB
   * - Nine pulses 72 samples apart, ten seeds
     - not flagged
     - 10 of 10 flagged, exactly one overflow each
   * - Eight on adjacent carriers 1 MHz apart, five seeds
     - 
     - 5 of 5, -32.1 to -38.9 dB (alone -30.1 to -30.5 dB)
   * - Adjacent carriers 0.75 MHz and 0.5 MHz apart
     - 
     - 5 of 5 at -30.3 to -33.3 dB, and 3 of 5 (two groups miss one or two
       pulses, unflagged)
   * - Every other pulse weaker by 4, 6, 10 and 30 in amplitude
     - 
     - 5 of 5, 5 of 5, 1 of 5 and 0 of 5 (weak pulses missed, unflagged)
   * - Four coincident pairs 164 samples apart
     - 
     - 5 of 5, -37.8 to -44.6 dB
   * - Eight pulses 40 and 24 samples apart
     - 
     - 2 and 4 pulses a group zeroed and flagged for want of a context
   * - model/test_model.py with the committed cases, at LANES 4
     - 0 of 10 failed (5 s)
     - 0 of 10 failed, all eight cases bit for bit (28 s)

The residual is the output energy over the group's span against the input
energy. Resolved groups cancel 8 to 15 dB deeper than the same pulses
alone in the existing design, because the refined time stamp is within a
sample of the pulse centre, where the decimated peak is within 4.

The method fails on rate and size. The figures below are estimates from
runs 001 and 010, with 63.5 um2 a scan flip-flop, 15.2 um2 a synthesized
cell and 1.26 from synthesized to placed area.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - Windows a group of eight pulses
     - 6 to 9, at most one a channel every 128 samples
   * - Delay-line reads a group of eight, estimates included
     - 12,000 to 13,600 samples in 750 to 1,040 samples' time, 3.3 to 4.1
       a cycle against 3.5 free a channel. Taking the first pass from a
       second transform of ``j * G[j] * x`` would bring it near 1.8
   * - Time from detection to the first replica
     - windows are due from ``p + 136``, components bind from ``t + 700``.
       A pulse more than 284 samples before ``p`` in a group that shows
       its second carrier only at ``p + 320`` misses its context and is
       flagged
   * - State, all in flip-flops (the delay lines are full and the history
       SRAM holds the pair test's correlator)
     - transform 127 complex words, 5.1 kbit. Window results 16 entries of
       40 bits a channel, 2.6 kbit. Queue 8 entries of 42 bits a channel,
       1.3 kbit
   * - Transform, 128 points, streaming, shared by the four channels
     - 17,000 cells, 0.45 mm2
   * - Estimator passes at the rate above, pooled over the channels (8
       engines for 4 today), second accumulators and dividers
     - 36,000 cells, 0.55 mm2
   * - Window results and queues
     - 6,000 cells, 0.30 mm2
   * - LANES 8
     - 5,900 cells, 0.10 mm2
   * - Total added
     - about 65,000 cells and 1.4 mm2, against 0.3 to 0.4 mm2 free

Two components with one time stamp bind in the same slot in the model,
where the record file takes one estimator write a cycle, so the RTL would
have to give the second bind a later cycle. The queue grows from four
entries a channel to eight.

What was run: the model on the cases above, model/test_model.py and the
changed model/requirement_eight.py, which passes on this model and fails
with seven failures on the existing one. Not run: RTL, synthesis, the
testbench, and a model of the second transform.

The attempt was modelled beside the reference model, which keeps the frozen
method, and its code is not part of the repository.
