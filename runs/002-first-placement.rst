=============================
Run 002: first placement pass
=============================

The first placement of the whole design, ``LANES`` = 8, on a core of
3,100 x 1,538 um with the eight delay-line SRAMs in two corner columns, the
history SRAM at the north edge, and fences for the record file (density
0.45) and each half of the lanes (0.60). Scan flip-flops were swapped in
before placement. The place stage had no timing repair yet.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Placed standard cells
     - 124,008, 1.954 mm2
   * - Utilization (cells and macros over the core)
     - 54.8%
   * - Density: record file, west lanes, east lanes, rest
     - 0.455, 0.604, 0.607, 0.450
   * - WNS / TNS, slow corner, 5% derate, ideal clocks
     - -1.548 ns / -75.4 ns
   * - Global-route overflow (total / record-file region)
     - 13,577 / 1,613 tracks

The worst paths, read with estimated placement parasitics::

  u_estimator.g_channel[2].u_channel.u_engine.rd_req       -1.548
  u_bist.stopped                                            -0.609
  g_lane[5].u_lane.first_freq[0]                            -0.489
  u_delay_line.bank_capture[29]  (from the SRAM's A_DOUT)   -0.258
  u_records.g_entry[8].channel[0]/RESET_B  (recovery)       -0.225

Causes and the fixes that follow:

- The estimator's read request is formed from a long compare chain. The
  RTL takes it apart over two cycles.
- The reset net of about 15,000 registers was driven through a chain of
  about 20 buffers, many of the smallest size with 0.5 ns slews. The next
  pass builds a buffer tree for each synchronized reset.
- The record-file read into a lane's first register is the exit-criterion
  path. The next pass adds timing repair at placement.
- The SRAM read into its capture register misses at zero skew, as design
  review finding R3 predicts. It is closed by the clock lead at clock tree
  synthesis, not at placement.

The DEF of this run does not load in the sign-off tool, because the flow
read the kit's reference technology LEF, whose via rules differ from the
flow platform's copy that sign-off reads. The next pass reads the platform's
views.
