==========================================================================
Run 028: the residual check, the repairs' area price, and release 1.7
==========================================================================

This run adds ECO 1's residual check for crowds whose pulses share one
carrier, and lays the whole change out again on release 1.2's routed
database: the residual check with the pair test's configuration, the
unresolved window and the crowd check of runs 026 and 027, as one layout
change.

Function
========

A cancelled sample that a bound replica covers, whose I or Q is still
beyond 240 LSB in magnitude, is zeroed and flagged (specification, ECO 1,
Residual check). Each lane gives its replica's valid bit, the sum tree
takes their OR beside the sum, and the output stage compares the sample in
its first result register and zeroes it in the second. Cases
``eco1/carrier_kept`` and ``eco1/carrier_start`` (one-carrier crowds of the
two kinds, nothing flagged and only the run's start flagged before) and
``eco1/gaps`` are new; ``eco1/rate`` changes. On the patched RTL of release
1.6 the ``crowd`` run fails on ``eco1/carrier_kept`` and ``rate`` on
``eco1/rate``. model/carrier_crowds.py: of 1,000 crowds of eight or nine
pulses on one carrier, 665 leave samples neither cancelled nor flagged
without the check and none with it, at ``LANES`` 4, 7 and 10.

The limit was first 224. At 224 the workload with independent phases
cancelled all 16 pulses in 3 of 200 draws (model/phase_draws.py), because
pulses whose replicas leave 225 to 256 LSB, which the verification plan
counts as cancelled, were zeroed where they did; at 240 in 6, against 11
in release 1.2. 240 keeps 16 LSB, eight times the committed cases' noise,
below the plan's 256.

A check of each peak's window energy against its fitted pulse, and of the
correlator's dip between neighbouring peaks against two lone pulses, were
tried on the model first: neither told one-carrier crowds from resolved
pairs 248 samples apart (energy ratios of failing crowds from 1.06 against
up to 1.22 for pairs; dip ratios of failing crowds from 0.83 against up to
1.31 for pairs), and neither was kept.

The crowd check's stages were rebuilt for timing with the same function:
stage 1 registers ``y[q]`` and ``THRESHOLD`` of the decision cycle and reads
the channel's run state and crowd window, with the sums that the later
compares need; stage 2 finds the doublings and makes each half-width's
compares beside them, chosen by the one-hot largest doubling, and compares
two operands for the join; stage 3 only chooses. The slot register keeps
``m - 1,024`` for the drop's equality. ``one_check_per_channel`` now also
fails when a ``y[k]`` meets a check of its channel in a later stage; on a
copy whose first stage repeats each check it fired 241 times in the
``workload`` run, which exited 1. The residual check's one-bit pipeline
in the sum tree and output stage has no reset. All 12 ECO bench runs pass
bit-exact on each version of the RTL.

Flow
====

- The ECO's repairs had been given laypnr's price of area against period
  in the environment (``PNR_AREA_PER_PERIOD``), which laypnr does not read:
  a database read with it set held no setting, and run 027's repair log
  gave the default of 1.2 % of area for 1 % of period. tools/eco_repair.tcl
  now sets it in the design (30), sourced by the patch stage and the repair
  stage.
- The patch stage's setup repair is taken back by the tool when it costs
  hold slack. In tries 1 and 2 it was, at -0.229 and -0.265 ns on the
  placement's estimate, for a 0.25 ns hold miss at the scan input of a
  history capture register that no edit touched. Hold is not timed in that
  repair any more; the repair stage repairs it on sign-off's extraction.
- The patch stage's repair no longer uses the weakest inverter and buffer,
  and buffers new wires over 500 um: on sign-off's extraction of try 3 the
  worst path ran through three inverters of drive 1 on wires of 0.19 to
  0.25 pF, 1.4 to 1.8 ns each.
- The front end's new gates are legalized with sites of padding on each
  side: without it they lay packed under the history SRAM, where try 3's
  global route ended 5,774 tracks over, with none over in the lower half of
  the core, and its repair stage's detailed routing left 78 shorts.

Layout tries
============

Each try ran the ECO's synthesis, plan, patch and repair stages on
release 1.2's final database, four threads a stage, some side by side in
folders of their own. The patch stage's setup is on the placement's
estimate after its repair; the repair stage's on sign-off's extraction of
the patch stage's routes before it, and on the flow's own extraction at
its end, the worse of the slow and fast corners without derate.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Outcome
   * - 1
     - the residual check, on run 027's flow
     - the patch stage's setup repair taken back by the tool for a 0.25 ns
       hold miss at a history capture register's scan input (it had
       reached -0.229 ns): -5.886 ns, 2,575 tracks over; stopped
   * - 2
     - as 1, hold repaired first in the patch stage
     - the hold repair could not mend that miss, and the setup repair was
       taken back again (-0.265 ns); stopped when the area price was found
       unset
   * - 3
     - as 2, the repairs' area price set in the design (the environment's
       form had not been read)
     - price 27.8 %; setup repair taken back again (-0.229 ns), 2,567
       tracks over; repair stage -7.177 ns before, -3.947 ns after its
       first round, sizing only; stopped
   * - 4
     - the crowd check's first stage reading the state, its second finding
       the half-width; hold not timed in the patch stage's repair
     - patch -0.156 ns (worst a base SRAM read), 2,428 cells by its repair,
       5,774 tracks over in a band under the history SRAM, 128 router
       violations; repair stage -2.759 ns before, its router left 78
       shorts and the extraction refused the layout
   * - 5
     - as 4, the patch repair without the weakest inverter and buffer, new
       wires over 500 um buffered
     - 6,132 tracks over; stopped
   * - 6
     - as 5, the front end's new gates padded by two sites
     - patch -0.156 ns, 4,117 tracks over, router clean; repair stage
       -1.324 ns before, -0.703 ns after; on sign-off's extraction -0.707
       ns at the slow corner, recovery -0.684 ns (func) and -0.916 ns
       (shift) on the sum tree's and output stage's reset leaves, which
       the residual check's new registers loaded; 29 register clock pins
       over 150 ps at the typical corner; equivalence proved
   * - 7
     - as 6, padding of four sites
     - 2,384 tracks over; -0.755 ns before, -0.737 ns and hold -0.061 ns
       after
   * - 8
     - as 6, patch margin 1.2 ns
     - 4,274 tracks over; -1.268 ns before, -0.670 ns and hold -0.097 ns
       after
   * - 9
     - the crowd check's sums a stage earlier, the drop's compare without
       an adder, the residual check's bit pipeline without reset; padding
       of two sites
     - 4,277 tracks over; -1.419 ns before, -1.092 ns after
   * - 10
     - as 9, padding of four sites
     - 3,752 tracks over; -0.780 ns before, -0.555 ns and hold +0.017 ns
       after; on sign-off's extraction -0.580 ns at the slow corner;
       equivalence proved
   * - 11
     - as 10, clock leaf copies of drive 4 over groups within 200 um,
       useful-skew buffers of drive 4
     - patch -0.986 ns on the detector's path from ``y_channel`` into
       ``peak_y``; repair stage -1.775 ns after
   * - 12, 14
     - padding of six and five sites
     - legalizing found no room
   * - 13
     - as 11 with copies of their leaf's drive; the crowd check's reads
       chosen by its own copy of ``y_channel``
     - patch -1.083 ns on the same detector path; stopped
   * - 15
     - as 13 with the copies as before (try 10's), useful-skew buffers of
       drive 4
     - kept: see below

Kept layout
===========

The kept try (15) is the layout of release 1.7. Its inputs are those of
commit 40fb5f0 (the RTL patch of 1c6e65c, the flow of 40fb5f0); later
commits change the frozen check's except list, signoff/pending, documents
and run records.

Patch stage: plan 5,102 cells, 805 of them registers, 2,686 endpoints
changed, 1,232 nets reused; 6,535 cells added (360 tie cells), 1,006
swept, 52 spare gates used, 2,775 of the new cells from the front end,
its 2,286 new gates padded by four sites; largest move in legalizing 725
um; 320 tree buffers copied for new loads; 805 registers stitched,
``sample_clk`` chains 1,034 to 1,117 flip-flops, longest new link 965.9
um; setup on the placement's estimate -13.414 ns before its repair and
-0.196 ns after (a base SRAM read; 3,780 cells added by it); 11,125 nets
routed again; global route 2,540 tracks over, none over the record file;
router clean. Repair stage: -0.697 ns and hold -0.613 ns before, -0.377 ns
after its first round, -0.372 ns (total -17.6 ns) and hold +0.032 ns at the
end, 15 registers clocked through a buffer of their own.

Its corner reports, scan shift, cone comparison and equivalence proof ran
in the try's own build folder (``make eco-test``), and again in the
development build under ``make eco-signoff SIGNOFF_FLAGS=--record``:

- Corner reports on sign-off's extraction: setup -0.373 ns (total -19.2
  ns) at the slow corner and +1.831 ns at the fast, hold +0.040 and +0.025
  ns, the worst hold on a stitched link +0.045 and +0.033 ns; in shift mode
  -0.398 ns at the slow corner, on recovery. The SRAM table gives
  delay-line bank 4's read -0.215 ns. The late data endpoints::

    u_front.peak_y[6]/D        -0.373
    u_front.peak_y[3]/D        -0.367
    u_front.peak_y[0]/D        -0.361
    u_front.peak_y[8]/D        -0.350
    u_bist.bist_dout[7]/D      -0.345

  and the late recovery endpoints, in ``func``, registers of channel 3's
  estimator engine (``spare[0][5]`` -0.265 ns), in ``shift`` its
  ``product[14]`` (-0.398 ns).
- The routed check listed the overflow and the slow setup; the scan shift
  passed all 16 chains of the final netlist and rejected a copy with chain
  15 broken; the random cone comparison (15,672 registers and 128 output
  ports on 256 patterns) found no difference; the equivalence proof of the
  final netlist passed.

Sign-off
========

``make eco-signoff SIGNOFF_FLAGS=--record`` in the development build, on
the kept layout:

- Sign-off run: SIGNOFF OPEN, 27 checks passed, open slack, clocks and
  goals, each listed in signoff/pending before the run began. slack: setup
  -0.37214 ns in ``func`` and ``bist`` at the slow corner (114 of 32,989
  endpoints, 17.43 ns in all, ``u_front.y_last[26]`` to
  ``u_front.peak_y[6]``), recovery -0.26926 ns in ``func`` and ``bist``
  (11 endpoints) and -0.40167 ns in ``shift`` (16 endpoints) on channel 3's
  estimator engine. clocks: slew 230.03 ps at ``u_binder.bound_unresolved``,
  57 of 15,672 pins over 150 ps, in each mode. goals: 6 of 8, open
  ``cells_added`` 9,401 and the overlapping pulses per channel. Frozen 7 of
  7 (1,006 placement and 995 clock-tree changes excepted), DRC and LVS
  clean (the kit's extra rules not run), equivalence, crossings,
  structure, gate-level simulation, bench (16 of 16), coverage, mutants (2
  of 2; survivors named in its report, not analysed in this run), IR
  drop and power (93.2 mW) passed. runs/signoff.csv holds its figures.
- ``make eco-views`` then built the ECO's views; every view check passed
  and every reject failed on its bad input.

Local CI (``.ci/run`` on a clean clone with an empty HOME) passed on
commit eeabf81 in 44 min 9 s, side by side with the sign-off run. Later
commits change documents, run records, the layout picture and the text of
signoff/pending.

The issues of the layout change are not closed: the hand-off level is not
signed off. What stands in the way is the detector's base path into
``peak_y`` under the new logic's loads, the recovery of channel 3's
estimator engine, and the clock slew of the leaf copies; none was tried
beyond the tries above.
