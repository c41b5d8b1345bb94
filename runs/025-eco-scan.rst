=====================================================================
Run 025: ECO 1's registers on the scan chains, and release 1.4
=====================================================================

Release 1.3 left the 245 registers that ECO 1 adds off the scan chains,
among them the two flip-flops of the BIST sequencer's reset synchronizer
(design review E8). From this run the ECO's patch stage builds every new
register as a scan flip-flop and cuts it into a chain of its own clock
domain once it is placed (flow/eco_stitch.tcl). The base stays release
1.2's database, built by its unchanged scripts. The testbench gained cases
for review rows E1 and E3 of ECO 1.

Development runs
================

The first try stitched the registers as planned but chose their clock,
reset and scan-enable leaves before legalizing, as release 1.3 did. A scan
flip-flop is 35 sites wide against 27 for the flip-flop without scan, and
the estimator's fence held 255 gaps of that width before the ECO, so new
registers moved up to 473 um in legalizing. A report FIFO register that
ended 245 um from the reset leaf chosen at its planned place slowed that
leaf's buffer to 0.91 ns, and the recovery paths of its seven other sinks
missed by 0.029 ns on sign-off's extraction::

  u_report_fifo.g_entry[6].word[27]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    7.518    7.547   -0.029 (VIOLATED)

The leaves are now chosen at the legalized places, and their copies are
legalized after them. Tie cells are still made before the spare gates are
chosen, since a spare that stands in for a gate takes its connections. A
second try legalized the new registers before the new gates, so that
gates would not take the wide gaps; the largest move stayed at 760 um and
the repair added 20 more cells, so it was not kept.

The chain limit was set from a trial of the stitching on release 1.3's
places: without a limit the new registers went to nine of the 14
``sample_clk`` chains and chain 7 grew from 1,034 to 1,097 flip-flops; a
margin of 25 over the domain's mean length gave a longest new link of
325 um there, and a margin of 10 gave 920 um.

Stitching
=========

Figures from the patch stage's reports (build/pcu_eco/reports/eco_patch.txt,
eco_scan_links.txt and scan_chains.txt).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Registers on a chain, of those ECO 1 adds
     - 0 of 245
     - 245 of 245
   * - ``sample_clk`` chains (flip-flops)
     - 1,034 or 1,035, spread 1
     - 1,034 to 1,077, spread 43 (limit 1,077)
   * - ``fabric_clk`` chains
     - 193 and 194, spread 1
     - 193 and 195, spread 2
   * - Registers inserted per chain
     - 
     - chain 2: 2, 3: 16, 4: 21, 5: 32, 6: 42, 7: 43, 8: 43, 9: 33,
       10: 12, 15: 1
   * - New links (longest, median)
     - 
     - 472.0 um, 19.0 um; 17 over 100 um (release 1.2's longest link 714 um)
   * - Copies of scan-enable leaves
     - 
     - 0: every new register found a leaf with room
   * - Copies of clock and reset leaves
     - 98
     - 97
   * - Largest move of a new cell in legalizing
     - 299 um
     - 769 um (channel 3's ``coherence`` registers)
   * - Cells added by the patch stage's repair
     - 599
     - 668
   * - Nets routed again by the patch stage
     - 2,991
     - 3,516
   * - Incremental global-route overflow (all, over the record file)
     - 11, 0
     - 8, 0

The ECO's repair stage began at -0.414 ns setup and -0.073 ns hold on
sign-off's extraction of the patch stage's routes, the hold misses on new
scan links into channel 3's engine, and ended at -0.009 ns setup and
+0.031 ns hold on the flow's own extraction.

Sign-off of the ECO level
=========================

``signoff run signoff/pcu_eco.toml`` on the development build ended SIGNOFF
FAIL only for goals and record: the goal on samples neither cancelled nor
flagged was not yet in signoff/pending when the run started, and
runs/signoff.csv did not yet hold the new figures. Every other check
passed. The release run below gave the same figures with both listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 023)
     - Release 1.4
   * - Setup, ``func`` and ``bist``, slow corner
     - +0.033 ns
     - +0.019 ns
   * - Setup, ``shift``, slow corner
     - +0.164 ns
     - +3.357 ns
   * - Hold, fast corner, every mode
     - +0.048 ns
     - +0.029 ns
   * - Hold on the new scan links, ``shift``, fast and slow corners
     - 
     - worst +0.032 ns and +0.050 ns, median +0.154 ns and +0.489 ns
   * - Clock slew at register pins, typical corner
     - 128.3 ps
     - 105.8 ps, none of 15,112 pins over
   * - Frozen check
     - 7 of 7
     - 7 of 7, with the same except list
   * - Cells added, removed, resized, moved
     - 2,485, 120, 0, 0
     - 2,594, 120, 0, 0
   * - Nets routed again, against the start
     - 4,755
     - 5,349
   * - Power, workload at the typical corner
     - 86.4 mW
     - 86.2 mW
   * - Mutants caught
     - 28 of 30, 16 of 20
     - 28 of 30, 17 of 20

Shift-mode setup is measured against the 40 ns shift clock. The hold
figures of the new links come from flow/corner.tcl on the final layout with
the shift constraints (build/pcu_eco/reports/eco_shift_fast.txt and
eco_shift_slow.txt), on sign-off's extraction. The scan shift simulation
passed all 16 chains of the final netlist at their new lengths and failed
on chain 2 alone in a copy in which the first stitched register,
``u_bist.u_reset_delay.stage1``, swaps its scan input with the register
after it::

  scan shift: chain  7 length  1077, 0 of 128 bits wrong
  scan shift: all 16 chains passed
  scan_shift: chain 2 broken at \u_bist.u_reset_delay.stage1$_DFF_P_ and \u_front.g_fir[1].u_fir.ring[49]$_DFF_PP0_
  scan shift rejected chain 2 of build/pcu_eco/scan_shift/broken.v

The cells that ECO 1 adds rose from 2,485 to 2,594 against the ceiling of
2,420: the wider registers move further in legalizing, so the patch
stage's repair adds 69 more cells, and the hold repair of the new scan
links adds about 40 hold cells. signoff/pending gives the figure.

Cases for E1 and E3
===================

.. list-table::
   :header-rows: 1

   * - Case (run)
     - Content
     - Figure
   * - ``eco1/noise_8`` (``overflow``)
     - 40 detections on bursts of 8 LSB rms noise
     - ``unresolved_flags_noise_8`` 38
   * - ``eco1/noise_32`` (``overflow``)
     - 40 detections on bursts of 32 LSB rms noise
     - ``unresolved_flags_noise_32`` 39
   * - ``eco1/weak_pulses_80`` (``overflow``)
     - 40 pulses of 80 LSB on 32 LSB rms noise
     - ``unresolved_flags_weak_pulses_80`` 20
   * - ``eco1/weak_pulses_128`` (``overflow``)
     - 40 pulses of 128 LSB on 32 LSB rms noise
     - ``unresolved_flags_weak_pulses_128`` 2
   * - ``eco1/bound_crowd`` (``crowd``)
     - a crowd inside the estimate window of a bound pulse
     - 61 samples in ``uncancelled_unflagged_samples``

Each count is checked against the model's and the outputs are bit-exact.
With ``eco1/bound_crowd`` counted, ``uncancelled_unflagged_samples`` is 61
and the ECO level's goal of 0 fails; signoff/pending lists it with its
cause.

The release run
===============

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
bcf43a8 (release 1.4) with an empty build folder and ended without an
error after 3,781 s (63 minutes) on this machine, with nothing else of
size running beside it. It built release 1.2's layout again from the RTL,
then ECO 1 on that final database, with the checks, sign-off runs and views
of both levels. The patch stage's report, the repair stage's report and
the table of new links equal those of the development build above, line
for line, and so do the sign-off figures quoted there.

- Base (signoff/pcu.toml): SIGNOFF OPEN, 27 checks passed, open: goals,
  the per-channel overlap of requirement 4. Its rows of runs/signoff.csv
  are unchanged from release 1.3. The routed check (overflow listed), the
  scan shift of all 16 chains and its reject, the equivalence proof of the
  final netlist, the four-state check and the views with their checks
  passed, each reject failing on its bad input.
- ECO 1 (signoff/pcu_eco.toml): the routed check, the shift-mode reports,
  the scan shift of all 16 chains at their new lengths and its reject on
  chain 2, the cone comparison and the equivalence proof (EQUIVALENT)
  passed. Sign-off: SIGNOFF OPEN, 28 checks passed, open: goals, 5 of 8
  met; open are ``bench_overlapping_pulses_per_channel`` (0 against 8),
  ``bench_uncancelled_unflagged_samples`` (61 against 0) and
  ``cells_added`` (2,594 against 2,420), all in signoff/pending. Coverage
  99.9% of lines and 99.5% of branches, mutants 28 of 30 and 17 of 20.
  The ECO's views were built and their checks passed at both corners
  (0 failed against the block's own timing), and each reject failed on
  its bad input.

The two sign-off runs ended::

  SIGNOFF OPEN pcu (not signed off): 27 passed; open: goals;
  not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN pcu_eco (not signed off): 28 passed; open: goals;
  not applicable: lock, rebuilt, levels, faults, record

``lock`` was not applicable in the clone, as in run 024, because sign-off
found no locked copy of the limits there.

Not checked
===========

- No scan pattern set was generated for either level, so the fault
  coverage that the stitching brings is not measured.
- Hold on the new links was repaired and measured in the ``shift`` mode's
  constraints only at the two sign-off corners; the typical corner's
  figure is sign-off's, +0.046 ns for the whole design.
