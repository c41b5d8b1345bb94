=======================================
Run 005: placement of the trial netlist
=======================================

The settings of run 004, pass h, on the RTL of commit a0f823e (estimator
read path rebuilt, delay-line grant in the cycle of acceptance). Two runs
of ``make place`` gave the same timing report bit for bit.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells, registers
     - 101,240, 14,867
   * - Placed standard cells
     - 114,770, 1.846 mm2
   * - Macros
     - 0.660 mm2
   * - Utilization, core 3,100 x 1,538 um
     - 52.5%
   * - WNS / TNS, slow corner, 5% derate, ideal clocks
     - -0.088 / -1.07 ns
   * - Worst path other than an SRAM read
     - -0.049 ns
   * - Record-file read to a lane's first register
     - +2.004 ns
   * - Lane write-back into the record file
     - +0.834 ns
   * - Reset recovery
     - +1.543 ns
   * - Global-route overflow, total / record file
     - 2,633 / 0 tracks
   * - Floorplan check
     - 0 failed

The 26 failing endpoints are SRAM reads into their capture registers,
-0.088 ns at worst, which is the clock-to-output of 5.633 ns with 5%
derate and 0.366 ns of setup at zero skew. Design review finding R3 closes
them with ``A_CLK`` about 0.4 ns ahead of the registers, built at clock tree
synthesis. The other four misses, down to -0.049 ns, are inside a lane::

  -0.049  g_lane[1].u_lane.first_phase[1] -> g_lane[1].u_lane.write_phase[23]

The placed timing is within 5% of the period (-0.305 ns), which was the
aim of this stage. The estimator and the front end are not fenced. The
placer put the estimator east of the record file rather than under the
history SRAM, as the picture shows.

Left for later runs: the overflow of 2,633 tracks at the SRAM channels,
the slews on three SRAM BIST address pins (up to 1.82 ns against 0.6 ns),
and hold, which is not judged before the clock tree.
