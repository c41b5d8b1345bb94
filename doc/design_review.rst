=============
Design review
=============

The plan was reviewed before design work by reading the requirements and
the plan, working concrete cases through them and recomputing the budgets.
A second reading of the plan and the requirements added cases S1 to S3.
A review of a BIST change, which was later backed out (run 016), added S4
on the frozen design.
Each row gives the failing case, its severity, the fix that the
specification carries, and the test or run that covers it. Test names are
the testbench runs (``+test=NAME``) and run names are records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Records and lane slots bound at detection and held until the end of
       the replica. Pulses 4.5 us apart on one channel find all four lanes
       busy at the fifth detection, and two channels fill all 16 records
       with only 8 replicas overlapping.
     - high
     - A detection waits as a time stamp. The record and the lane slot are
       bound at ``p + 700``, just before the replica starts, and released
       after its last sample.
     - ``workload`` (16 replicas at once, none flagged), ``rate``
   * - R2
     - A pulse 0.45 MHz off the channel centre, correlated with the
       real template without derotation, keeps 1.4% of its amplitude, so
       nothing is cancelled.
     - high
     - Two passes: the lag-1 autocorrelation gives the frequency, then the
       window is derotated by an NCO and correlated with the template.
       The lag of one sample covers the whole channel.
     - ``offsets``; the model's residual against offset (model/residual.txt)
   * - R3
     - The SRAM read path keeps +0.03 ns at zero skew at the slow corner
       once the capture register's setup is counted, and goes negative
       with clock derate. Input hold on data and mask pins misses by
       0.19 ns with one delay cell.
     - high
     - ``A_CLK`` about 0.4 ns ahead of the capture and launch registers,
       built after clock tree synthesis. Capture register with no logic
       between ``A_DOUT`` and its input.
     - runs 006 and 007: lead 0.318 to 0.453 ns, SRAM read slack +0.149
       to +0.362 ns at slow, SRAM input hold +0.132 to +0.181 ns at fast,
       on placement parasitics
   * - R4
     - A core sized from synthesized area (4.03 mm2) ignores scan, the
       clock tree, repair and hold cells, and ends at 77% utilization
       after freeze.
     - high
     - The outline is fixed at RTL freeze from the placed area of the first
       full pass at 62%. Floorplans start at about 3,100 x 1,550 um.
     - run 009 placed 2.582 mm2, so the outline is fixed at a die of
       3,100 x 1,550 um with a core of 4.162 mm2; run 010 places 62.6% of
       it
   * - R5
     - The strip between the SRAM columns holds about 2.0 mm2 of placed
       logic in 2.18 mm2 (93%) while the bands under the columns stay
       near 31%.
     - medium
     - Each half of the lane array extends into the band under its SRAM
       column. The floorplan check holds each region's density.
     - runs 004, 005 and 007 (density by region, congestion map in the
       floorplan document)
   * - R6
     - With two reports pending, a sample reset alone zeroes the write
       pointer and the reader sees 27 entries. A fabric reset alone
       delivers reports again. Configuration copies diverge.
     - medium
     - Both ends of every crossing are cleared on either reset, each
       domain's registers only by its own reset. A fill level above 16
       reads as empty. The configuration is sent again after a reset of
       either domain.
     - ``sample_reset``, ``fabric_reset``
   * - R7
     - A NONSEQ write in the first cycle after ``fabric_rst_n`` rises is
       dropped while the response says OKAY. After a sample reset the
       first tag may be 2, and an order check that restarts at 0 flags a
       legal stream.
     - medium
     - See S3 for the AHB side. The channel-order check takes its phase
       from the first accepted tag.
     - ``first_access``, ``sample_reset``, ``gaps``
   * - R8
     - The SRAM datasheet forbids accesses one cycle before and after
       ``A_BIST_EN`` changes, and the delay-line schedule keeps the SRAMs
       busy at any cycle a tester chooses.
     - medium
     - A sample-domain sequencer drives ``A_BIST_EN`` and holds ``A_MEN``
       and ``A_BIST_MEN`` low around each change. An assertion in the
       SRAM wrapper checks it.
     - ``bist``
   * - R9
     - The estimator was sized for one burst. Resolved pulses recur every
       4.2 us on every channel, and two passes double the work.
     - medium
     - One datapath per channel, shared by two contexts, sustains one
       estimate per channel every 4.1 us (the dead time) on all four
       channels.
     - ``rate`` (peaks at the 168-sample dead time)
   * - R10
     - If the first synthesis gives 110,000 cells at ``LANES`` = 8, the
       rule picks 7 lane slots a channel, not 8.
     - none
     - The rule stands. The requirements accept 4 to 10 lanes and the
       16 overlapping pulses in all hold for any ``LANES`` of 4 or more.
     - first synthesis record
   * - S1
     - Eight overlapping pulses in one channel lie within 15.6 us, about
       1.9 us apart, and the detector resolves only about 4.2 us. They are
       reported as at most four peaks, get wrong replicas and are not
       flagged. A ninth is not flagged either.
     - high
     - None yet. The requirement of eight per channel is not met and is
       listed as open. The specification states the limit.
     - model/requirement_eight.py (fails, listed in signoff/pending)
   * - S2
     - Each reset cleared crossing registers of the other, running domain
       asynchronously, so a capture in progress could take a mix of new,
       old and zero bits, and the ERROR flag could reach the response
       registers at different edges.
     - high
     - Each domain's registers are cleared asynchronously only by its own
       reset. The other domain's reset is synchronized, and that domain's
       end is cleared synchronously. The configuration is sent again after
       a reset of either domain.
     - ``sample_reset`` and ``fabric_reset`` show each reset alone, with no
       configuration update or record read in progress. Nothing covers the
       race itself (verification plan, Known weaknesses).
   * - S3
     - A transfer in the first cycle after ``fabric_rst_n`` rises is lost
       while the address registers are still held by the synchronizer,
       and resetting them from the raw pin risks recovery in silicon.
     - medium
     - ``fabric_rst_n`` must rise synchronously to ``fabric_clk`` and is
       timed like an AHB input. The address-phase and ready registers are
       reset from it directly, and wait states cover the rest of the
       slave's release.
     - ``first_access``; recovery and removal timed in sign-off
   * - S4
     - A sample reset asserted 1 ns after edge ``P``, at which a BIST read
       reaches an SRAM, clears ``sram_bist_en`` at once, so the SRAM sees
       ``A_BIST_EN`` fall at ``P + 1`` right after an access. The datasheet
       forbids an access from one cycle before to one cycle after that
       change, and the wrapper's assertion fails.
     - low
     - None in the RTL. The SRAM contents are invalid after BIST in any
       case, and the specification states that a sample reset during BIST
       may break the guard.
     - a simulation of ``pcu_bist`` with the kit's SRAM model; no testbench
       run resets in mid-BIST in release 1.2. ECO 1 fixes it (E7).

ECO 1
=====

The specification and plan of ECO 1 were reviewed before its RTL was
written, by working the cases below through them with the reference model
and the release RTL. Rows E1 to E8 are the faults found. The cases that
showed none are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The criterion depends on the noise. A detection on noise alone is
       unresolved in 38 of 40 draws at 8 LSB rms and 39 of 40 at 32 LSB
       rms, and at 32 LSB rms 20 of 40 pulses of 80 LSB and 2 of 40 of
       128 LSB are. Each flag zeroes 1,103 samples, and the crowd check
       also flags runs that the noise leaves unexplained. The margins were
       derived at 2 LSB rms only.
     - medium
     - None in the RTL. The specification states the flag rates and that
       ``THRESHOLD`` must keep detections on noise rare (Limits of the
       criterion).
     - ``overflow``: cases ``eco1/noise_8``, ``eco1/noise_32``,
       ``eco1/weak_pulses_80`` and ``eco1/weak_pulses_128``, bit-exact,
       each with its count of unresolved reports held to the model's
   * - E2
     - A pulse that clips the input is flagged: ``rho`` 0.61 at 3,500 LSB,
       and 16 of 30 pulses at 5,000 LSB.
     - low
     - None in the RTL. Stated in the specification.
     - model figures in the specification
   * - E3
     - A crowd that starts inside the estimate window of a bound pulse
       spoils that pulse's replica: with the window set at the bind, 61
       samples neither cancelled nor flagged, up to 599 LSB, in
       ``eco1/bound_crowd``.
     - medium
     - The unresolved window is set at ``p + 561`` from ``p - 463``, which
       covers the spoiled samples (specification, Limits of the
       criterion).
     - ``crowd``: case ``eco1/bound_crowd``, bit-exact, no sample neither
       cancelled nor flagged
   * - E4
     - The squarer step as planned, ``{product[23:12] + (product[0] ? factor
       : 0), product[11:1]}``, keeps its carry only through an unsized
       zero, and the usual lint fix drops it, giving a wrong ``A * A`` for
       1,635 of 4,096 values.
     - low
     - The RTL writes the 13-bit sum out.
     - ``crowd`` (bit-exact against the model); ECO mutants
   * - E5
     - No case makes the criterion meet a lane or record overflow, or a
       full report FIFO, so a fault in the window merge or the report drop
       for an unresolved peak would pass.
     - medium
     - Cases ``eco1/lanes_crowd`` (one lane), ``eco1/records_crowd``
       (no record, FIFO held full) and ``eco1/pair_margin`` (a pair that a
       shift of 8 would flag).
     - ``crowd``
   * - E6
     - An unresolved peak that also found no lane or record reports as one
       that found them.
     - low
     - The interface description states that ``UNRESOLVED`` says nothing
       about resources.
     - interface description
   * - E7
     - With ``sample_clk`` stopped for the whole reset, the draft's
       sentence that the reset holds the enables low after the change of
       ``A_BIST_EN`` is wrong; the idle cycles then come from ``bist_ready``
       and the stream's first access at the ninth edge.
     - low
     - The specification says so.
     - ``bist`` (resets in every BIST phase, with the clock running)
   * - E8
     - The two flip-flops of the BIST sequencer's reset synchronizer, and
       the registers ECO 1 adds to the estimator, are off the scan chains.
     - low
     - Every register of ECO 1 is a scan flip-flop, stitched by location
       with the rest of its clock domain's registers (specification, Scan
       and clock gating).
     - scan shift simulation of the final netlist through all 16 chains,
       and its reject of a copy with one chain broken (run 029)
   * - E9
     - The criterion judges each peak alone, by ``p + 554``, and flags
       around that peak. A crowd whose group reaches before ``p - 463``, or
       whose first peak is kept, or whose only peak is kept, leaves samples
       neither cancelled nor flagged: 28 of 1,000 random crowds of eight or
       nine pulses.
     - high
     - The crowd check flags each stretch of a correlator run that the
       run's peaks do not explain, in a crowd window of its own
       (specification, Crowd check).
     - ``crowd``: cases ``eco1/crowd_start``, ``eco1/crowd_kept`` and
       ``eco1/crowd_lone``, bit-exact, none with a sample neither cancelled
       nor flagged; model/crowd_check.py on 1,000 crowds
   * - E10
     - Crowds whose pulses share one carrier, as from one transponder, pass
       both the criterion and the crowd check: ``R`` adds in phase, the
       template fits the merged pulses, and the tall merged peaks' half-widths
       explain the run. Their replicas leave the pulses between the peaks:
       665 of 1,000 random crowds of eight or nine pulses on one carrier
       leave samples neither cancelled nor flagged.
     - high
     - The residual check zeroes and flags each cancelled sample that a
       bound replica covers and whose I or Q is still beyond 240 LSB, when
       its own I or Q is beyond 256 LSB, when its channel's cancelled power
       over it and its neighbours averages beyond 252 LSB, or when an
       earlier sample of the group was zeroed (specification, Residual
       check).
     - ``crowd``: cases ``eco1/carrier_kept``, ``eco1/carrier_start``,
       ``eco1/residual_crowd`` and ``eco1/residual_clipped``, bit-exact,
       none with a sample neither cancelled nor flagged;
       model/carrier_crowds.py on 1,300 crowds on one carrier and
       model/residual_crowds.py on 3,900 crowds on one to three carriers

Cases worked without a fault: a crowd after a bound pulse outside its
estimate window; a crowd inside a replica span that the detector merges;
the merge rule after an unresolved window; the binder's record and lane
allocation and report fields on an unresolved peak; a sample reset 1 ns
after each edge of BIST entry, in test with a read at the edge before, in
the same cycle and with none, and after each edge of exit; the first
access after the reset ends; the word widths of ``XR`` and ``A * A``; the
schedule from ``freq_write`` to the bind; the AHB view of ``REPORT0`` bit
25.

