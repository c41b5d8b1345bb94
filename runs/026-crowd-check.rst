==========================================================================
Run 026: the pair test's configuration, the unresolved window, the crowd
check, and release 1.5
==========================================================================

This run makes one layout change on release 1.2's routed database for the
functional defects found in release 1.4's hand-off level, and runs sign-off
on it at both levels.

RTL and model
=============

- The pair test stores ``THRESHOLD`` and ``ALPHA`` of the cycle in which
  its peak was decided (``eco1/pair_update``: 76 configuration updates swept
  across a decision; on release 1.4's patch one trial reported label 0).
- An unresolved peak sets its window at input sample ``p + 561``, over
  ``p - 463`` to ``p + 639`` (``eco1/leading_edge``, ``eco1/trailing_edge``,
  ``eco1/bound_crowd``).
- The crowd check (block specification, ECO 1, Crowd check) flags each
  stretch of a correlator run that the run's peaks do not explain.
  model/crowd_check.py: of 1,000 random crowds of eight or nine pulses,
  28 left samples neither cancelled nor flagged with the unresolved window
  alone and none with the check; 400 lone pulses and 400 resolved pairs
  send no stretch (largest excess 1 against the slack of 3).
  ``eco1/crowd_start``, ``eco1/crowd_kept`` and ``eco1/crowd_lone`` left
  15, 154 and 770 such samples without the check and leave none with it;
  on the patched RTL without the check the ``crowd`` run fails on
  ``eco1/crowd_start`` and the ``rate`` run on ``eco1/rate``.
- The slot in which a stretch reaches its window, input sample ``8k + 18``,
  was measured on the RTL with a printed trace of the first slot that reads
  the updated window (not committed). No committed case has a stretch whose
  start the output has already passed when it arrives, so no case checks
  this slot.

Layout tries
============

Each try ran the ECO's synthesis, plan and patch stage on release 1.2's
final database, rebuilt on this machine from the committed scripts. The
figures are from the patch stage's report and log.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Outcome
   * - 1
     - crowd check with 13-bit state (141 new registers in the front end),
       windows in the binder
     - plan 6,313 cells, 573 registers; legalizing failed: 79 registers
       (57 of the front end, 22 of the estimator) found no gap as wide as a
       scan flip-flop
   * - 2
     - state in 7-bit offsets (88 registers), windows in decimated samples
     - plan 5,488 cells, 496 registers; legalizing failed on 70
   * - 3
     - as 2, legalizing allowed 1,500 um
     - failed on 72: the fences lack the gaps, not the reach
   * - 4
     - new registers and other units' cells kept out of every fence
     - legalized, but 2,924 cells moved over 12 rows (a report FIFO
       register 1,250 um); global route 20,854 over before its reroute; the
       router still had 10,618 violations after ten iterations; stopped
   * - 5
     - registers legalized before gates, in their fences; other units'
       cells out of fences
     - front-end registers moved up to 813 um, gates 1,123 um; placement
       estimate -43.1 ns, -25.5 ns after the patch repair; 5,546 tracks
       over, 1,046 over the record file; stopped at the repair stage
   * - 6
     - as 5, the front end's new cells out of its fence
     - registers still moved 815 um; 5,444 tracks over; the router
       converged slowly (379 violations at iteration 26); stopped
   * - 7
     - the front end's new cells in the pair test's fence
     - largest move 1,057 um (gates fed by THRESHOLD from the configuration
       in the south); -8.3 ns estimate after the patch repair; 3,892 tracks
       over, 216 over the record file; on sign-off's extraction -16.1 ns on
       the binder's window joins. The repair stage then stopped on a try of
       useful skew for start registers, which are held; that change to
       flow/eco_close.tcl was dropped
   * - 8
     - a register stage for the stretch at the binder
     - 3,904 tracks over, 363 over the record file; routed clean; -15.1 ns
       on the binder's window joins, whose gates were spread over nets of
       0.1 to 0.2 pF
   * - 9
     - the binder's new cells in the record file's fence
     - 14,770 tracks over, at the record file's east edge; stopped
   * - 10
     - windows in the front end, next to the check; the front end's cells
       in the pair test's fence
     - 10,400 tracks over in the pair test's band; the router stalled
       near 2,450 violations; stopped
   * - 11
     - the check registers its inputs a cycle ahead; the front end's cells
       in the estimator's fence
     - legalizing failed on 187 registers: the estimator's gaps
   * - 12
     - as 11, the front end's registers in the pair test's fence
     - kept: see below

Sign-off
========

The kept try's patch stage: 5,642 cells added (63 tie cells) and 1,007
swept, 2,110 of the new cells from the front end, 523 registers stitched
(longest new link 714 um, ``sample_clk`` chains 1,034 to 1,097 flip-flops),
setup on the placement's estimate -9.139 ns before its repair and -3.676
ns after it (2,298 cells added by that repair), 8,986 nets routed again,
global route 2,989 tracks over and none over the record file, router clean.
On sign-off's extraction of those routes the ECO's repair stage began at
-5.342 ns setup and -0.682 ns hold and ended, on the flow's own
extraction, at -6.130 ns setup (total -832.0 ns) and +0.031 ns hold. Every
failing endpoint is a crowd-window register of the front end
(``u_front.crowd_start``, ``u_front.crowd_end``): the join of a stretch
with the channel's window, 13-bit subtractions and compares, runs through
about 30 gates spread over the estimator's fence::

  u_front.crowd_k[0] -> ... -> u_front.crowd_end[2][3]/D   -5.342 (VIOLATED)

The join could take a cycle of its own (the stretch's start and end
registered before the compare), which this run did not try.

``make signoff SIGNOFF_FLAGS=--record`` in the development build:

- Base level: SIGNOFF OPEN, 28 checks passed, only goals open (requirement
  4); its runs/signoff.csv rows are unchanged. The routed check gave setup
  +0.033 ns and hold +0.125 ns at the slow corner, +1.864 and +0.064 ns at
  the fast. The record-file report gives the read path +0.535 ns at slow
  and +3.889 ns at fast on the leg from the lanes' index registers (data
  leg +2.218 and +4.573 ns), write-back +0.636 and +4.002 ns. Every view
  check passed and every reject failed on its bad input.
- ECO level: on sign-off's extraction of the ECO's final layout the
  corner reports give setup -6.229 ns at the slow corner and +1.563 ns at
  the fast, hold +0.039 and +0.024 ns; the routed check lists the slow
  setup and the overflow (signoff/pending). The scan shift passed all 16
  chains of the final netlist (``sample_clk`` chains up to 1,097) and
  rejected a copy with chain 15 broken; the random cone comparison of the
  final netlist with the resynthesized one found no difference on 15,390
  registers and 128 output ports. The equivalence of the final netlist to the patched RTL was proved
  (the equivalence checker, exit 0). The run was stopped two minutes into the ECO level's
  sign-off run, which would have ended after the release had to be committed; no
  figure of it is used.

The sign-off checks of the patched RTL (``make eco-function``: lock,
design, bench, coverage, mutants) passed on the final patch: every bench
figure as the model gives, ``bench_uncancelled_unflagged_samples`` 0,
line and branch coverage 99.4% and 97.9%, mutants 28 of 30 and 17 of 20.
