========================================================
Run 007: outline margin, fences and hold at both corners
========================================================

Run 006 stopped at global route with 2,186 overflow tracks beside the SRAM
columns and around the unfenced estimator, and the fast corner's hold was
+0.007 ns because hold was repaired at the slow corner only. This series
changed one cause at a time, judged at global route before route repair.

.. list-table::
   :header-rows: 1

   * - Pass
     - Change
     - Overflow / record file
     - WNS at global route (ns)
   * - 1
     - core margin 50 um, estimator in a band under the history SRAM,
       hold at both corners
     - 729 / 318
     - -0.576
   * - 2
     - SRAM capture registers in rows under their pins, 40 um corridors,
       record file at density 0.40
     - 513 / 58
     - -1.625
   * - 3
     - inverter pairs moved with the capture registers, margin 70 um
     - 332 / 95
     - +0.019
   * - 4
     - the lanes' record read multiplexers in the record file's fence,
       record density back to 0.45
     - 1,022 / 4
     - 
   * - 5
     - SRAM channels 150 um, corridors 80 um
     - 203 / 12
     - 
   * - 6
     - pair test fence in the history SRAM's channel band
     - 116 / 5
     - -0.142
   * - 7
     - lanes kept out of the corridors
     - 34 / 4
     - +0.080
   * - 8
     - estimator density 0.62
     - 20 / 0
     - -1.167

The estimator turned out to be 35,412 cells (0.50 mm2), so its fence spans
the width between the corridors. Synthesis names the lanes' record read
multiplexers at the top level, so they had been placed outside the record
file's fence with every record bit running out and back. Moving them in took
the record file's overflow from 95 tracks to 4 and then to none.

After the tree, on placement parasitics, each corner in its own session:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
   * - slow
     - +0.172 / 0
     - +0.140
   * - fast
     - +1.767 / 0
     - +0.040 (SRAM inputs +0.132 to +0.181)

The SRAM clock lead measured 0.318 to 0.419 ns, with SRAM read slack of
+0.203 to +0.362 ns at slow. The fast corner first showed -0.006 ns of
hold on ``sample_out``, because its port budget counts from another
register when one corner is loaded. A margin of 0.05 ns on the port hold
for repair closed it.

The last pass leaves 20 tracks, each 1 or 2 over, at the east mouth of the
west column's bank 2 channel and at the corners of banks 2 and 3 (Metal2 5,
Metal3 11, Metal4 2, Metal5 2). A route stage with the Metal2 and Metal3
adjustments lowered to 0.45 and 0.25 left 27, so the remainder moves with
small changes and has no single cause left that a setting removes. Its
global-route WNS of -1.167 ns (``u_bist.bist_dout[1]`` -0.781 ns,
``u_delay_line.dl_q`` -0.215 ns) comes before the repair on global routes,
which the overflow stop does not reach. These alternatives were worse:
record density 0.35 or 0.40, estimator density 0.65 or 0.70, corridors of
90, 100 or 120 um, channels of 160 um, placement density 0.58,
routability-driven placement, and a margin of 80 um.

Not reached: detailed routing, antenna repair, the final views, the
record-file path report on routed parasitics and the sign-off run. Cell
area 1.855 mm2 (115,337 cells), 56% of the trial core.
