=====================================================================
Run 030: the residual check's three-sample mean laid out and taken
through sign-off
=====================================================================

The residual check of release 1.8 zeroed samples of resolved pulses that
the verification plan counts as cancelled, since it judged each output
sample alone (commit cba1714 records the defect). The check now zeroes a
candidate sample only where its channel's cancelled power over it and the
samples before and after it averages beyond 250 LSB (block specification,
ECO 1, Residual check). The change adds the power delays of the output
stage, and this run lays the block out again as one run of the flow on the
fixed outline, as run 029 did, and takes it through sign-off.

Each try ran ``make final records slow-corner fast-corner`` in a build
folder of its own, with 4 threads (8 for routing). The figures are from the
stages' reports (build/pcu/reports), the flow's corner reports on
sign-off's extraction of the final layout, and the sign-off reports.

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
     - the RTL with the three-sample mean, the flow of release 1.8
     - 28 (6) / 48 (5)
     - +0.053 ns, -0.349 ns (recovery from ``sample_rst_n``)
     - sign-off run stopped after its slack check failed in ``shift``
   * - 2
     - both reset synchronizers and their bypass multiplexers set by
       their pins in the place stage, before the scan stitch
     - 121 (8) / 284 (8)
     - 
     - stopped by the route stage's overflow limit
   * - 3
     - as 2, the sample reset alone
     - 32 (2) / 30 (2)
     - -0.649 ns (BIST inputs), +1.296 ns
     - not kept
   * - 4
     - as 3, after the scan stitch
     - 116 (29 at placement) / 461 (10)
     - 
     - stopped by the route stage's overflow limit
   * - 5
     - try 1's layout; the repair stage drives the synchronizer and its
       bypass from the pin over a chain of six wide buffers
       (flow/eco_reset.tcl)
     - as try 1
     - +0.022 ns, +0.399 ns
     - sign-off run: SIGNOFF FAIL (rtl, clocks)
   * - 6
     - the check's delays indexed from 0 (a new synthesized netlist)
     - 113 (4) / 97 (2)
     - route stage -4.389 ns (BIST data into bank 3)
     - sign-off's rtl check on its routed layout failed as before; not
       kept
   * - 7
     - try 5's layout up to placement; the BIST's clock gates set among
       their registers before the clock trees are built
     - 27 (4) / 106 (2)
     - +0.008 ns, +0.798 ns
     - release run

In try 1 ``test_mode`` routes ``sample_rst_n`` past its synchronizer in the
shift mode, and the placer had put ``u_sample_reset`` and its bypass 1.6 mm
east of the pin. The port's net ran through 19 buffers to the bypass (2.45
ns) and the bypass's net back west to the reset tree (2.2 ns); the flow's
repairs read the functional mode only. Tries 2 to 4 set the synchronizer
at its pin in the place stage, and each changed the clock trees and the
global route as a whole. In the repair stage the synchronizer moved to its
pin was either legalized 1.4 mm away, out of the front end's region, or
put 2.8 mm from the reset tree's farthest first buffer, which the repair
of slew and capacitance buffered at about 1.7 ns a millimetre (setup -0.45
to -2.6 ns in ``func``). Try 5 leaves the synchronizer in place and drives
it from the pin over six ``sg13g2_buf_16`` 300 um apart, north to y 300 um
and east through the lanes' and the record file's fences, each joining
the fence that it stands in: 0.75 ns to the synchronizer's reset pins.

Try 5's sign-off run
====================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 314d4c9,
2,630 s: SIGNOFF FAIL, 26 checks passed, failed: rtl and clocks, open:
goals.

- setup +0.026 ns and hold +0.035 ns (sign-off's figures), every mode;
- clocks: port skew 0.800 ns against 0.5 in ``func`` and ``bist``: the
  142 BIST command registers by the west bist pins were clocked at 2.967
  ns against a mean of 2.168 ns, from a clock gate that the placer had put
  by the BIST sequencer at the east end, 2.7 mm away; clock slew 175.3 ps
  on 8 pins of one leaf by the south-east corner of delay-line bank 3,
  where the global route overflows;
- rtl: 33 of 15,845 registers' next states differ from the RTL:
  ``u_output.counted_delay[1]`` to ``[8]`` and the output register.
  The check pairs none of the RTL's result stages 6 to 13 of ``stage_i``,
  ``stage_q`` and ``stage_blank`` (the stages after the check's zeroing)
  with the netlist's, and pairs the RTL's and the netlist's stages 0 to 5
  with each other's by their flattened bits. The project's equivalence
  check proved the final netlist equal to the RTL; sign-off's equiv check
  (synthesized against final netlist) and gate-level simulation passed;
- mutants 28 of 30 and 17 of 20 in control logic: the survivors of run
  029 and ``u_pair_test.multiplying`` inverted in its own update
  (rtl/pcu_pair_test.sv:276), which the bench does not catch;
- coverage 99.9% and 99.3%, power 92.5 mW, IR drop 0.138%, DRC, LVS,
  routing and equivalence pass; 106,193 cells synthesized, 129,314
  placed, 2.082 mm2 of standard cells.

Try 6 indexed the power delays from 0, so that their names read alike in
both designs; synthesis then gave another netlist, whose placement and
route stage went elsewhere (-4.389 ns at the route stage), and sign-off's
rtl check on its routed layout failed on 34 registers in the same way.
Commit 314d4c9's RTL was kept; its synthesized netlist is the same, byte
for byte, as that of the RTL with the delays indexed from 1 and an unused
element 0, so tries 5 and 7 share their placement.

Try 7 sets each of the BIST's clock gates at the centre of the registers
that it clocks before the trees are built (flow/cts.tcl). Sign-off's slack
and clocks checks on it: slack passed (63 of 63); port skew passed; clock
slew 154.2 ps on 14 pins of the leaf at ``u_binder.bound_amp[7]``, in the
same corner. Reports: the record file's read into a lane and write-back at
one cycle below, global route 27 tracks over before the route stage's
repair and 106 after, 4 and 2 over the record file, against 35 and 33 with
7 and 7 in run 029.

Release run
===========

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
473a735 (try 7) with an empty build folder and stopped at the failed
sign-off run after 2,583 s (43 minutes). It built the layout again from the
RTL: the route stage's timing, corner and record-file reports equal the
development build's byte for byte. The routed check, the scan shift of the
final netlist and the project's equivalence check (EQUIVALENT) passed. Its
sign-off run gave SIGNOFF FAIL, 26 checks passed, failed: rtl and clocks,
open: goals (requirement 4's per-channel figure, 0 against 8):

- setup +0.009 ns in ``func`` and ``bist`` and +0.798 ns in ``shift`` at
  the slow corner; hold +0.030 ns at the fast corner; recovery met;
- clocks: port skew 0.151 ns; clock slew 154.2 ps at the typical corner,
  14 of 15,848 register clock pins over 150 ps, on the leaf of
  ``u_binder.bound_amp[7]`` by the south-east corner of delay-line bank 3;
- rtl: as in try 5, 33 registers (``u_output.counted_delay[1]`` to
  ``[8]`` and the output register);
- bench 16 of 16, ``bench_uncancelled_unflagged_samples`` 0; coverage
  99.9% and 99.3%; mutants 28 of 30 and 17 of 20 in control logic, the
  survivors of try 5;
- power 94.3 mW for the workload at the typical corner (clock 19.1 mW); IR
  drop 0.167%; DRC, LVS and routing clean, the kit's extra rules not run;
- 106,193 cells synthesized, 132,512 placed, 66.6% of the core with the
  SRAMs, 2.110 mm2 of standard cells.

The hand-off views were not built. runs/signoff.csv, which the run
rewrote in its clone, keeps release 1.8's figures (run 029) in the
repository, since this run did not pass. The project's CI (``.ci/run``
with an empty HOME) passed in a clean clone of commit 4e1b50b, which holds
the same flow and RTL, in 1,843 s.

Open
====

- Sign-off's register check. The indexing of the check's delays is not
  the cause (try 6). The check reads the RTL's result stages as one
  flattened vector each and pairs only those before the zeroing stage
  with the netlist's stages; no other form of the output stage was put to
  it.
- The clock slew of the one leaf, whose wires run through the global-route
  overflow by bank 3's corner; no repair of clock leaves is in the flow.
- The new mutant survivor in the pair test (doc/verification.rst, Known
  weaknesses).
