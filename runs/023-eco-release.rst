===============================================
Run 023: ECO 1 on release 1.2, and release 1.3
===============================================

ECO 1 (block specification, ECO 1; doc/floorplan.rst, ECO 1) made on the
final database of release 1.2, and the release run of
both levels: release 1.2's layout built again from RTL to GDS in a clean
clone with an empty build folder, then ECO 1 on its final database, the
project's own checks, the sign-off runs and the hand-off views with their
checks at both levels (`The release run`_).

Function
========

``make eco-function`` (the sign-off checks lock, design, bench, coverage
and mutants on the patched RTL and testbench) passed: all twelve runs,
``FIGURE uncancelled_unflagged_samples`` 0, ``resolved_pulses_per_channel``
4 (168 samples apart), coverage 99.9% of lines and 99.5% of branches,
mutants 28 of 30 and 17 of 20 in control logic. The first mutant check on
the patched RTL had left one survivor in the patch, the test-mode arm of the
BIST sequencer's reset; the ``bist`` run now resets with ``test_mode`` high
with the SRAMs in test, and a copy of the patched RTL with that mutant
planted fails it (``bist_ready`` after the first edge, not the fourth).

.. list-table:: Crowded runs, samples in the pulse spans neither cancelled within 256 LSB nor zeroed and flagged
   :header-rows: 1

   * - Case
     - Release 1.2
     - ECO 1
   * - ``eight_pulses``
     - 732
     - 0 (1,056 flagged)
   * - ``nine_pulses``
     - 772
     - 0 (944 flagged)
   * - ``lanes_crowd``, ``records_crowd``, ``pair_margin``
     - not run
     - 0 (1,144, 6,012 and 0 flagged)

Tries
=====

Each try ran the ECO stages from the same base database, which the clean
rebuild reproduces byte for byte. Timing is on sign-off's extraction at the
slow corner unless it says otherwise.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - 1
     - new cells at the mean of their placed neighbours, spares within
       150 um, no repair before routing, the base's repair stage
     - 151 spares used, 1,826 cells added, moves in legalizing up to
       200 um; -4.556 ns before repair (cones strung between far registers,
       spares up to 150 um off the path), -1.942 ns after it on the flow's
       extraction; the frozen check failed on 38 cells of the start moved
       by the base's repair stage and on the clock tree (1,910 cells added)
   * - 2
     - places refined by 40 sweeps of weighted means, spares within 30 um,
       the new logic repaired on the placement's estimate
     - -0.621 ns before repair; after the base's repair stage -1.589 ns, on
       the record file's recovery paths: both repairs had strung up to nine
       buffers in series on reset nets
   * - 3
     - the ECO level's own repair stage, which holds every cell of the
       start; reset trees held from both repairs; a new flop clocked from
       the nearest register's leaf, not a clock gate's pin (one had been
       clocked 1 ns early)
     - -0.290 ns before repair, -0.169 ns after, recovery met, hold
       +0.052 ns; the remaining paths are 23-bit ripple comparators and the
       squarer's carry chain, where the routed repair only sizes, and the
       comparator's ``sg13g2_a221oi`` comes in one size
   * - 4
     - the ECO repair's trade of area for period raised, its effort raised,
       and a run with no cell held
     - each gave the same steps and -0.191 ns at the repair's end; the
       trade setting stays in the ECO's settings, with no effect seen
   * - 5
     - the patch stage's repair on data paths only (held reset trees had
       stopped it), margin 0.3 ns, then 0.8 ns
     - -0.352 and -0.273 ns before the ECO repair; with 0.8 ns, -0.009 ns
       after it on one comparator; the estimate read the squarer 0.77 ns
       faster than sign-off's extraction of its routes
   * - 6
     - a second repair round on the flow's own extraction
     - it changed one cell
   * - 7
     - the start's cells locked during the patch stage's repair, since it
       had shifted some of them by a site (27 and 45 in two earlier tries,
       seen by the frozen check); a clock buffer of its own for a late new
       register
     - -0.711 ns before the ECO repair: locked neighbours barred the sizes;
       11 clock buffers, -0.462 ns after; both taken back
   * - 8
     - the start's cells put back after each repair, the changed cells
       legalized round them
     - -0.270 ns before repair; data paths +0.020 ns after, recovery
       -0.018 ns on lane 3: copies of full reset leaves loaded the level
       above them
   * - 9
     - a new register's reset on the nearest reset leaf with room within
       100 um, a copied leaf keeping the start's sinks
     - -0.243 ns before repair, +0.032 ns after, hold +0.039 ns; frozen
       check 7 of 7 with 2,403 cells added. But the sign-off workload run on
       the final netlist read 0 from ``REPORT2`` and missed replicas, and the
       equivalence proof gave no answer (no relation from any power-up in
       3 minutes; budget used up from both resets, 1,800 s)
   * - 10
     - a start net reused only where the start database drives it with the
       synthesized structure; the random cone comparison of the ECO's
       netlists added
     - the comparison had shown ``bind_unresolved`` and channel 1's
       ``verdict_context`` different on try 9: the plan had reused a net whose
       driving cell drives the complement since the base's repair rebuilt
       logic round it. With the fix: 1,662 cells planned, none different,
       -0.303 ns before the ECO repair, +0.032 ns after, hold +0.045 ns,
       the equivalence proof EQUIVALENT; the release's scripts

The ECO in the release
======================

The release's ECO build gave the same patch report as try 10, and its base
final DEF equals the one rebuilt for the tries.

.. list-table:: The ECO's stages
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis of the patched RTL
     - 102,344 cells (release RTL 101,157)
   * - plan (flow/eco_cones.py)
     - 785 register and port pins whose logic changed, 245 registers and
       1,662 cells of logic to add, 530 nets of the start reused, no
       register removed or renamed
   * - patch stage (flow/eco_patch.tcl)
     - 98 copies of clock and reset leaf buffers, 15 spare gates used
       within 30 um, 120 cells of the old logic removed, 1,992 cells added
       before repair, moves in legalizing up to 299.4 um; the new logic from
       -5.786 to -0.043 ns on the placement's estimate (data paths), 599
       cells added by that repair, 41 shifted start cells put back;
       2,991 nets routed again, global-route overflow 11 tracks, none over
       the record file, no router violation, no antenna violation
   * - ECO repair stage (flow/eco_close.tcl)
     - -0.303 ns (total -0.953 ns) before, on sign-off's extraction of the
       patch stage's routes; round 1 changed or added 288 cells and put back
       31 shifted start cells, -0.043 ns after it on the flow's extraction;
       round 2 clocked one late register through a buffer of its own,
       -0.025 ns on the flow's extraction; no router violation

.. list-table:: Before (release 1.2, run 022) and after (ECO 1, run 023)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO 1
   * - setup, slow corner, sign-off's extraction
     - +0.035 ns
     - +0.033 ns (``func`` and ``bist``), +0.164 ns (``shift``)
   * - hold, fast corner
     - +0.064 ns
     - +0.048 ns
   * - clock slew at register pins (typical corner, limit 150 ps)
     - 100.2 ps
     - 128.3 ps, at a new ``coherence`` register; port skew 0.199 ns (0.150 ns)
   * - global-route overflow
     - 36 tracks, 9 over the record file
     - 11 tracks on the ECO's incremental route, none over the record file
   * - crowded runs' samples neither cancelled nor flagged
     - 732 and 772
     - 0 and 0
   * - frozen check (start: release 1.2's final DEF)
     - 
     - 7 of 7 kept; 2,485 cells added, 120 removed, none moved or resized, 4,755 nets routed again

The release run
===============

``make signoff SIGNOFF_FLAGS=--record`` started in a clean clone of commit
34d6c28 with an empty build folder. While its base ran, the sign-off run of
the ECO built from the same scripts in the development build failed its
workload run on the final netlist (try 9), and the clone's make was stopped
at the base's sign-off run. After the plan's fix the clone was moved to the
later commits and ``make base-signoff SIGNOFF_FLAGS=--record`` and ``make
eco-signoff SIGNOFF_FLAGS=--record`` ran side by side there. The base's
inputs are equal in all these commits, so its stages stood and only its
checks and sign-off run ran again; the ECO was built from its synthesis on.
The ECO's first make stopped at the routed check, because the ECO's repair
stage did not write the report that the check reads (the development build
had an old copy); commit 275380f added it, and the second make, from the
repair stage on, finished. The ECO's final DEF was not rewritten, since
the repair stage gave the same database.

Sign-off
========

Base (signoff/pcu.toml): SIGNOFF OPEN, 27 checks passed, open: goals (the
per-channel overlap of requirement 4), as in run 022. The recorded figures
equal run 022's, setup +0.035 ns and hold +0.064 ns among them. The views
were built and their checks passed, each reject failing on its bad input.

ECO (signoff/pcu_eco.toml): SIGNOFF OPEN, 28 checks passed, open: goals,
6 of 8 met. Open: ``bench_overlapping_pulses_per_channel`` 0 against 8 (as
at the base) and ``cells_added`` 2,485 against 2,420; both are in
signoff/pending. ``bench_uncancelled_unflagged_samples`` is 0. frozen 7 of
7, equiv 6 of 6, rtl 7 of 7 (800 of 47,496 compare points on random
cycles, as sign-off notes), gatesim 24 of 24, slack 63 of 63, clocks 24 of
24, drc, lvs, routing and antenna clean, IR drop 0.12% (1.4 mV), power
86.4 mW at the typical corner on the workload (clock 17.7 mW; the base
85.2 mW), utilization 64.1% (the base 63.4%), coverage 99.9% of lines and
99.5% of branches, mutants 28 of 30 and 16 of 20 in control logic (17 of
20 in ``make eco-function``, whose draw differs).

The project's checks of the ECO in the same make: routed check (overflow
listed, no router or antenna violation, slack +0.032 ns slow and +0.045 ns
fast on the flow's reports), scan shift of all 16 chains, the cone
comparison with no difference, the equivalence proof EQUIVALENT, the
four-state check. The ECO's views (GDS, LEF, netlists, Liberty at slow and
fast, written each in a session of its own corner, SPEF at three corners,
SDC of each mode) were built in build/pcu_eco/views; the LEF check, the
Liberty check and the top-level timing run against the block's own passed
at both corners (0 failed), and each reject failed on its bad input (the
fast model timed at the slow corner: 707 endpoints failed).

CI
==

``.ci/run`` on a clean clone of commit 45904ac with an empty HOME passed in
2,819 s (47 minutes): the base as before, then ``make eco-function`` and the
ECO's patch stage through routing with the cone comparison, its reject and
the routed check. The later commits change the ECO's repair stage, which CI
does not run, the pending list and documents.
