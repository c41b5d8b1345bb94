==========================================================================
Run 029: ECO 1 laid out with the block in one run of the flow, and release
1.8
==========================================================================

Release 1.7 made ECO 1 on release 1.2's routed database and missed
sign-off: setup by 0.372 ns, recovery by 0.269 ns (0.402 ns in shift), 57
register clock pins over the slew limit, and 9,401 cells added against the
ECO's ceiling of 2,420 (run 028). The front end's fence was full, so the
crowd check's gates sat in the estimator's fence and the repair buffered
the long wires between them. This run lays the whole change out once, as a
new run of the flow on the fixed outline: ECO 1's RTL and testbench
patches of release 1.7 (those of commit 1c6e65c) are applied to rtl/ and
tb/, and the flow runs from synthesis with its own fences and regions.
The ECO's scripts stay in the tree, outside make and CI, and run at commit
5e0f8b8.

Each try ran ``make final`` in a build folder of its own, with 4 threads
(8 for routing), and the kept one ran ``make records slow-corner
fast-corner`` and ``make signoff SIGNOFF_FLAGS=--record``. The figures are
from the stages' reports (build/pcu/reports), the routed check and the
sign-off report.

Layout tries
============

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Placement: front end's density, WNS, overflow (records)
     - Route stage (flow's estimate)
     - Outcome
   * - 1
     - release 1.7's RTL, the flow unchanged
     - 0.849, -0.179 ns, 317 (14)
     - -4.275 ns (TNS -120.3), 126 tracks after its repair (2); repair
       stage on sign-off's extraction -4.401 ns before and -4.297 ns
       after, recovery -1.062 ns
     - not kept
   * - 2
     - the pair test's band 100.8 um deep (``PAIR_TEST_DEPTH``) instead of
       the history SRAM channel's 144 um
     - 0.793, -0.556 ns, 129 (15)
     - +0.101 ns, hold -0.001 ns, 33 tracks after its repair (7); repair
       stage on sign-off's extraction +0.143 ns and hold +0.034 ns before
     - kept
   * - 3
     - as 2, with ``LANE_DENSITY`` 0.68
     - 0.778, -2.679 ns, 340 (26)
     - stopped by the route stage's overflow limit: 222 tracks after its
       repair, 21 over the record file
     - not kept

In try 1 the estimator's fence, 30,000 um2 of cells larger with ECO 1's
registers, was 28 um deeper, so the record file and the lanes ended 28 um
lower; the west lanes' box under the west column grew west from x 387 to
280 um, and the front end's region lost 23,600 um2 while its cells grew by
30,500 um2 (0.718 to 0.849 placed). The worst path ran from
``u_front.g_fir[0].u_fir.tap[2]`` to ``product[22]`` through cells that
alternate between y 185 um, the top row of the front end's box along the
south band, and y 404 to 472 um, its box under the west column, with the
west lanes' box between them: slews of 0.5 to 1.0 ns on cells of drive 1.
The pair test's band held 80,000 um2 of cells at 0.36. At 100.8 um deep
it holds them at 0.52 with the history SRAM's capture and hold cells, and
the estimator, the record file and the lanes moved 43 um north, so the
west lanes' box under the column starts at x 439 um (387 um in release
1.2) and the front end's region has 396,511 um2 (0.709 at the floorplan).
Try 3 raised the lanes' density to give the front end more room; its
placement ended with a worse WNS and more overflow.

Regions of try 2 after placement (build/pcu/reports/place_summary.txt):

.. list-table::
   :header-rows: 1

   * - Region
     - Cells (um2)
     - Area (um2)
     - Density
   * - pair_test
     - 81,797
     - 157,732
     - 0.519
   * - estimator
     - 544,855
     - 780,773
     - 0.698
   * - records
     - 255,034
     - 525,935
     - 0.485
   * - lanes_west
     - 153,190
     - 225,405
     - 0.680
   * - lanes_east
     - 203,632
     - 300,515
     - 0.678
   * - port_output
     - 93,872
     - 120,787
     - 0.777
   * - port_ahb
     - 135,249
     - 164,275
     - 0.823
   * - front_end
     - 314,483
     - 396,511
     - 0.793
   * - core
     - 2,650,077
     - 4,161,784
     - 0.637

The kept layout
===============

- Synthesis: 105,411 cells at ``LANES`` 7 (sign-off's count; 101,148 for
  release 1.2's RTL). The front end's region holds 10,806 cells against
  8,540, the estimator's fence 37,104 against 35,412.
- Corner reports on sign-off's extraction of the final layout: setup
  +0.150 ns and hold +0.144 ns at the slow corner, setup +1.920 ns and
  hold +0.032 ns at the fast corner. The SRAM reads keep +0.150 to
  +0.431 ns at the slow corner (bank 3 the least).
- Record file, at one cycle (scripts/report_records.tcl): the read into a
  lane +0.494 ns at the slow corner (the leg from the lanes' index
  registers; the data leg +1.957 ns) and +3.931 ns at the fast corner;
  write-back +0.336 ns and +3.921 ns.
- Global-route overflow: 35 tracks before the route stage's repair and 33
  after, 7 over the record file both times, against 34 and 36 with 11 and
  9 over the record file in release 1.2 (run 022). Of the 33, 20 lie in the
  east corridor, 4 in the west corridor and 2 in the south band under the
  record file (doc/floorplan.rst, Congestion). The detailed router ends
  without a violation. The routed check passed with both rows listed.
- Scan: chains of 1,091 or 1,092 flip-flops (``sample_clk``) and 194
  (``fabric_clk``). The shift passed on all 16 chains of the final netlist,
  and the copy with chain 0 broken failed on that chain.
- The project's equivalence check proved the final netlist equal to the
  RTL (EQUIVALENT, exit 0), and the four-state check passed.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` in the development build of try 2:
SIGNOFF OPEN, 28 checks passed, open: goals (6 of 7 passed; the per-channel
figure of requirement 4, 0 against 8). frozen, rebuilt, levels, faults and
record were not applicable. Figures from its report:

- setup +0.152 ns in ``func`` and ``bist`` and +0.968 ns in ``shift`` at
  the slow corner; hold +0.034 ns at the fast corner in every mode;
- clock slew 108.8 ps at the typical corner, none of 15,672 register clock
  pins over 150 ps; port skew 0.276 ns;
- bench 16 of 16, ``bench_uncancelled_unflagged_samples`` 0; line and
  branch coverage 99.9% and 99.3%; mutants 28 of 30 and 17 of 20 in
  control logic, survivors in the lanes, the sum tree, the estimator
  queue, the crowd check's ``state_live`` and the pair test's stored
  ``THRESHOLD`` of channel 2 (doc/verification.rst, Known weaknesses);
- power 90.8 mW for the workload at the typical corner (clock 18.4 mW);
  IR drop 0.128%; DRC and LVS clean, the kit's extra rules not run;
- 128,995 cells placed, 65.5% of the core with the SRAMs.

The views were built, each view check passed (LEF, Liberty, and a top
timing run against the block's own at the slow and fast corners), and
each reject failed on its bad input.

The pair test's survivor
========================

Of the five survivors of that run, four are known: three argued in the
base level's list and the crowd check's ``state_live``. The fifth wrote
bit 8 of channel 2's stored ``THRESHOLD`` in every cycle but the peak's::

  survivor 110 (control): rtl/pcu_pair_test.sv:230: bit 2 of 'pending_threshold[peak_channel] <= decided_threshold' inverted as the condition of 'pending_threshold[peak_channel] <= decided_threshold', in the logic of u_pair_test.pending_threshold (Yosys's $bwmux, pin S, bit 40 of 64)

The ``pair_update`` sweep ran on channel 0 alone, with ``THRESHOLD`` 400
and peaks near 14,500, so neither a stored bit of another channel nor a
change of bit 8 could show in a label. It now runs on every channel, with
``THRESHOLD`` 0x36B0 and the swept peaks within 256 above it, beside
trains on the channels before and after, whose peaks keep the pair test
busy when the swept peak is decided and write their own configuration
while it waits, and its update raises ``THRESHOLD`` by 256 in place of
writing 0xFFFF, which stops the swept train alone. A first form with the
train before alone and the update of 0xFFFF failed on a copy of the RTL
that writes the bit in every cycle but the peak's, and passed a copy
that writes it on the other channels' peaks only, which is how the
register's enable reads with the multiplexer's select inverted: a sign-off
run in a clean clone of commit 6399bc8 still named the survivor. On
copies of the RTL with either form the present sweep fails on
``eco1/pair_update_2``::

  ERROR at 2907252.0 ns: case eco1/pair_update_2: the peak at 23240 reads label 0 where THRESHOLD 14000 and ALPHA 0x40 give 1

A copy that stores channel 2's ``THRESHOLD`` a cycle after the decision
fails there too, where the sweep on channel 0 alone passes.

Release run
===========

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
8ed9773 with an empty build folder and ended without an error after
2,524 s (42 minutes), with the project's CI run beside it. It built the
layout again from the RTL: the route stage's timing report equals the
development build's byte for byte, and so do the corner, record-file and
routed-check figures above. Its sign-off run gave SIGNOFF OPEN, 28 checks
passed, open: goals (requirement 4's per-channel figure, 0 against 8),
with the figures of the development build but the mutants: 28 of 30 and
18 of 20 in control logic, the survivors in the lanes, the sum tree, the
estimator queue and the crowd check's ``state_live``. runs/signoff.csv
holds its figures. The views were built, every view check passed and
every reject failed on its bad input.

The project's CI (``.ci/run`` with an empty HOME) passed on the same
commit in a clean clone, in 1,696 s.
