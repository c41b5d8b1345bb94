=====================================================================
Run 031: the residual check's mend laid out and taken through sign-off
=====================================================================

The residual check of run 030 took only the three-sample mean beyond 250
LSB. It let a crowd's single sample beyond 256 LSB leave unflagged between
small neighbours, and it zeroed samples of four resolved pulses whose means
reached 250.3 LSB (commit bbd58e5 records both faults). The check now
zeroes a candidate also when its own I or Q is beyond 256 LSB and when its
channel is marked by an earlier zeroed sample of the group, and its mean
limit is 252 LSB (block specification, ECO 1, Residual check). This run
lays the block out again as one run of the flow on the fixed outline, as
runs 029 and 030 did, and takes it through sign-off.

Each try ran ``make final records slow-corner fast-corner`` with 4 threads
(8 for routing). Tries 2 and 3 restarted from try 1's routed database in a
build folder of their own, since they change only the repair stage. The
figures are from the stages' reports (build/pcu/reports), the flow's corner
reports on sign-off's extraction of the final layout, and the sign-off
reports.

Layout tries
============

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Route stage: overflow before / after its repair (record file)
     - Final layout, slow corner: setup in ``func``, in ``shift``
     - Outcome
   * - 1
     - the RTL of commit bbd58e5, the flow of run 030
     - 23 (1) / 33 (0)
     - -0.054 ns (bank 3's capture registers 184 to 187), -0.283 ns
       (recovery of the BIST sequencer's registers)
     - sign-off's slack check failed on both; its clocks check and, with
       the output stage's arrays declared [N - 1:0], its register check
       passed
   * - 2
     - the repair stage gives SRAM capture registers that still miss setup
       a clock buffer of their own (flow/eco_skew.tcl)
     - as try 1
     - +0.093 ns, -0.283 ns
     - not kept
   * - 3
     - as 2, and the reset step connects the port's other load, the BIST
       sequencer's reset bypass, to the reset chain's nearest buffer
     - as try 1
     - +0.093 ns, +0.249 ns
     - kept; the release run (below)

Try 1
=====

The route stage's repair of setup took the global route from 23 tracks
over its adjusted capacity (1 over the record file) to 33 (none over it).
The repair stage left -0.024 ns on the flow's extraction and -0.054 ns on
sign-off's extraction of the final layout, on the reads of delay-line bank
3 into its capture registers 184 to 187: the SRAM's output pin drives each
register with no cell between them (5.59 ns from ``A_CLK`` to ``A_DOUT``),
the clock reached the SRAM 0.14 ns after those registers, and the paths out
of them keep +0.94 ns. The clock stage's report gives bank 3 the smallest
lead over the mean of its registers, 0.306 ns, and the only negative read
slack, -0.056 ns, on placement parasitics.

In the shift mode the BIST sequencer's state registers missed recovery by
0.285 ns (sign-off) from ``sample_rst_n``: the reset step of the repair
stage drives the sample reset synchronizer and its bypass from the pin over
a chain of eight ``sg13g2_buf_16``, but left the port's one other load, the
sequencer's own reset bypass, on the port's buffer, and the repair of slew
and capacitance strung 36 buffers, 4.4 ns, from the pin to it.

Sign-off's checks on try 1's layout (``signoff run --only``): slack 60 of
63 (setup in ``func`` and ``bist`` -0.054 ns, recovery in ``shift`` -0.285
ns); clocks 24 of 25, the one failure the pending row of the clock slew,
which no longer failed; electrical 28 of 28; hold +0.053 ns. Its register
check of the RTL first failed as in run 030, on 37 registers, with the
check's delays indexed from 0 (run on a DEF written from the scan stage's
database): the check read the RTL's arrays declared ``[N]`` with their bits
named from the other end, so ``check_counted[j]`` of the RTL stood for
element 8 - j of the netlist's. Declared ``[N - 1:0]`` (commit b27c6b8),
with the synthesized netlist the same byte for byte, the check on try 1's
final layout passed its registers item; its only failure was the pending
row ``pcu:rtl:registers``, which no longer failed.

Tries 2 and 3
=============

Try 2 gives the 26 registers behind an SRAM whose setup slack stays below
0.1 ns after the repair of setup, and whose own paths out keep more than
0.4 ns, ten ``sg13g2_buf_1`` on their clock pins, one for each clock leaf,
set at their centre. The slow corner's setup goes to +0.093 ns and bank 3's
read to +0.098 ns on sign-off's extraction. Try 3 also moves the port's
other load to the reset chain's nearest buffer, and the shift mode goes to
+0.249 ns. In the flow's own fast-corner report, hold is -0.003 ns at the
input ``bist_mask[57]`` in all three tries; sign-off's slack check, which
times the ports by the configuration's port windows, gave +0.053 ns on try
1.

Reports of try 3, against run 029:

- record file, at one cycle (scripts/report_records.tcl): the read into a
  lane +0.428 ns at the slow corner (the leg from the lanes' index
  registers; the data leg +1.679 ns) and +3.896 ns at the fast corner;
  write-back +0.615 ns and +3.871 ns (run 029: read +0.494 ns and +3.931
  ns, write-back +0.336 ns and +3.921 ns);
- global-route overflow: 23 tracks before the route stage's repair and 33
  after, 1 and 0 over the record file (run 029: 35 and 33, 7 and 7); the
  detailed router ends without a violation;
- the floorplan check: utilization 0.641, the one failed item, listed.

The flow's fast-corner report
=============================

The first release run, from a clean clone of commit 9b76b3e, stopped at the
routed check: the flow's fast-corner report of try 3's layout gave hold
-0.003 ns at ``bist_mask[57]`` into ``u_bist.sram_bist_bm[57]``, where
sign-off's slack check had +0.053 ns. The input counts from the register
that the SDC picks as nearest the mean clock arrival
(``at_mean_arrival``), and the report picked it as it read the SDC, before
the parasitics: on unloaded clock wires it chose one that the extracted
clock reaches at 0.845 ns. The repair stage, which also reads the SDC
first, counted from another, reached at 0.88 ns, and saw +0.03 ns. A try
that raised the repair stage's port hold margin from 0.05 to 0.1 ns left
the report at -0.003 ns and was not kept. Sign-off reads the parasitics
first. With the report reading them before the SDC, and again after it
for the output loads (commit d018f35), the same layout reports +0.053 ns at
the fast corner, as sign-off did. The layout is unchanged by this.

The repair stage still reads the SDC before the parasitics, so its port
budgets count from a register that sign-off does not pick; on this layout
the difference is 35 ps at the fast corner, which the stage's 0.05 ns port
hold margin covers. It is listed below.

Release run
===========

The second release run, ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit d018f35 with an empty build folder (try 3's flow, the
corner reports reading the parasitics first), rebuilt the layout from
synthesis to GDS; its slow-corner report equals try 3's (setup +0.093
ns, hold +0.125 ns), and the fast corner, read as above, gives setup
+1.906 ns and hold +0.053 ns; router and antenna violations 0; overflow
33, none over the record file.
The project's checks passed: the routed check, the scan shift of the final
netlist and its reject test, the equivalence of the final netlist and the
four-state check. The sign-off run gave SIGNOFF OPEN, 28 checks passed,
open: goals, whose one failed item is ``bench_overlapping_pulses_per_channel``
at 0 of 8 (requirement 4, listed). Then the hand-off views were built and
their checks and reject tests passed. Excerpts of its report:

- slack 63 of 63: setup +0.093 ns in ``func`` and ``bist`` (slow corner,
  in the estimator's channel 2 datapath), +3.398 ns in ``shift``; hold
  +0.053 ns at the fast corner (record file, scan path); recovery +0.247
  ns in ``shift`` (``sample_rst_n``), +1.622 ns in ``func``;
- clocks 24 of 24: clock slew 143.81 ps at the typical corner, none of
  15,862 pins over 150 ps; port skew 0.391 ns at the slow corner;
- rtl 7 of 7: 128 of 128 outputs and 15,038 of 15,861 registers' next
  states proved, no difference in 64 random runs of 20,000 cycles; equiv
  6 of 6;
- bench 16 of 16, coverage 99.9% of lines and 99.3% of branches, mutants
  28 of 30 and 18 of 20 in control logic;
- power 92.91 mW on the workload at the typical corner (clock 18.93 mW);
  IR drop 0.131% (1.57 mV) on VDD; DRC, LVS and routing clean;
- 130,927 placed cells, 66.2% of the core with the SRAMs; 106,440 cells
  synthesized.

CI's test command on the same commit, in a clean clone with an empty home
folder, passed in 48 minutes.

Open
====

- Requirement 4 (eight pulses in one channel), the utilization and the
  global-route overflow, as listed in signoff/pending. The utilization is
  worse than run 029's: 64.1% placed against 63.7%, from the residual
  check's added cells. The overflow over the record file is better: none
  against 7.
- The repair stage reads the SDC before the parasitics (above), so its
  port budgets count from another register than sign-off's; the margin of
  0.05 ns on the port hold covers the 35 ps of this layout, and no more is
  known.
- The check's limits trade resolved samples for crowds: the four pulses of
  ``eco1/residual_spaced`` lose samples in 8 of 50 and 52 of 200 draws of 2
  LSB rms noise (model/residual_crowds.py).
