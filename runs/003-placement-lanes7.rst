============================================================
Run 003: placement at LANES 7, reset trees and timing repair
============================================================

Placement passes on one synthesized netlist at ``LANES`` = 7 (101,240
cells, 14,867 registers), each judged at placement and global route. The
first pass (run 002) had three faults that this series took apart: the DEF
did not load in sign-off, the reset nets had no tree, and the place stage
did no timing repair. All figures are at the slow corner with 5% derate,
ideal clocks and scan flip-flops in.

.. list-table::
   :header-rows: 1

   * - Pass
     - Change
     - WNS (ns)
     - TNS (ns)
     - Overflow / record file
     - Cell area (mm2)
   * - a
     - platform views, LANES 7, old place stage
     - -1.234
     - -80.3
     - 12,861 / 789
     - 1.857
   * - b
     - reset trees, nets left to repair
     - -8.382
     - -5,587
     - 11,037 / 193
     - 1.836
   * - c
     - reset-tree nets kept from repair
     - -0.407
     - -66.9
     - 12,014 / 455
     - 1.843
   * - d
     - timing repair, 20 passes, a second round after legalization
     - -0.331
     - -55.0
     - 11,649 / 429
     - 1.844

Pass a: the DEF written with the platform's views loads in sign-off's
early run, which passes lock, sdc, constrained and exceptions. The worst
path ran from a lane's read index through the record file's read mux::

  -1.234  g_lane[3].u_lane.read_index[0] -> g_lane[3].u_lane.first_phase[22]

Pass b failed. The reset tree was built by halving the sinks by location
until no buffer drives more than eight, but repair then chained the leaf
buffers one behind another and recovery fell to -8.38 ns::

  1.106  7.378 ^ sample_reset_buffer_0_2259/X (sg13g2_buf_1)
  -8.382 slack (VIOLATED)

Pass c kept the tree's nets from repair, and recovery became +1.60 ns.
The sample tree has four levels over 14,478 sinks and the fabric tree two
over 370.

Pass d added timing repair after repair_design. The first legalization
moved a cell by up to 1,014 um and took WNS back to -1.29 ns, so a second,
shorter repair round follows it. The remaining misses were SRAM reads and
one path from ``bist_enable``::

  -0.331  u_delay_line.u_bank_4.u_macro -> u_bist.g_bank_capture[4].word[43]
  violating endpoints: 778 from SRAM outputs, 1 others

The SRAM output pins had been buffered. The platform's SRAM Liberty gives
``A_DOUT`` a ``max_capacitance`` of 6.4e-14, a unit slip against the kit's
own 0.064, so repair put two or three buffers on every read net. The
place stage now keeps those nets from repair (run 004).

Not checked here: hold and removal, which wait for the clock tree.
