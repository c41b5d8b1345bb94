==================================
Run 020: make signoff, release 1.1
==================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
cac9a0c, with an empty build folder: the flow from synthesis to GDS with
the changes of run 019 (write launch registers under their SRAM, soft
blockages over the channels, 90 um corridors, port buffers at their pins,
clock leaves among their registers), the project's own checks, the whole
sign-off run and the hand-off views with their checks. The routed and
final DEF are byte for byte those of run 019's try G16, which had been
built from the same files in a build of its own.

Closure
=======

SRAM clock leads at the clock stage, slow corner, placement parasitics,
and the SRAM read and input-hold slack of the final layout on sign-off's
extraction (build/pcu/reports/cts_sram.txt, eco_slow.txt, eco_fast.txt).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead (ns), run 018 / 020
     - Read, slow (ns), 018 / 020
     - Input hold, slow (ns), 018 / 020
     - Read, fast (ns), 018 / 020
     - Input hold, fast (ns), 018 / 020
   * - bank 0
     - 0.409 / 0.418
     - 0.316 / 0.198
     - 0.465 / 0.477
     - 3.875 / 3.820
     - 0.184 / 0.184
   * - bank 1
     - 0.372 / 0.346
     - 0.216 / 0.237
     - 0.486 / 0.504
     - 3.825 / 3.809
     - 0.165 / 0.193
   * - bank 2
     - 0.400 / 0.391
     - 0.327 / 0.248
     - 0.453 / 0.495
     - 3.860 / 3.843
     - 0.181 / 0.170
   * - bank 3
     - 0.383 / 0.400
     - 0.159 / 0.159
     - 0.515 / 0.569
     - 3.786 / 3.798
     - 0.192 / 0.161
   * - bank 4
     - 0.459 / 0.288
     - 0.352 / 0.189
     - 0.479 / 0.584
     - 3.870 / 3.814
     - 0.181 / 0.185
   * - bank 5
     - 0.361 / 0.359
     - 0.175 / 0.220
     - 0.518 / 0.493
     - 3.814 / 3.855
     - 0.178 / 0.189
   * - bank 6
     - 0.345 / 0.389
     - 0.211 / 0.281
     - 0.533 / 0.473
     - 3.815 / 3.857
     - 0.205 / 0.167
   * - bank 7
     - 0.340 / 0.394
     - 0.177 / 0.191
     - 0.463 / 0.523
     - 3.863 / 3.814
     - 0.187 / 0.199
   * - history
     - 0.378 / 0.390
     - 0.309 / 0.342
     - 0.410 / 0.494
     - 3.836 / 3.899
     - 0.160 / 0.145

Exit-criteria reports
=====================

From the final routed layout, with sign-off's parasitics
(scripts/report_records.tcl, build/pcu/reports/records.txt):

.. list-table::
   :header-rows: 1

   * - Path, against one sample_clk cycle
     - Slow corner
     - Fast corner
   * - Record read into a lane's first registers (499 endpoints)
     - +2.524 ns
     - +4.705 ns
   * - Lane write-back into the record entries (586 endpoints)
     - +0.732 ns
     - +4.033 ns

Global routing ended 14 tracks over before the route stage's repair and
24 after it, none over the record file (97 and 102, one over the record
file, in run 018). The detailed router finished without a violation. The
overflow is listed in signoff/pending.

Sign-off
========

The sign-off run took 33 minutes of the run's 53 and ended:

::

  PASS  clocks       24 of 24 items passed, 993 s
  OPEN  goals        5 of 6 items passed, 0 s
          fail bench_overlapping_pulses_per_channel: 0 (at least 8)
  SIGNOFF OPEN pcu (not signed off): 27 passed; open: goals;
  not applicable: lock, frozen, rebuilt, levels, faults, record

Every check but the goals passed, among them slack (63 of 63 items),
clocks (24 of 24), electrical (28 of 28), DRC, LVS, routing, antennas, IR,
power, gate-level simulation, equivalence, crossings, coverage and
mutants. The one open item is requirement 4, listed in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - Run 020
   * - Setup WNS, slow, ``func`` and ``bist`` (ns)
     - +0.151
     - +0.159
   * - Setup WNS, slow, ``shift`` (ns)
     - +0.869
     - +1.446
   * - Hold WNS, fast (ns)
     - +0.057
     - +0.038
   * - Clock slew at register clock pins, typical (ps)
     - 158.1, 13 pins over 150
     - 100.7, none over
   * - Port skew, ``sample_clk`` (ns)
     - 
     - 0.192 (at most 0.5)
   * - Placed cells
     - 121,179
     - 122,792
   * - Cell area (mm2), utilization
     - 1.932, 62.3%
     - 1.957, 62.9%
   * - Wire length (m)
     - 9.85
     - 9.26
   * - Static IR drop, worst rail
     - 0.22% (2.6 mV)
     - 0.17% (2.0 mV)
   * - Power, ``workload`` at typical (mW)
     - 85.9
     - 84.7 (clock 16.9)

Hold at the fast corner came out 19 ps below run 018's and is positive in
every mode at every corner.

Views
=====

``make views`` wrote every view into build/pcu/views: the merged GDS, the
LEF abstract, the netlist with 122,792 cells and the physical one with
fill and diodes, Liberty at slow and fast, SPEF at slow, typical and fast,
the SDC and reference arrival of each mode at slow and fast, the pin-order
file and the reference model.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Seen to fail on a bad input
   * - LEF read back: 389 signal pins, names, directions, sides and order
       against the pin-order file and the netlist
     - pass (180 south, 209 west)
     - yes, a copy with two pins swapped
   * - Liberty at slow and fast read by the timer: 223 checked inputs, 144
       clocked outputs, 19 untimed, 1 asynchronous
     - pass, the same arcs at both corners
     - yes, a model with an input moved to the other clock
   * - Top-level timing from the LEF and Liberty, port slacks within 20 ps
       of the block's own
     - pass at both corners; worst -5 ps at slow (``bist_dout[0]``
       setup) and -2 ps at fast
     - yes, the fast model timed at the slow corner (731 ports over)

The run's tolerance file still gave ``bist_select[2:0]`` a bound of 100 ps,
from run 018, when those pins had no buffer. Every port now has one, and
the three rows were removed in the next commit; ``make check-top-timing``
was then run again on this run's build, and every port passed at 20 ps.

What was not run
================

The views were not placed in a top-level layout, and the top-level timing
check uses the block's own constraints as its port budgets. The run's
wall time was 53 minutes on four threads, eight in detailed routing.
