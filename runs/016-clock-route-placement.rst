==================================================
Run 016: clock stage, route overflow and placement
==================================================

Run 010 ended sign-off with the clock slew miss, and global routing ended
146 tracks over its adjusted capacity before detailed routing. The tries of
this run started from run 010's synthesized netlist, or from the netlist of
a BIST change, each in a build of its own, and were judged at placement and
global route. Letters name the tries.

Clock stage
===========

The fence members are now legalized before the clock tree is built, and the
clock point of each SRAM is searched within 1,600 um instead of 800. Run 011
had shown that the first change alone left banks 0 and 1 with leads of 0.19
and 0.11 ns. Leads at the clock stage, slow corner, placement parasitics:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Run 010 (ns)
     - This run (ns)
   * - banks 0 to 3
     - 0.263 to 0.345
     - 0.350 to 0.368
   * - banks 4 to 7
     - 0.313 to 0.598
     - 0.353 to 0.409
   * - history
     - 0.624
     - 0.238

The history SRAM's buffer did not settle in four rounds and ended on a
point with a lead of 0.24 ns. Weighting a point's distance by 0.25 ns a
millimetre instead of by the reach (try F12) chose the same points, so it
was not kept.

Global-route overflow
=====================

Run 010's overflow lies on gcell edges in the 80 um corridor beside the east
SRAM column, at the channel mouths of banks 5 and 6. Vertical routes
cannot cross an SRAM (it blocks Metal1 to Metal4), so every net between two
channels of a column turns round the column's inner end, and the overflowing
edges list BIST capture words, output and sum-tree nets, repair buffers and
reset and scan-enable leaves that join channels.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Overflow before and after repair (tracks, all / record file)
     - Read
   * - F1
     - the clock stage above, 150 rounds of global routing
     - 112 / 0 and 118 / 0
     - the router stops gaining after 26 rounds; not kept
   * - F2
     - F1 and a partial placement blockage at half density over the east
       corridor and the estimator's last 40 um
     - 233 / 2 after repair
     - cells moved to the channels; not kept
   * - F7
     - corridor beside the east column 120 um
     - 1,535 / 0 and 1,433 / 1
     - the placer put the front end in the east and the AHB slave in the
       west; not kept
   * - F8
     - the kept configuration with an empty region, from a pattern that
       matched no cell
     - 58 / 0 and 63 / 0
     - the placer put the front end in the east; the figure comes from
       that chance arrangement and was not kept
   * - F9
     - F7 with the same empty region
     - 116 / 13 and 115 / 19
     - not kept
   * - F10
     - an inclusive region holding the front end beside the west column
     - 223 / 5 and 315 / 6
     - the front end crowds the west column's channels; not kept
   * - F11
     - the same region beside the east column
     - 2,503 / 0 and 2,253 / 0
     - not kept
   * - this run
     - the clock stage above and the RC of run 017
     - 97 / 0 and 113 / 0
     - kept; the overflow is listed in signoff/pending

No try reached zero. The placer puts the front end, the output stage and
the AHB slave on one side or the other after small changes to the netlist
or the fences (F7 to F9, and the BIST change below), and the overflow then
moves with them. The front end, the output stage and the AHB slave have no
fence, and this is the weak point of the floorplan.

BIST column stage
=================

Before the ECO of run 010 the worst path was the BIST write data into
bank 4, 2.5 mm from the west boundary registers. A stage of 367 registers
beside each SRAM column was written with its specification and testbench
run, which passed. At placement the netlist change had the placer put the
front end beside the east column and the AHB slave and the report FIFO in
the west, and global routing ended far over:

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Overflow after repair (tracks, all / record file)
   * - F3
     - column stage, east corridor 120 um
     - 4,000 / 7
   * - F4
     - column stage
     - 3,960 / 16
   * - F5
     - column stage, each copy held beside its column during placement
     - stopped, over 4,000 in the global router's rounds
   * - F6
     - column stage, inclusive region for the front end in the west
     - 364 / 9

The change was backed out, with its specification and testbench run. A
review of it found no fault in the stage. It noted that a copy next to the
SRAM pins would need hold cells at the fast corner (about -0.05 to -0.13 ns
before repair), and found a fault that the frozen design has as well
(design review S4). The BIST write data into bank 4 is met by the ECO.

What was not run
================

Detailed routing and sign-off of the tries. The kept configuration's
figures are in the README and run 018.
