=================================================
Run 006: scan chains, clock tree and global route
=================================================

The flow of run 005 with scan stitching after global placement, the clock
stage and the first global route with the route stage's overflow stop. Run
in a scratch build on commit a0f823e with the new stage scripts.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow / record file
     - Cell area
   * - placement, chains stitched
     - -0.090
     - -1.23
     - 
     - 2,804 / 0
     - 1.847 mm2
   * - clock tree and repair
     - +0.140
     - 0
     - +0.038 slow, +0.007 fast
     - 
     - 2.573 mm2 with macros, 54%
   * - global route
     - -0.456
     - -5.38
     - -0.177
     - 2,186 / 1
     - 

Scan: 16 chains, 14 of 1,053 or 1,054 registers on ``sample_clk`` and two
of 194 and 195 on ``fabric_clk``. The netlist simulation shifted a pattern
through all 16, and rejected a copy with chain 0 broken::

  chain  0 length  1053, 59 of 129 bits wrong
  1 of 16 chains failed

Clock tree: ``sample_clk`` latency 1.98 to 2.14 ns, skew 162 ps, 3,014
buffers. The scan-enable net carried 2,627 buffers strung by placement
repair, up to 25 deep; the clock stage removes them and builds a tree of
four levels over 14,977 pins. The nine SRAM clock pins were taken off the
tree and hung where they lead their capture and launch registers by 0.335
to 0.453 ns (design review R3). SRAM read slack at slow was +0.149 to
+0.343 ns and SRAM input hold +0.035 to +0.125 ns at fast. Hold was
repaired at the slow corner only, and the fast corner's worst hold was
+0.007 ns at a scan input of the estimator::

  sample_clk tree: latency 1979.3 to 2141.1 ps, skew 161.8 ps
  u_delay_line.u_bank_4.u_macro   lead 0.335  read slack 0.149
  hold repair: 574 hold buffers

Global route stopped on overflow, and no detailed route ran::

  global-route overflow: 2186 tracks, 1 of them over the record file

The overflow sat in three places: 609 tracks in the 10 um strip between the
west SRAM column and the die edge, 667 in the same strip on the east, and
859 at the inner side of the east column, where the placer put about 9,000
estimator cells in and beside the SRAM channels. Scratch runs with a wider
core margin gave:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow / record file
     - WNS at global route (ns)
   * - core margin 30 um
     - 457 / 41
     - -0.273
   * - core margin 30 um, 40% blockages over the SRAM channels
     - 432 / 45
     - -1.199
   * - core margin 50 um
     - 166 / 69
     - -0.171
   * - core margin 50 um, record file at density 0.40
     - 151 / 17
     - -0.730

The next pass takes the 50 um margin, fences the estimator under the
history SRAM as the plan places it, and repairs hold at both corners.
