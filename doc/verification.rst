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
record reads over AHB.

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

All ten runs pass in the sign-off bench check, in 24 to 34 s together.
``model/test_model.py`` holds ten checks of the model itself, and fails on
a wrong latency, a wrong overlap count or an edited case file.

Coverage and mutants
====================

The sign-off coverage check passes (90% of lines and branches). The
mutant check passes: 26 of 30 mutants over all modules are caught, and 16
of 20 in control logic. These survived the last run, and no better test
has been written for them yet:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reading
   * - ``g_lane[5].u_lane.lane_enable`` stuck at 1
     - the lane's clock gate stays open; only power changes
   * - ``u_records.g_entry[3]`` lane write position, bit 9 stuck at 1
     - a write-back from a lane that no run binds to record 3 would be
       wrong; not reached
   * - ``u_sum.group_im`` without reset
     - the register is loaded every cycle before its first use after reset
   * - estimator context ``amp`` without reset
     - loaded at every estimate before it is read
   * - estimator queue ``release_context`` inverted
     - not analysed
   * - pair test ``multiplying`` inverted
     - restarts of an idle multiplier, every product is restarted before
       use; not proved
   * - ``g_lane[4].u_lane.replica_valid``, ``!path_clear`` stuck at 0
     - a lane's output after BIST; the restart case does not bind lane 4
   * - estimator engine ``spare`` write condition stuck at 1
     - not analysed

Known weaknesses
================

- Eight overlapping pulses in one channel cannot be resolved by the
  detector, so requirement 4's eight per channel is not met (design review
  S1). No testbench run shows it at the ports. model/requirement_eight.py
  checks the requirement on the model and fails: eight pulses 2 us apart
  on one channel give two peaks and no flag, and nine give no flag either.
  signoff/pending lists it.
- The race between a reset of one domain and a capture in progress in the
  other (design review S2) cannot be shown in a zero-delay simulation. The
  structure is checked by sign-off's crossings check, which has not run
  yet.
- Record reads over AHB check the static fields only. Phase, position and
  the active bit depend on the capture cycle and are not checked.
- On the routed layout of run 008 the sign-off gate-level simulation
  passed every run on the synthesized and the final netlist, sign-off's
  equivalence check passed, the final netlist was proved equal to the RTL
  with scan held off, and the scan shift passed on all 16 chains of the
  final netlist (run 009).
