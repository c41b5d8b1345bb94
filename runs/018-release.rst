==================================
Run 018: make signoff, release 1.0
==================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
cea24df, with an empty build folder: the flow from synthesis to GDS with
the RC of run 017, the clock stage and tree fixes of run 016, the
project's own checks, the whole sign-off run and the hand-off views with
their checks. The same commit's flow had been run in a build of its own
first (try F13 of run 016), and this run gave the same routed DEF byte for
byte.

Closure
=======

Setup no longer rests on the ECO. Sign-off's extraction of the routed
layout, before the ECO, gave +0.151 ns of setup and +0.057 ns of hold,
where run 010 had -0.225 ns before its ECO. The ECO then changed 423
cells and routed 784 nets again, mostly hold cells behind the SRAM inputs
at the 0.03 ns margin.

SRAM clock leads at the clock stage, slow corner, placement parasitics,
and the SRAM read and input-hold slack of the final layout. Run 018's
slacks are on sign-off's extraction of the final layout. Run 010's are on
the flow's own extraction of its time, which read long nets with less than
half their resistance.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead (ns), run 010 / 018
     - Read, slow (ns), 010 / 018
     - Input hold, slow (ns), 010 / 018
     - Read, fast (ns), 010 / 018
     - Input hold, fast (ns), 010 / 018
   * - bank 0
     - 0.342 / 0.409
     - 0.198 / 0.316
     - 0.472 / 0.465
     - 3.776 / 3.875
     - 0.206 / 0.184
   * - bank 1
     - 0.345 / 0.372
     - 0.207 / 0.216
     - 0.461 / 0.486
     - 3.773 / 3.825
     - 0.184 / 0.165
   * - bank 2
     - 0.263 / 0.400
     - 0.024 / 0.327
     - 0.476 / 0.453
     - 3.714 / 3.860
     - 0.206 / 0.181
   * - bank 3
     - 0.338 / 0.383
     - 0.053 / 0.159
     - 0.468 / 0.515
     - 3.768 / 3.786
     - 0.205 / 0.192
   * - bank 4
     - 0.598 / 0.459
     - 0.548 / 0.352
     - 0.500 / 0.479
     - 3.949 / 3.870
     - 0.204 / 0.181
   * - bank 5
     - 0.313 / 0.361
     - 0.216 / 0.175
     - 0.419 / 0.518
     - 3.838 / 3.814
     - 0.195 / 0.178
   * - bank 6
     - 0.394 / 0.345
     - 0.287 / 0.211
     - 0.638 / 0.533
     - 3.850 / 3.815
     - 0.260 / 0.205
   * - bank 7
     - 0.460 / 0.340
     - 0.301 / 0.177
     - 0.544 / 0.463
     - 3.853 / 3.863
     - 0.224 / 0.187
   * - history
     - 0.624 / 0.378
     - 0.631 / 0.309
     - 0.467 / 0.410
     - 3.924 / 3.836
     - 0.185 / 0.160

Exit-criteria reports
=====================

From the final routed layout, with sign-off's parasitics
(scripts/report_records.tcl, build/pcu/reports/records.txt):

.. list-table::
   :header-rows: 1

   * - Path, against one sample_clk cycle
     - Slow corner
     - Fast corner
   * - Record read into a lane's first registers (503 endpoints)
     - +2.391 ns
     - +4.612 ns
   * - Lane write-back into the record entries
     - +0.504 ns
     - +3.879 ns

Global routing ended 97 tracks over before the route stage's repair and
102 after it, one of them on one gcell edge over the record file. The
detailed router finished without a violation. Both are listed in
signoff/pending.

Sign-off
========

The sign-off run took 35 minutes of the run's 57 and ended:

::

  OPEN  clocks       21 of 24 items passed, 994 s
          fail slew/func/typ_1p20V_25C: 158.13 ps (at most 150),
          u_estimator.bind_phase[19]$_DFF_PP0_/CLK; 13 of 14867 pins over
  OPEN  goals        5 of 6 items passed, 0 s
          fail bench_overlapping_pulses_per_channel: 0 (at least 8)
  SIGNOFF OPEN pcu (not signed off): 26 passed; open: clocks, goals;
  not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed, among them slack (63 of 63 items), electrical
(28 of 28), DRC, LVS, routing, antennas, IR, power, gate-level simulation,
equivalence, crossings, coverage and mutants. Against run 010, clock slew
fell from 225.5 ps at 63 pins to 158.1 ps at 13, and the port skew of the
first pass of run 016 (1.0 ns at one output register) is gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 018
   * - Setup WNS, slow, ``func`` and ``bist`` (ns)
     - +0.006
     - +0.151
   * - Setup WNS, slow, ``shift`` (ns)
     - +0.427
     - +0.869
   * - Hold WNS, fast (ns)
     - +0.045
     - +0.057
   * - Clock slew at register clock pins, typical (ps)
     - 225.5
     - 158.1
   * - Placed cells
     - 122,919
     - 121,179
   * - Cell area (mm2), utilization
     - 1.944, 62.6%
     - 1.932, 62.3%
   * - Wire length (m)
     - 9.70
     - 9.85
   * - Static IR drop, worst rail
     - 0.29%
     - 0.22% (2.6 mV)
   * - Power, ``workload`` at typical (mW)
     - 86.4
     - 85.9

The 13 slow clock pins hang on one leaf buffer of the estimator's bind
registers, which stands 270 um from them inside the record file's fence.
After the tree the buffer lay in the 10 um gap between the two fences,
joined the record file's, and was legalized into it. A fix would join a
leaf buffer to the fence of its registers and place it among them. It was
not tried in this run.

Views
=====

``make views`` wrote every view into build/pcu/views: the merged GDS, the
LEF abstract, the netlist with 121,179 cells and the physical one with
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
       of the block's own (100 ps for ``bist_select[2:0]``)
     - fail on ``bist_select[3]``: setup -57 ps and hold +49 ps at slow,
       -31 ps and +25 ps at fast; every other port within its bound
     - yes, the fast model timed at the slow corner (725 ports over)

``bist_select[3]``, like ``bist_select[2:0]``, has no buffer at the pin in
this layout, and the timing model lumps its wire into the pin capacitance.
The check stopped ``make signoff`` after the slow corner. Its fast corner
and the three ``-rejects`` targets were then run by hand on the same build
with the same commands. The miss is listed in signoff/pending.

What was not run
================

The views were not placed in a top-level layout, and the top-level timing
check uses the block's own constraints as its port budgets. The run's
wall time was 57 minutes on four threads, eight in detailed routing.
