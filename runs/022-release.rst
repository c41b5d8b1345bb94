==================================
Run 022: make signoff, release 1.2
==================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
f2e19c4, with an empty build folder: the flow from synthesis to GDS with
the changes of run 021 (spare cells, port regions, SRAM columns on gcell
boundaries, the write-launch search kept from repair) and of this run's
earlier builds, the project's own checks, the whole sign-off run and the
hand-off views with their checks. The RTL is that of e05f128.

Earlier builds
==============

Three builds of the release came before this one, each stopped or found
wrong before its sign-off run, and each changed the scripts:

.. list-table::
   :header-rows: 1

   * - Build
     - What failed
     - Change
   * - commit 5babb04, 193 spare groups added after global placement
     - the place stage ended at -0.662 ns, and the route stage's repair
       inserted 2,048 buffers and stopped the stage at 170 tracks of
       overflow
     - the lattice's spare groups go in between the two global placement
       runs and are held through the second (55b51a7)
   * - try F7 and commit fc634a1, the same scripts
     - setup -0.181 ns at ``scan_out[3]``; in try F1 of the same
       floorplan sign-off's clock check failed on port skew, 1.69 ns for
       ``sample_clk`` against 0.5 ns: the root buffers of the report FIFO
       entries' gated clocks stood 1.0 to 1.4 mm from their loads, since
       the tree builder keeps its buffers out of regions that hold cells
     - gated-branch buffers whose loads lie in the band's port regions
       set among their loads after the tree (6610065); try F9, which moved
       the front end's branches too, took three SRAM reads to -0.048 ns
   * - try F10, commit 6610065
     - setup +0.084 ns and hold +0.039 ns on sign-off's parasitics, and
       sign-off's slack check passed (63 of 63), but its clock check
       failed on port skew: 0.656 ns for ``fabric_clk`` at the AHB
       slave's registers and 0.501 ns for ``sample_clk`` at the output
       stage's
     - the port regions are taken away while the tree is built and
       restored with their units (f2e19c4); the branch move taken out

Layout
======

The place stage found 58 of 59 write-launch registers under each
delay-line SRAM and 55 under bank 3; the 59th pin of each bank, ``A_MEN``,
is driven by a gate, and the three other misses of bank 3, address
registers, were not looked into. It added 193 spare groups (2,702 cells,
43,772 um2), and the floorplan check in CI, on the same placement, put
every register within 137.6 um of a spare flip-flop. Densities at
placement: output region 0.755, AHB region 0.817, front end 0.718, the
fences as before (record file 0.486, lanes 0.682 and 0.696, estimator
0.697, pair test 0.356), the rest 0.237; utilization 61.6%.

Global routing ended 34 tracks over before the route stage's repair and 36
after, 11 and 9 of them over the record file; the detailed router finished
without a violation and without antenna violations. The routed and final
DEF equal those of try F11, which was built from the same files, from try
F7's placement, in a build of its own.

SRAM read and input-hold slack of the final layout on sign-off's
extraction (build/pcu/reports/eco_slow.txt, eco_fast.txt), and the clock
lead at the clock stage:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead (ns)
     - Read, slow (ns)
     - Input hold, slow (ns)
     - Read, fast (ns)
     - Input hold, fast (ns)
   * - bank 0
     - 0.392
     - 0.236
     - 0.492
     - 3.841
     - 0.166
   * - bank 1
     - 0.366
     - 0.159
     - 0.566
     - 3.776
     - 0.188
   * - bank 2
     - 0.643
     - 0.604
     - 0.518
     - 4.017
     - 0.223
   * - bank 3
     - 0.629
     - 0.566
     - 0.569
     - 4.009
     - 0.254
   * - bank 4
     - 0.314
     - 0.244
     - 0.530
     - 3.833
     - 0.198
   * - bank 5
     - 0.354
     - 0.272
     - 0.496
     - 3.845
     - 0.183
   * - bank 6
     - 0.365
     - 0.284
     - 0.480
     - 3.859
     - 0.183
   * - bank 7
     - 0.492
     - 0.033
     - 0.432
     - 3.790
     - 0.154
   * - history
     - 0.403
     - 0.299
     - 0.591
     - 3.836
     - 0.197

Record-file paths on sign-off's extraction (make records): read into a
lane's first registers +2.218 ns at slow and +4.573 ns at fast, 504
endpoints, none missing the cycle; write-back into the record entries
+0.636 ns and +4.002 ns, 583 endpoints.

The project's checks on the final layout passed: the routed check (the
overflow listed), the scan shift of all 16 chains (no spare flip-flop on
a chain: 14,867 scan flip-flops stitched, as in release 1.1) and its
reject, equivalence of the final netlist to the RTL (EQUIVALENT) and the
four-state check.

Sign-off
========

The whole run took 70 minutes, on four threads and eight in detailed
routing, with a CI run of the same commit beside it; sign-off took 37 of
them and ended:

::

  PASS  drc          3 of 3 items passed, 2207 s
  OPEN  goals        5 of 6 items passed, 0 s
          fail bench_overlapping_pulses_per_channel: 0 (at least 8)
  SIGNOFF OPEN pcu (not signed off): 27 passed; open: goals;
  not applicable: lock, frozen, rebuilt, levels, faults, record

Every check but the goals passed, among them slack (63 of 63 items),
clocks (24 of 24), electrical (28 of 28), DRC, LVS, routing, antennas, IR,
power, gate-level simulation, equivalence, crossings, coverage and
mutants, with the spare cells in the layout and the netlists. The one open
item is requirement 4, listed in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020
     - Run 022
   * - Setup WNS, slow, ``func`` and ``bist`` (ns)
     - +0.159
     - +0.035
   * - Setup WNS, slow, ``shift`` (ns)
     - +1.446
     - +0.451
   * - Hold WNS, fast (ns)
     - +0.038
     - +0.064
   * - Clock slew at register clock pins, typical (ps)
     - 100.7
     - 100.2
   * - Port skew, ``sample_clk`` (ns)
     - 0.192 (at most 0.5)
     - 0.150
   * - Placed cells
     - 122,792
     - 124,281, of which 2,702 spare cells
   * - Cell area (mm2), utilization
     - 1.957, 62.9%
     - 1.979, 63.4%; without the spares 1.935, 62.3%
   * - Wire length (m)
     - 9.26
     - 9.81
   * - Static IR drop, worst rail
     - 0.17% (2.0 mV)
     - 0.12% (1.4 mV)
   * - Power, ``workload`` at typical (mW)
     - 84.7 (clock 16.9)
     - 85.2 (clock 17.2)
   * - Global-route overflow, before / after the route stage's repair
       (tracks, all / record file)
     - 14 / 0, 24 / 0
     - 34 / 11, 36 / 9

Setup margin at the slow corner is 124 ps below release 1.1's and hold at
the fast corner 26 ps above it. The overflow over the record file, none in
release 1.1, is open and listed (``route-overflow-records``).

Views
=====

``make views`` wrote every view into build/pcu/views, the netlists with
the spare cells. The LEF check (389 signal pins against the pin-order file
and the netlist) and the Liberty check (the same arcs at slow and fast)
passed, and the top-level timing run from the LEF and Liberty put every
port within 20 ps of the block's own slack: worst -10 ps at slow
(``bist_dout[10]`` setup) and -6 ps at fast (``ahb_htrans[1]`` setup). Each
check's reject failed on its bad input (two pins swapped, an input moved to
the other clock, the fast model timed at the slow corner: 704 ports over).

What was not run
================

The views were not placed in a top-level layout. No metal-only change was
made with the spare cells; the way one connects them is written down in
doc/floorplan.rst and was not tried.
