==========================================
Run 015: detection on the residual, failed
==========================================

After the estimate of each envelope peak, the estimator subtracted the
replicas already estimated from the samples it reads, ran the envelope,
decimation by 8 and the matched filter again over the span of 384 samples
before the peak, and estimated the strongest peak left, up to eight times.
The estimate itself was the existing one, the angle of the lag-one
autocorrelation and the template correlation. The attempt ran in the
reference model only.

It fails because the first estimate of a merged group is wrong. The
lag-one autocorrelation of overlapping pulses on different carriers gives
a carrier between them, so the first replica does not match any pulse and
the residual at the same time stamp is as large as before. Without a dead
time the next round finds the same peak again, so a group gave 8 to 24
replicas at one to three time stamps and overflowed. With the detector's
dead time of 168 samples the residual gives no new peak and the group
keeps one to three wrong replicas, as the existing design does. Detection
on the residual cannot work while the estimate itself mixes carriers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without dead time
     - With dead time 168 samples
   * - Eight pulses 82 samples apart, ten seeds
     - 0 of 10, 8 to 24 replicas, 6 to 20 overflows, flagged
     - 0 of 10, 1 to 3 replicas, residual 0.0 to -0.3 dB, unflagged
   * - Nine pulses 72 samples apart
     - 10 of 10 flagged, but by 6 to 19 overflows of wrong replicas
     - 0 of 10 flagged
   * - Existing cases
     - not run
     - not run
   * - Estimate rate
     - 2 passes a round and one detection over 384 samples, up to 8
       rounds a peak
     - same
   * - State and area
     - a replica generator beside the estimator, as a lane (about 5,900
       cells, 0.10 mm2), and LANES 8, 0.10 mm2 more
     - same

What was run: the model on the groups above, with and without the dead
time. Not run: the existing cases and any synthesis.

The attempt was modelled beside the reference model, which keeps the frozen
method, and its code is not part of the repository.
