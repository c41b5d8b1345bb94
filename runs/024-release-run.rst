=====================================================================
Run 024: release 1.3 in one clean run, and tries on the ECO's cells
=====================================================================

Two parts: ``make signoff SIGNOFF_FLAGS=--record`` of release 1.3
(commit 275380f) in a clean clone with an empty build folder, run from
start to end without a stop (`The release run`_), since run 023 had been
finished in two makes; and seven tries at bringing the cells that ECO 1
adds under its ceiling of 2,420 with setup met (`Tries on the added
cells`_). No try met both, and the release's scripts stay as they are.

The release run
===============

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
275380f (release 1.3) with an empty build folder and ended without an
error after 5,412 s (90 minutes) on this machine, building both levels
from the RTL, the patches in eco/ and the committed scripts alone. The
figures that it wrote to runs/signoff.csv equal those committed with run
023, row for row, and so do the stage reports read below: the clean
rebuild repeats run 023's layouts.

A first start, from a clean clone of the later commit cbf60c2 (the same
build inputs), was killed by the machine's out-of-memory killer in the
base's sign-off run, while three of the tries below extracted parasitics
beside it; the run recorded here started afresh, with nothing else of
size running until its sign-off runs had ended.

- Base (signoff/pcu.toml): SIGNOFF OPEN, 27 checks passed, open: goals,
  the per-channel overlap of requirement 4. Setup +0.035 ns at the slow
  corner, hold +0.064 ns at the fast corner, power 85.2 mW, IR drop 0.12%,
  utilization 63.4%. Before the sign-off run, the routed check (overflow
  listed), the scan shift of all 16 chains, the equivalence proof of the
  final netlist (EQUIVALENT) and the four-state check passed; after it,
  the views were built and their checks passed, each reject failing on its
  bad input.
- ECO 1 (signoff/pcu_eco.toml): the patch stage's report equals run 023's
  (1,992 cells added before repair, 15 spare gates, 120 cells swept, 599
  added by its repair, 2,991 nets routed again, 11 tracks of global-route
  overflow, none over the record file, no router violation), and the ECO
  repair stage ends at -0.025 ns setup and +0.038 ns hold on the flow's own
  extraction, as there. The routed check, the scan shift of all 16 chains,
  the cone comparison (15,112 registers and 128 outputs on 256 random
  patterns, no difference) and the equivalence proof (EQUIVALENT) passed.
  Sign-off: SIGNOFF OPEN, 28 checks passed, open: goals, 6 of 8 met; open
  are ``bench_overlapping_pulses_per_channel`` (0 against 8) and
  ``cells_added`` (2,485 against 2,420), both in signoff/pending.
  ``bench_uncancelled_unflagged_samples`` is 0. Setup +0.033 ns, hold
  +0.048 ns, frozen 7 of 7 (120 cells removed, none moved or resized,
  4,755 nets routed again), power 86.4 mW, IR drop 0.12%, utilization
  64.1%, mutants 28 of 30 and 17 of 20 in control logic (run 023's
  sign-off run drew 16 of 20). The ECO's views were built and their checks
  passed at both corners (0 failed against the block's own timing), and
  each reject failed on its bad input.

The two sign-off runs ended::

  SIGNOFF OPEN pcu (not signed off): 27 passed; open: goals;
  not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN pcu_eco (not signed off): 28 passed; open: goals;
  not applicable: lock, rebuilt, levels, faults, record

``lock`` was not applicable in the clone because sign-off found no locked
copy of the limits there to compare signoff/pcu.limits.toml with; it was
not run in this release run.

Tries on the added cells
========================

Run 023 ended with 2,485 cells added against the ECO configuration's
ceiling of 2,420 (signoff/pending, ``pcu_eco:goals:cells_added``). Each
try below ran the ECO's patch and repair stages again on the development
build, whose base final database equals the release's, and then
``signoff run signoff/pcu_eco.toml --only slack,frozen`` with an output
folder of its own; the figures are from those runs. The frozen check
passed 7 of 7 in every try.

The first change let a new gate take a spare further off when its paths
have room: with the new cells at their planned places and not yet
repaired, a gate whose output has at least 1.5 ns of setup slack on the
placement's estimate may use a spare of its kind up to 90 um away, others
within 30 um as before. 628 gates qualified and 60 spares were used (51 of
them beyond 30 um; 15 in run 023). The spares lie on a 120 um lattice and
the qualifying gates gather in a few units, so most of them found no free
spare in reach.

.. list-table::
   :header-rows: 1

   * - Try
     - Change from release 1.3's scripts
     - Setup (slow corner), hold (fast corner)
     - Cells added
   * - 1
     - far spares as above; patch margin 0.8 ns
     - -0.076 ns, four endpoints: the binder's ``window_end`` comparators
       (the patch stage's repair had stopped 0.21 ns short of its margin,
       where run 023's stopped 0.04 ns short); hold +0.030 ns
     - 2,319
   * - 2
     - try 1 with a second call of the patch stage's timing repair
     - the second call changed nothing; the try was stopped there
     - 
   * - 3
     - try 1 with a patch margin of 1.0 ns
     - +0.032 ns, +0.032 ns
     - 2,495
   * - 4
     - try 3 with far spares only from 2.0 ns of slack and within 60 um
       (26 spares used, 14 beyond 30 um)
     - +0.034 ns, +0.050 ns
     - 2,493
   * - 5
     - try 1 with 0.5 ns of setup uncertainty, in place of 0.18, on the
       clock pins of the 72 ``window_end`` and ``unresolved`` registers
       during the patch stage's repair
     - -0.114 ns, from ``verdict_context`` to channel 3's ``product[23]``;
       hold +0.032 ns
     - 2,385
   * - 6
     - try 1 with a patch margin of 0.9 ns
     - +0.033 ns, +0.032 ns
     - 2,449
   * - 7
     - try 6 with the ECO repair stage's setup margin at 0 in place of
       0.05 ns
     - -0.039 ns, from channel 2's ``product[0]`` to a context's
       ``unresolved``; hold +0.032 ns
     - 2,447
   * - 8
     - try 6 with that margin at 0.02 ns
     - +0.033 ns, +0.032 ns
     - 2,472

Of the cells that try 6 added, counted from the frozen check's lists
(2,450 there; the check's figure is 2,449), 1,377 are the synthesized
change's gates and 245 its registers, 342 setup buffers and 198 gates
rebuilt by the timing repairs, 111 fanout buffers (the library's fanout
limit is 8), 96 copies of clock and reset leaf buffers, 65 hold cells, 13
buffers for slew and capacitance, two tie cells and one antenna diode. The
count moved by up to 50
cells between tries that differed only in a margin, and in either
direction; a margin low enough to save cells left a comparator or an engine's
path short. Try 6 would have saved 36 cells against run 023 with
16 ps less hold slack, still 29 over the ceiling, so the release
keeps its scripts and its figures, and the item stays in signoff/pending.
