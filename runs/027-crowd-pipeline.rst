==========================================================================
Run 027: the crowd check in pipeline stages, and release 1.6
==========================================================================

This run takes the layout change of run 026 again, on release 1.2's
routed database, with the crowd check of ECO 1 split into register
stages, and the ECO's patch stage placing the front end's new logic next
to its legalized registers. The function is that of run 026: every
testbench figure and every output sample is unchanged.

RTL
===

In run 026 the crowd check ran 28 to 65 gates deep in one cycle: the
half-width from the doublings of ``THRESHOLD``, the run state's
read-modify-write and the join of a stretch with the channel's window.
On sign-off's extraction of the ECO it missed setup by 6.229 ns. The check
now runs in three stages after ``y[k]`` is known, and joins the window in
a fourth (rtl/pcu_front.sv in ECO 1's patch):

1. the inputs are registered with the doublings as a thermometer code of
   15 compares, ``y[q] >> j >= THRESHOLD``;
2. the channel's run state and crowd window and the half-width are read
   into registers, with the compares of the explained end with the
   half-width and of the window with the stretch, the latter for both
   choices of the stretch's start and end;
3. the run state is written back, and the stretch's start and end are
   registered with the chosen results of those compares: whether it joins
   the window and whether the window starts before it;
4. the join selects and writes the window. A channel's stretches come
   with growing ``k``, so the joined window ends where the stretch does.

The crowd windows compare the slot a cycle after registering it, and the
binder takes their flag without a register of its own, so the flag keeps
its cycle at the binder. A window found 1,024 samples past its end is
dropped a cycle later than before, unless a stretch comes to it in that
slot; no stretch can join a window that late. An assertion
(``one_check_per_channel``) fails when stages one or two apart hold checks
of one channel, which the stages rely on never happening (a channel's
``y[k]`` come at least 32 cycles apart); on a copy whose first stage
repeats each check it fired 142,092 times in the ``crowd`` run, and the
simulator exited 1, on the final RTL as on that of tries 3 and 4.

All 12 ECO bench runs pass bit-exact against the unchanged model, with
the assertion silent. The first slot that reads an updated window is
still that of input sample ``8k + 18``, measured with a printed trace of
the first slot of the stretch's channel from the join on (not committed).

Layout tries
============

Each try ran the ECO's synthesis, plan, patch and repair stages on
release 1.2's final database. Setup is the worse of the slow and fast
corners, without derate; the patch stage's figure is on the placement's
estimate after its repair, the repair stage's on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Outcome
   * - 1
     - the check in three stages, the slot registered before the window
       compare; the other units' new gates legalized before the front
       end's
     - plan 4,956 cells, 608 registers; patch -1.623 ns, 2,692 tracks
       over, router clean; repair stage -2.980 ns before, -3.711 ns after
       (it took back every step, worst on the window join)
   * - 2
     - the channel's window read with the stretch; the front end's new
       cells held no lower than 100 um below the pair test's band; the
       ECO repairs' trade of area for period at 30
     - patch -1.248 ns, but 10,210 tracks over round (1,483, 1,109) um,
       the line that held them, and 11,508 router violations; stopped
   * - B
     - as 2, the front end's cells' distance below the band shrunk to
       two fifths instead (side by side with 3)
     - patch -5.966 ns, 5,572 tracks over; stopped
   * - 3
     - as 2, without the hold
     - plan 4,871 cells, 634 registers; patch -0.312 ns, 3,236 tracks
       over, router clean; repair stage -2.554 ns (total -238 ns)
       before, -1.537 ns (total -193 ns) after. The front end's gates
       lay 300 to 450 um below their registers: their places were found
       before legalizing moved the registers up into the band
   * - 4
     - as 3, the new gates drawn again to the legalized registers
     - patch -0.183 ns, 1,638 tracks over, router clean; repair stage
       -1.725 ns (total -73.6 ns) before, -1.530 ns (total -57.0 ns)
       after; the misses left on the window drop, the join and stage 3
   * - 5
     - as 4, the explained end's compares in stage 2, the drop a cycle
       after its slot
     - plan 4,836 cells, 642 registers; patch -0.180 ns, 1,934 tracks
       over (1 over the record file), router clean; repair stage -1.188
       ns (total -92.4 ns) before, -1.441 ns (total -110.2 ns) after: its
       first round's estimate was -0.987 ns, and routing the changed nets
       again lost 0.5 ns. The misses left on the join (-0.90 ns without
       derate), the flag and stage 3
   * - 6
     - as 5, the window read in stage 2 and the join's compares in stage 3
     - plan 4,864 cells, 644 registers; patch -0.151 ns, 1,381 tracks
       over, none over the record file, router clean; repair stage -1.043
       ns (total -24.8 ns) before, -1.486 ns (total -24.6 ns) and hold
       -0.026 ns after. Synthesis had folded the choice of the stretch's
       end into the join's sum as a carry, so stage 3 ran through both
       (-1.04 ns without derate); next the flag (-0.45 ns) and stage 1
       (-0.38 ns)
   * - 7
     - as 6, the signs of the join's sums chosen instead of the sums; the
       flag compares the slot with each channel's window, then chooses
     - plan 4,855 cells; patch -0.579 ns, 3,423 tracks over (1 over the
       record file); repair stage -3.475 ns before, -2.052 ns (total
       -30.9 ns) after. Synthesis again took the end's choice as a carry
       into the sum (-1.50 ns without derate); the flag -1.03 ns
   * - 8
     - as 7, the join's four compares made in stage 2 from the window and
       run state as read, stage 3 choosing among registered results; the
       flag as in 6
     - kept: see below

Sign-off
========

The kept try (8) is the layout of release 1.6. Its inputs are those of
commit 5efeef7 (the RTL patch of d393cb8, the flow of b59df87 and the
frozen check's except list); later commits change documents, run records
and the text of signoff/pending.

Patch stage: plan 4,930 cells, 635 of them registers, 2,151 endpoints
changed, 1,204 nets reused; 5,943 cells added (193 tie cells), 989
swept, 41 spare gates used, 2,392 of the new cells from the front end;
largest move in legalizing 885 um (``u_front.crowd_drop[3]``); 635
registers stitched, ``sample_clk`` chains 1,034 to 1,105 flip-flops,
longest new link 741.2 um; setup on the placement's
estimate -0.364 ns after its repair (1,670 cells added by it); 9,042
nets routed again; global route 1,050 tracks over, none over the record
file; router clean. Repair stage: -1.194 ns before, -1.311 ns after its
first round, -1.128 ns (total -59.5 ns) and hold +0.028 ns at the end.

``make eco-signoff SIGNOFF_FLAGS=--record`` in the development build:

- Corner reports on sign-off's extraction: setup -1.108 ns (total -59.6
  ns) at the slow corner and +1.854 ns at the fast, hold +0.057 and
  +0.030 ns; in shift mode -0.166 ns at the slow corner, all on recovery
  of front-end and binder registers from the sample reset. The SRAM table
  gives delay-line bank 4's read -0.222 ns. The late data endpoints::

    u_front.state_later_peak/D      -1.108
    u_front.check_doubled[7]/D      -0.919
    u_front.check_doubled[8]/D      -0.914
    u_front.check_doubled[11]/D     -0.846
    u_front.stretch_start[11]/D     -0.826

- The routed check listed the overflow and the slow setup; the scan shift
  passed all 16 chains of the final netlist and rejected a copy with
  chain 15 broken; the random cone comparison and the equivalence proof
  of the final netlist passed.
- Sign-off run: SIGNOFF FAIL, 27 checks passed, failed slack and clocks,
  goals open. slack: setup -1.1073 ns in ``func`` and ``bist`` at the
  slow corner (280 of 32,649 endpoints, 59.42 ns in all), recovery
  -0.019 ns in ``func`` and ``bist`` and -0.169 ns in ``shift`` (10
  endpoints). clocks: slew 197.4 ps at ``u_binder.bound_unresolved``, 6
  of 15,502 pins over 150 ps, in each mode. goals: 6 of 8, open
  ``cells_added`` 7,272 (989 removed, none moved or resized, 14,486 nets
  routed again) and the overlapping pulses per channel. Frozen 7 of 7,
  DRC and LVS clean (the kit's extra rules not run), equivalence,
  crossings, structure, gate-level simulation, IR drop 0.12% (1.47 mV),
  power 90.8 mW (clock 19.1 mW), coverage 99.4% of lines and 98.0% of
  branches, mutants 28 of 30 and 17 of 20 (survivors in
  doc/verification.rst). runs/signoff.csv holds its figures.
- The slack and clock misses were listed in signoff/pending while the
  run went on, and the verdict above is that of the list as the run began.
  ``signoff run signoff/pcu_eco.toml --record`` again, with them listed:
  SIGNOFF OPEN, 27 checks passed, open slack, clocks and goals, the same
  figures (runs/signoff.csv unchanged by it); then ``make eco-views``, whose
  view checks passed and whose rejects failed on their bad inputs.

Local CI (``.ci/run`` on a clean clone with an empty HOME) passed on
commit 5efeef7 in 56 min 41 s, side by side with the sign-off run; its
ECO patch stage gave the same 1,050 tracks of overflow. It passed again
on commit e01be99, which lists the misses in signoff/pending, in 55 min 13 s.
