============
Verification
============

The reference model (model/pcu_model.py) follows the specification at slot
level with integer arithmetic. model/make_cases.py writes the test cases in
tests/cases from it, and every case is checked at several values of
``LANES``. The self-checking testbench (tb/pcu_tb.sv) was written from the
specification and the interface description without reading the RTL. It
compares every output cycle with the model's expected output at the
latency of 4,128 cycles, and checks reports, counters, interrupts and
record reads over AHB. Besides the stimulus, the expected output and the
reports, each case holds its clean stream (the stimulus without the pulses)
and the span of every pulse, from which the testbench judges cancellation
(see `Overlapping pulses in one channel`_).

Testbench runs
==============

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it shows
   * - ``workload``
     - four pulses a channel, 200 samples apart
     - 16 replicas at once, bit-exact and unflagged; prints the throughput,
       the overlapping pulses and the latency, and gives the activity for
       power (R1)
   * - ``offsets``
     - nine pulses from -19 to +19.5 MHz, lane 6 only
     - estimation across the channel's band (R2)
   * - ``rate``
     - sixteen pulses a channel, 180 samples apart
     - 60 peaks, some as close as the 168-sample dead time, each estimated
       before its bind on all four channels (R9)
   * - ``overflow``
     - three lanes and six records
     - lane and record overflow, blanking windows, ``OVERFLOW_COUNT``
   * - ``pairs``
     - pairs at 12, 30 and 36 us, lanes 5 and 6
     - pair labels in reports and records
   * - ``gaps``
     - gaps, bursts of gaps, 40 order errors, lanes 4 to 6
     - gap handling, ``ORDER_COUNT`` and its interrupt
   * - ``sample_reset``
     - ``quiet``, then ``restart``
     - a sample reset alone in mid-traffic: FIFO flush, interrupt,
       ``SAMPLE_DOWN``, ERROR responses, the automatic update, and a sample
       in the third cycle after release (R6, R7, S2)
   * - ``fabric_reset``
     - ``quiet``
     - a fabric reset alone in mid-traffic with the stream bit-exact, and
       an access in the first cycle after it (R6, S2, S3)
   * - ``first_access``
     - none
     - an AHB write and read-back in the first cycle after each reset
       (R7, S3)
   * - ``bist``
     - ``restart`` after BIST
     - BIST entry mid-stream, all nine SRAMs through the ``bist_`` port,
       exit and restart, with the SRAM wrapper's assertion live (R8)
   * - ``lanes``
     - ``restart``, once for every lane
     - each lane alone in ``LANE_MASK`` serves all four channels and writes
       back records 0 to 3, bit-exact; model/make_cases.py checks that the
       model gives the same output and reports with any lane alone
   * - ``crowd``
     - ``eight_pulses``, then ``nine_pulses``
     - bit-exact output with eight and nine overlapping pulses in one
       channel; prints the overlapping pulses cancelled in one channel (S1)

``eight_pulses`` holds eight pulses on channel 1, 82 samples (2 us) apart,
and ``nine_pulses`` nine pulses on channel 2, 78 samples apart, so that all
nine spans share samples. The pulses of each case come from distinct
transponders, with carriers on the 1 MHz grid and amplitudes of 850 to
1,000. Each case is 7,200 slots long.

The bench holds twelve runs, the most that the sign-off bench check takes,
so the crowded cases share the ``crowd`` run. All twelve runs pass. The
sign-off bench check takes about 45 s with the build.

``model/test_model.py`` holds 18 checks of the model itself, and fails on
a wrong latency, a wrong overlap count or an edited case file.

Overlapping pulses in one channel
=================================

A pulse's span is the 640 samples of a replica centred on it, from 320
samples before its centre. A pulse is cancelled when no output sample of
its span is flagged and none differs from the clean stream by more than
256 LSB in I or Q. The clean stream is the stimulus less each pulse as
quantized into it, so noise, gaps and order errors are the same as in the
stimulus. A pulse that gets no replica leaves 850 to 1,000 LSB in the
crowded cases, and the four overlapping pulses of each channel in
``workload`` leave up to 211 LSB after cancellation, so 256 LSB separates a
cancelled pulse from one that is not. model/make_cases.py writes the limit
into each case with the spans, and makes the same measurement on the
model's output.

For every streamed case the testbench prints how many pulses were cancelled
and the largest number of them whose spans share a sample in one channel.
The ``crowd`` run prints the larger of its two cases as
``FIGURE overlapping_pulses_per_channel``, which sign-off reads as
``bench_overlapping_pulses_per_channel`` against the goal of at least 8.
Only the crowded cases hold more than four overlapping pulses in one
channel, and sign-off takes the figure from one run, so the figure is
measured there.

When more pulses share a sample in one channel than ``LANE_MASK`` enables
lanes, or more in the whole block than ``RECORD_LIMIT`` allows records, the
testbench checks that every output sample of their spans is either
cancelled or zeroed and flagged, and that at least one sample where the
limit is exceeded is flagged. The check counts the pulses that the case
file lists, so it applies only where the detector resolves them. The
``crowd`` run does not make it: the detector finds two peaks in each
crowded case, and the specification gives pulses that are not resolved one
replica and no flag (Limits of the design). Requirement 4's flag for a
ninth pulse in one channel is checked on the model by
model/requirement_eight.py, which fails and is listed in signoff/pending.
At ``LANES`` = 7 a channel has seven lane slots, so the figure can reach 8
only with eight or more lanes.

.. list-table::
   :header-rows: 1

   * - Case
     - Pulses cancelled
     - Most overlapping in one channel
     - Largest residual of a cancelled pulse (LSB)
   * - ``workload``
     - 16 of 16
     - 4
     - 211
   * - ``offsets``
     - 9 of 9
     - 1
     - 40
   * - ``rate``
     - 19 of 64
     - 4
     - 250
   * - ``overflow``
     - 2 of 13
     - 2
     - 68
   * - ``pairs``
     - 7 of 7
     - 2
     - 33
   * - ``gaps``
     - 8 of 8
     - 1
     - 124
   * - ``restart``
     - 4 of 4
     - 1
     - 33
   * - ``eight_pulses``
     - 0 of 8
     - 0
     -
   * - ``nine_pulses``
     - 0 of 9
     - 0
     -

The figure is 0. The detector finds two peaks in each crowded case, so
each channel gets two replicas, and the residual reaches 1,731 LSB in
``eight_pulses`` and 1,802 LSB in ``nine_pulses``, and no sample is
flagged. With the lane and record check applied to them, 732 and 772
samples are neither cancelled nor flagged. In ``rate`` the pulses near the peaks that
the detector misses leave up to 984 LSB, and most of the others on
channels 0, 2 and 3 leave 257 to 330 LSB. Any limit from 256 to 512 LSB
gives the same largest overlap in every case, while 192 LSB would give 1 in
``workload``. The overflow case itself passes the check, with 40 samples
flagged where the four pulses of channel 0 exceed its three lanes.

The pulses of ``workload`` share one phase at every centre of a channel.
model/phase_draws.py makes the same measurement on 200 draws shaped like
``workload`` but with a phase of its own for every pulse, with ECO 1's
model. All 16 pulses are cancelled in 11 draws, the median draw cancels 9,
and the least cancelled in a draw is 1. The detector finds all 16 peaks in
58 draws, and no sample of any draw is flagged.

The measurement and the check were run on altered case files as well:

.. list-table::
   :header-rows: 1

   * - Alteration
     - Result
   * - clean stream of both crowded cases replaced by their expected
       output
     - 8 and 9 cancelled, figure 9
   * - as above, with one sample of the first pulse of ``eight_pulses``
       moved by 256 LSB
     - 8 cancelled
   * - the same sample moved by 257 LSB
     - 7 cancelled, and one sample neither cancelled nor flagged
   * - one unflagged sample of channel 0 in the clean stream of
       ``overflow`` moved by 300 LSB
     - ``overflow`` fails on channel 0 and on the records
   * - the last word of the pulse list of ``workload`` removed
     - ``workload`` fails on the short file

Coverage and mutants
====================

With the ``crowd`` run added, the sign-off coverage check passes with
99.9% of lines and 99.2% of branches reached against a bar of 90%, and the
mutant check passes: 27 of the 30 mutants drawn over all modules are
caught, and 16 of the 20 drawn in control logic. The survivors are the
same seven as before the crowded cases. The testbench sees the ports only, because sign-off also
runs it on the netlists, so a mutant that changes no port value under any
input stays a survivor. The seven survivors of the previous mutant check
were put to the equivalence checker, and none of them could be proved or
shown observable. Each is still argued, from the RTL and the simulations.

Each survivor is written as a patch on the RTL in tests/cases/mutants. A
patch that changes one instance of a shared module gives that module a
parameter ``MUTANT``, which only the changed instance sets. The mutated copy
is synthesized with the flow's settings, with every register kept and
never inverted, and is compared with the unmutated RTL twice: as the whole
design, and as the changed module against the original with the design's
parameters. ``make mutants-equiv`` runs both checks for every survivor and
fails unless one of them proves it. Only a proof counts, so a check with
no answer fails too.

Both checks start from reset. Each design first holds its resets low for
four cycles (``sample_rst_n`` and ``fabric_rst_n`` in the whole design,
``rst_n`` in a module), and the checker takes the start state from that
reset. After it every input is free, resets included, with
``scan_enable`` and ``test_mode`` held at 0. The checker lists what the
reset leaves unset. In the whole design with the ``group_im`` mutant it
sets all 14,977 registers on either side, that register included, because
the pair sums are zero while the reset is held. In the estimator context module ``amp``
is left unset and reaches a port. The netlist checks of the flow assume
any power-up and no reset instead. On the ``group_im`` mutant that form
found no relation between the registers in 555 s, because the mutant may
start in a state that the design lacks.

``make mutants-equiv-rejects`` shows that the same flow finds a difference
where one exists. It takes the mutant of the record file in which bit 9 of
the position that lane 5 writes back into entry 3 is stuck at 1. The
``lanes`` run catches it in the pass with lane 5 alone, where channel 3's
replica on record 3 jumps 512 positions and the output of channel 3
differs from slot 1,059 of ``restart`` on. The checker found it different
in the record-file module after 15 s, at lane 2's read port (position
bit 9) ten cycles into the check, the four reset cycles included. In the whole
design the checker pointed at the changed register but found no
trace to the ports, within budgets of 1,200 s from reset and 300 s from
any power-up.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Whole design
     - Module
     - Reading
   * - ``g_lane[5].u_lane.lane_enable`` stuck at 1
       (lane5_clock_enable.patch)
     - no answer, 584 s of 600
     - ``pcu_lane``: different, 3 s
     - Still argued. The lane's clock gate stays open, so its pipeline
       registers also load in idle cycles. A stage without a valid record
       carries a zero envelope value, and a zero magnitude gives a zero
       replica, as with the gate closed. Only power changes. The module
       check found ``write_active`` changed while ``write_enable`` is low,
       which the record file ignores.
   * - ``g_lane[4].u_lane.replica_valid``, ``!path_clear`` stuck at 0
       (lane4_replica_valid.patch)
     - no answer, 583 s of 600
     - ``pcu_lane``: different, 12 s
     - Still argued. The lane's clock gate closes one cycle early after
       its last sample, so the replica register keeps the replica of
       position 639 instead of a zero. ``ENV`` is zero from position 579
       on, so that replica is zero as well. During BIST the gate is held
       open by ``path_clear`` itself. The module check found
       ``read_index`` different, and the record data that it selects
       reaches the replica only with a valid read.
   * - ``u_sum.group_im`` without reset (sum_group_im_reset.patch)
     - no answer, 584 s of 600 from reset, and 585 s of 600 with unset
       registers chosen after the reset
     - ``pcu_sum``: different, 1 s
     - Still argued. The register is loaded in every cycle from the pair
       sums, which the sample reset holds at zero. The reset synchronizer
       keeps the reset for two ``sample_clk`` edges after ``sample_rst_n``
       rises, so the register is zero when the reset ends. The module
       check's difference needs a reset pulse with no clock edge in it,
       which the synchronizer never passes to the module.
   * - Estimator context ``amp`` without reset (channel 1, context 1,
       context_amp_reset.patch)
     - no answer, 290 s of 300
     - ``pcu_est_context``: different, under 1 s
     - Still argued. ``amp`` reaches a record or a report only at the
       bind of a peak that owns the context, 1,200 cycles after the take.
       The estimate started by that take writes ``amp`` 601 cycles after
       it, so the value left by a reset is never read. In the module
       ``amp`` is an output, unknown from the first cycle after reset.
   * - Estimator queue of channel 0, ``release_context[0]`` inverted in the
       update of ``pending`` (queue_pending_release.patch)
     - no answer, 285 s of 300
     - ``pcu_est_queue``: different, 1 s
     - Still argued. The context's pending flag falls in the cycle after
       the take instead of when the estimator engine accepts the job. The
       engine accepts it in that same cycle, because an estimate takes 601
       cycles and two takes of one channel are at least 672 cycles (the
       dead time of 21 decimated samples) apart, so the engine is always
       idle at a take. The module check's difference at ``job_valid``
       comes with ``job_accept`` free, which the engine drives in the
       block.
   * - Pair test, ``multiplying`` inverted in its hold term
       (pair_test_multiplying.patch)
     - no answer, 283 s of 300
     - ``pcu_pair_test``: no answer, 274 s of 300
     - Still argued. The multiplier raises ``multiplying`` again one cycle
       after it falls, without clearing the product or the bit count, so an
       idle multiplier keeps shifting. Each state that waits for a product
       (``SCALE``, ``SQUARE``, ``TEST``) is entered by the edge that starts
       the multiplier from zero, and ``CHECK`` compares the product in the
       cycle before the extra run changes it. The relation that this needs
       holds the multiplier equal only in some states, and the checker
       found none.
   * - Estimator engine of channel 1, write of ``spare[1]`` stuck at 1
       (engine_spare_write.patch)
     - no answer, 289 s of 300
     - ``pcu_est_engine``: different, 7 s
     - Still argued. Every slot is a stream slot, whether it holds a
       sample or a gap, and every time stamp is a multiple of 8, so each
       estimate meets the stream accesses of its SRAMs in the same cycles.
       In that schedule ``spare[1]`` holds a word for one cycle an estimate,
       at the start of pass 2, and passes it on in that cycle, so the extra
       writes reach no sample. A trace of the register, added to a copy of
       the RTL for the purpose, showed this schedule in every testbench run.
       The module check's difference at ``amplitude`` comes with the
       read data and its timing free, which the stream schedule sets in
       the block.

A difference in a module is not a difference of the block, since the
module's inputs are free there. Each reading says why the block is argued
not to give the inputs of its module's difference. None of these
differences was turned into a trace at the block's ports.

ECO 1
=====

ECO 1's changes to the RTL and the testbench are in rtl/ and tb/. The
testbench keeps every run of the table above but ``pairs``, whose case
``pair_update`` runs first, and changes four:

- ``crowd`` runs ``eco1/eight_pulses``, ``eco1/nine_pulses``,
  ``eco1/leading_edge`` and ``eco1/trailing_edge`` with the lane and record
  check on, then ``eco1/lanes_crowd`` (one lane), ``eco1/records_crowd`` (no
  free record, report FIFO held full, so report 16 is dropped),
  ``eco1/pair_margin`` (a 2:1 pair 240 samples apart that a shift of 8 in
  the criterion would flag) and ``eco1/bound_crowd`` (a crowd inside the
  estimate window of a bound pulse). ``eco1/leading_edge`` and
  ``eco1/trailing_edge`` are crowds whose groups reach 337 samples before
  the first peak and 384 after the last. In every case each sample of a
  pulse span must be cancelled within 256 LSB or zeroed and flagged. The
  run prints ``FIGURE uncancelled_unflagged_samples``, the sum over the
  eight cases. It then runs ``eco1/resolution``, four pulses of one
  channel, and prints ``FIGURE resolved_pulses_per_channel``: the most
  pulses of one channel live at once with every one cancelled, and their
  closest spacing.
- ``pair_update`` streams ``pairs`` as before, then ``eco1/pair_threshold``,
  then ``eco1/pair_update`` and ``eco1/pair_update_1`` to ``_3``.
  ``eco1/pair_threshold`` holds a pair on each of channels 0 to 2 at the
  spacings of ``pairs``, with ``THRESHOLD`` 10,000 and second pulses of
  1,000 LSB. The first pulse of each pair has the amplitude, found by
  model/pair_threshold.py, at which the channel's correlator value 61, 153
  or 184 decimated samples before the second peak is exactly
  ``THRESHOLD``, with the values at the other two delays below it, which
  model/make_cases.py checks. The second peaks are labelled 1, 2 and 3 by
  a value at ``THRESHOLD`` and would be labelled 0 by a test that takes
  only values above it. The run checks every report and record against the
  model, and that the case's three labelled reports carry labels 1 to 3 on
  channels 0 to 2.
  ``eco1/pair_update`` and ``eco1/pair_update_1`` to ``_3`` each sweep a
  train of 77 pulses of 973 LSB, 491 samples apart, on channels 0 to 3, beside trains of
  1,000 LSB at the same centres on the channels before and after it, with
  ``THRESHOLD`` 0x36B0; every peak after the first of its channel is
  labelled 1. The train on the channel before decides each peak a cycle
  earlier, so the pair test is still labelling it when the swept peak is
  decided, and the one on the channel after decides a cycle later, so it
  writes its own configuration while the swept peak waits. The swept
  peaks' correlator values lie within 256 above ``THRESHOLD`` and the
  others' above that, which model/make_cases.py checks. For each swept
  peak the run writes ``THRESHOLD`` plus 256 and ``UPDATE`` one sample
  cycle later than for the peak before, 76 consecutive cycles from slot
  ``4p + 522``, with the fabric clock restarted 1 ns after a chosen sample
  edge, and writes the case's ``THRESHOLD`` back before the next pulse.
  The raised ``THRESHOLD`` stops the swept train's detection and not the
  others'. Every report must equal the model's, and a reported peak must
  carry the label that the case's ``THRESHOLD`` and ``ALPHA`` 0x40 give,
  which a threshold of a later cycle changes to 0 for a swept peak. The
  run fails unless both outcomes occur in each swept train, with every
  lost peak before every reported one. In each 46 trials lose the peak and
  30 report it. On copies of the pair test that store channel 2's
  ``THRESHOLD`` a cycle after the decision, that write bit 8 of channel
  2's stored ``THRESHOLD`` in every cycle but the peak's, or that write it
  on every other channel's peak and not on its own, the run fails on
  ``eco1/pair_update_2`` (a peak read with label 0 for 1). The sweep on
  channel 0 alone, as before, passed the first two.
  On a copy of the pair test whose check takes the earlier value only
  above ``THRESHOLD`` (``y_earlier > threshold`` for ``>=``), the
  ``pairs`` and ``pair_update`` runs fail on ``eco1/pair_threshold``:
  reports 3 to 5 are read with label 0 for 1, 2 and 3, and record 0 with
  label 0 for 2.
- ``overflow`` runs, after its own case, ``eco1/noise_8`` and
  ``eco1/noise_32`` (40 detections on noise alone each) and
  ``eco1/weak_pulses_80`` and ``eco1/weak_pulses_128`` (40 pulses of 80
  or 128 LSB on 32 LSB rms of noise each), bit-exact. For each case it
  counts the reports read with ``UNRESOLVED`` = 1, fails unless the count
  equals that of the case's expected reports, and prints it as
  ``FIGURE unresolved_flags_noise_8``, ``unresolved_flags_noise_32``,
  ``unresolved_flags_weak_pulses_80`` or
  ``unresolved_flags_weak_pulses_128``.
- ``bist`` resets the sample domain in each phase of BIST: in entry 0, 1
  and 2 edges after ``bist_enable`` is sampled; in test with an SRAM
  access due in the cycle of the reset, with one at the edge before and
  with none for five edges; and in exit 0, 1 and 2 edges after
  ``bist_enable`` is sampled low. The SRAM wrapper's guard assertion is
  live throughout. After each reset in entry or test it checks that
  ``bist_ready`` rises after the eighth edge from the release and that
  a write and read-back go through at once; after the last reset it
  streams ``restart`` from the third edge after the release. With
  ``test_mode`` high it resets once from functional mode and once with the
  SRAMs in test, and expects ``bist_ready`` after the fourth edge both
  times.

The case files are written by model/make_cases.py from the reference
model with the ECO's criterion (tests/cases/eco1); model/test_model.py
checks them, and shows that every committed case without a crowd gives the
same output and reports bit for bit with ECO 1 as without it, but
``gaps``, whose most negative I codes inside a replica the residual check
zeroes, and ``rate``, whose merged pulses the crowd and residual checks
zero. The early window of an unresolved peak relies on
the verdict being written by ``p + 554``; a later verdict would change the
blanked samples of every crowded case, which the bit-exact comparison
catches.

Results of the sign-off bench check on the RTL (run 029):

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.2 RTL
     - ECO 1 RTL
   * - ``eco1/eight_pulses``
     - 732 samples neither cancelled nor flagged
     - 0; 1,214 samples zeroed and flagged
   * - ``eco1/nine_pulses``
     - 772
     - 0; 1,264 flagged
   * - ``eco1/leading_edge``
     - not run
     - 0; 1,117 flagged
   * - ``eco1/trailing_edge``
     - not run
     - 0; 1,264 flagged
   * - ``eco1/lanes_crowd``
     - not run
     - 0; 1,172 flagged
   * - ``eco1/records_crowd``
     - not run
     - 0; 6,052 flagged, report 16 dropped with the FIFO full
   * - ``eco1/pair_margin``
     - not run
     - 0; both pulses cancelled, largest residual 174 LSB, none flagged
   * - ``eco1/bound_crowd``
     - not run
     - 0; 991 flagged
   * - ``eco1/crowd_start``, ``eco1/crowd_kept``, ``eco1/crowd_lone``
     - not run
     - 0; 1,144, 1,152 and 1,041 flagged
   * - ``eco1/carrier_kept``, ``eco1/carrier_start``
     - not run
     - 0; 329 and 742 flagged, every peak kept
   * - ``eco1/rate``
     - ``rate``: the last pulses of channels 0 and 3 not flagged
     - those pulses zeroed and flagged by the crowd check, and the merged
       pulses beside the other missed peaks by the residual check, 1,635
       samples; reports as in ``rate``
   * - ``eco1/gaps``
     - ``gaps``: none flagged
     - the 8 most negative I codes inside a replica zeroed and flagged by
       the residual check; reports as in ``gaps``
   * - ``eco1/residual_resolved``, ``eco1/residual_noise``
     - not run
     - 0; none flagged, 4 pulses 208 samples apart on one carrier all
       bound and cancelled, without noise and on 2 LSB rms noise
   * - ``eco1/residual_crowd``, ``eco1/residual_clipped``
     - not run
     - 0; 534 and 231 flagged: five pulses on three carriers with one bound
       peak, and seven pulses whose sum clips the input with three
   * - ``eco1/residual_spaced``, ``eco1/residual_spaced_noise``
     - not run
     - 0; none flagged, 4 pulses 208 samples apart on +3 MHz all bound and
       cancelled (largest residual 249 LSB), without noise and on 2 LSB rms
       noise
   * - ``eco1/resolution``
     - not run
     - 4 pulses live at once in channel 0, 168 samples apart with one phase
       at every centre, all cancelled (largest residual 211 LSB); with
       independent phases no such train is resolved (block specification,
       ECO 1, Results)
   * - ``eco1/noise_8``, ``eco1/noise_32``
     - not run
     - 38 and 39 of 40 detections unresolved
       (``unresolved_flags_noise_8``, ``unresolved_flags_noise_32``)
   * - ``eco1/weak_pulses_80``, ``eco1/weak_pulses_128``
     - not run
     - 20 and 2 of 40 pulses unresolved; 14,235 and 8,623 samples
       zeroed and flagged
   * - ``eco1/pair_update``, ``eco1/pair_update_1`` to ``_3``
     - not run
     - every reported peak labelled 1, in each channel

The release 1.2 figures are those of its ``crowd`` run (`Overlapping pulses
in one channel`_). Every count equals the model's, and all twelve runs
pass on the RTL. The figure that requirement 4 asks for, eight
overlapping pulses cancelled in one channel, stays 0: ECO 1 flags the
crowd, it does not cancel it.

On the patched RTL of release 1.4, whose pair test took ``THRESHOLD`` and
``ALPHA`` a cycle after the peak's decision and whose unresolved windows
were set at the bind, ``pair_update`` failed on one trial (a peak reported
with label 0) and ``crowd`` left 17, 1 and 61 samples neither cancelled nor
flagged in ``eco1/leading_edge``, ``eco1/trailing_edge`` and
``eco1/bound_crowd``. On the patched RTL of release 1.6, without the
residual check, ``crowd`` fails on ``eco1/carrier_kept`` (output slot
4,475 leaves unflagged with I -232 and Q 22 where the model zeroes and
flags it) and ``rate`` on ``eco1/rate`` (slot 1,336). On the patched RTL
without the crowd check,
``crowd`` fails on ``eco1/crowd_start`` (an output sample at slot 3,200
unflagged where the model zeroes and flags it) and ``rate`` fails on
``eco1/rate``. A copy of the cases with one expected word changed
was run through the same testbench and patched RTL: with ``UNRESOLVED``
cleared in the first report of ``eco1/noise_8``, ``overflow`` failed on
that report and on the count. With the label of report 3 of
``eco1/pair_threshold`` set to 0 in such a copy, ``pairs`` failed on that
report, on record 3's label and on the count of labelled reports; with it
set to 2, on the report, the record and the label's channel. With the
first pulse of channel 1 in ``eco1/pair_threshold`` 0.5 LSB stronger, its
correlator value at the second peak's delay is 10,007 and
model/make_cases.py rejects the case.

The planted fault of the test-mode arm (the sequencer's reset held high
with ``test_mode`` high) fails the second test-mode reset: ``bist_ready``
rises after the first edge from the release, not the fourth.

Netlists and scan
-----------------

The synthesized, placed and final netlists are proved equal to the RTL by
the project's equivalence check with scan held off, and the scan shift
simulation (scripts/scan_shift.sv) shifts random bits through all 16
chains of the placed and the final netlist with ``scan_enable`` and
``test_mode`` high, comparing each ``scan_out`` after as many edges as the
chain report gives flip-flops; a copy of the netlist with one chain broken
must fail on that chain alone. ECO 1's registers are stitched with the
rest by location, as every register of the block is. Up to release 1.7 the
ECO's netlists, made on release 1.2's database, were also compared with the
resynthesized netlist by random patterns (scripts/eco_cone_check.py); that
check belongs to the ECO scripts that run at commit 5e0f8b8. The scan
simulation gives no fault coverage, and no pattern set was generated.

Known weaknesses
================

- Eight overlapping pulses in one channel cannot be resolved by the
  detector, so requirement 4's eight per channel is not met (design review
  S1). The ``crowd`` run gives 0 overlapping pulses cancelled in one
  channel, and no sample of either crowded case is flagged.
  model/requirement_eight.py checks the requirement on the model and fails
  the same way. signoff/pending lists both.
- Nothing covers the race between a reset of one domain and a capture in
  progress in the other (design review S2). A zero-delay simulation cannot
  show it, and sign-off's crossings check does not judge reset-domain
  crossings. The runs that reset one domain alone (``sample_reset``,
  ``fabric_reset``, ``first_access`` and the resets of ``bist``) do so with
  no configuration update or record read in progress. The specification
  states the outcome for the record read (Clock-domain crossings).
- Record reads over AHB check the static fields only. Phase, position and
  the active bit depend on the capture cycle and are not checked.
- On the routed layout of run 010, on the fixed outline, the sign-off
  gate-level simulation passed every run on the synthesized and the final
  netlist, sign-off's equivalence check passed, the final netlist was
  proved equal to the RTL with scan held off, and the scan shift passed on
  all 16 chains of the final netlist. Runs 008 and 009 had the same
  results on the trial core.
- ECO 1: of the criterion's limits found in the review of the ECO,
  clipping (design review E2) has model figures in the specification and
  no testbench case. Noise (E1) and a crowd inside a bound pulse's
  estimate window (E3) have cases in the ``overflow`` and ``crowd`` runs,
  and ``eco1/bound_crowd`` leaves no sample neither cancelled nor flagged.
  Of 645 peaks in random crowded groups on the model, 14 escape the
  criterion, and the crowd check flags each of the 1,000 random crowds of
  model/crowd_check.py. Pulses that the detector merges into one peak
  whose half-width covers their run escape both and are zeroed and flagged
  by the residual check where their replicas leave more than 240 LSB in I
  or Q together with more than 256 LSB in I or Q, more than 252 LSB over
  three samples or an earlier zeroed sample of the group
  (``eco1/carrier_kept``, ``eco1/carrier_start``, ``eco1/rate``; 1,300
  crowds on one carrier in model/carrier_crowds.py and 3,900 random crowds
  in model/residual_crowds.py). A crowd's sample
  outside every window and every bound replica is judged by none of the
  three; no model draw left one.
- The residual check keeps four pulses 208 samples apart on one carrier,
  which are resolved and bound with no window. ``crowd`` runs them as
  ``eco1/residual_resolved`` and ``eco1/residual_noise`` (+14 MHz) and
  ``eco1/residual_spaced`` and ``eco1/residual_spaced_noise`` (+3 MHz,
  residual up to 249 LSB), each without noise and on 2 LSB rms noise, and
  fails unless all four pulses are cancelled and no sample is zeroed. It
  runs ``eco1/residual_crowd`` and ``eco1/residual_clipped`` among the
  crowds and fails on a sample of their spans that is neither cancelled
  nor zeroed and flagged. On the RTL of commit 7cea156, whose check took
  the three-sample mean alone beyond 250 LSB, the four new cases fail
  (``residual_crowd`` 1 sample and ``residual_clipped`` 6 samples neither;
  ``residual_spaced`` 3 samples and ``residual_spaced_noise`` 1 sample
  zeroed); on release 1.8's, which judged each sample alone,
  ``eco1/residual_resolved`` and ``eco1/residual_noise`` fail (1 of 4
  pulses cancelled, 3 and 5 samples zeroed). CI runs
  model/residual_resolved.py, which checks the +14 MHz pulses at
  ``LANES`` 4, 7 and 10 without noise and on ten draws of noise, and
  ``model/residual_crowds.py --cases``, which checks the four new cases;
  the model test checks sample 1,218 of ``eco1/residual_crowd``, the mark,
  and that a mean limit of 250 zeroes sample 1,309 of
  ``eco1/residual_spaced``.
- The check keeps every crowd flagged before it keeps every resolved
  sample, and it is not exact on noise (block specification, ECO 1,
  Residual check): the four pulses of ``eco1/residual_spaced`` lose samples
  in 8 of 50 and 52 of 200 draws of 2 LSB rms noise
  (model/residual_crowds.py); the committed noisy copy is a draw that
  keeps them. A crowd whose residual beyond 256 LSB comes before any
  sample that the check zeroes, and whose samples there stay within 256
  in I and Q with three-sample means within 252 LSB, leaves that sample
  unflagged; none of the 5,200 model crowds above has one. The limits were
  chosen on the first set of model/residual_crowds.py, and its second set
  was drawn after them.
- The first sign-off run of run 029 left five survivors: in the lanes
  (``lane_enable`` stuck at 1), the sum tree (``group_im`` never reset)
  and the estimator queue (``release_context`` inverted), which the
  survivors' table above argues; in the crowd check ``state_live`` stuck at 1 in
  ``run_peak``; and in the pair test bit 8 of channel 2's stored
  ``THRESHOLD`` written in every cycle but the peak's. The ``state_live``
  mutant is equivalent by reading the RTL: the stage that reads
  ``run_peak`` sends a stretch or changes the run's offsets only in the
  branches where ``state_live`` is 1, and the stretch registers that it
  writes in the other branch are read only with ``stretch_valid``, which
  that branch leaves at 0. It was not put to the equivalence checker. The
  pair test's mutant takes the bit from the threshold of a later cycle,
  which differs only when an update lands between the peak's decision and
  the load of its labelling threshold. The ``pair_update`` sweep with
  trains on the channels before and after fails on it (above), and the
  mutant check of the RTL and testbench of release 1.8 leaves the other
  four: 28 of 30 caught and 18 of 20 in control logic (run 029).
- The sign-off run of run 030 left a new survivor in the pair test:
  ``u_pair_test.multiplying`` inverted as the condition of its own update
  (rtl/pcu_pair_test.sv:276), beside four of run 029's (17 of 20 caught in
  control logic). The mutants are drawn from the RTL, and the output
  stage's new logic changed the draw. No bench run was added for it; it is
  listed here as a miss.
- The sign-off run of run 031 catches 28 of 30 and 18 of 20 in control
  logic. Its survivors: in all logic, ``lane_enable``'s term stuck at 1
  (rtl/pcu_lane.sv:82) and ``u_sum.group_im`` never reset
  (rtl/pcu_sum.sv:62); in control logic, the estimator queue's
  ``release_context`` inverted as a condition (rtl/pcu_est_queue.sv:220)
  and ``u_pair_test.multiplying`` inverted in its own update. No bench run
  was added for them; they are listed here as misses.
- ECO 1's crowd check runs in pipeline stages that rely on a channel's
  ``y[k]`` coming at least 32 cycles apart: the first stage reads the
  channel's run state and crowd window, which the third stage and the join
  write. An assertion in the front end (``one_check_per_channel``) fails
  when a ``y[k]`` or a stage meets a check of its channel in a later stage;
  it is live in every testbench run, and on a copy whose first stage
  repeats each check it fired 241 times in the ``workload`` run, which
  exited 1. The slot in
  which a stretch reaches its window (input sample ``8k + 18``) was
  measured on the RTL with a printed trace that is not committed, in runs
  026 and 027. No committed case sends a stretch whose start the output
  has already passed when it arrives, so a one-slot error there would pass
  every run. A stretch start saturated 127 decimated samples back and a
  crowd window held for 32,768 samples or more are not exercised either.
