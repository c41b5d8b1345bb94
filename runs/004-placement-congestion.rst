========================================
Run 004: congestion at the SRAM channels
========================================

After run 003 the global-route overflow stood at about 11,600 tracks. The
congestion map put it in the delay-line SRAM channels and at their mouths,
mostly on horizontal layers, because every macro pin leaves along its
channel on Metal3 and Metal5. The record file's own overflow sat at its
north and south edges and was mostly vertical.

.. list-table::
   :header-rows: 1

   * - Pass
     - Change
     - WNS (ns)
     - TNS (ns)
     - Overflow / record file
   * - e
     - a fence for the capture cells in the SRAM channels
     - -2.426
     - -479.0
     - 20,431 / 783
   * - f
     - SRAM channels 84 to 120 um
     - -0.387
     - -89.3
     - 10,696 / 313
   * - g
     - global-route adjustments 0.5, 0.3, 0.15 on Metal2, Metal3,
       Metal4 and 5 (were 0.65, 0.5, 0.15), channels 84 um
     - -0.325
     - -55.0
     - 5,583 / 9
   * - h
     - both, and the SRAM output nets kept from repair
     - -0.447
     - -59.0
     - 5,974 / 0

Pass e was rejected. Fencing the capture cells into the channels packed
them and the overflow doubled::

  region channels 3431 cells 112988 um2 of cells 400835 um2 of boxes
  global-route overflow: 20431 tracks, 783 of them over the record file

Pass f helped the east column and made the west one worse. Pass g lowered
Metal2 use from 67% to 53% and Metal3 from 52% to 34% and left overflow
only in the SRAM column bins. Pass h is the setting kept. Its worst path is
a bare SRAM read, 5.751 ns from ``A_CLK`` to ``A_DOUT`` with each output
loading two capture registers (delay line and BIST)::

  5.751  u_delay_line.u_bank_0.u_macro/A_DOUT[20]
  -0.447 slack

Adjustments of 0.4, 0.25 and 0.1 gave 1,475 tracks with the same timing
but were not adopted, because lower adjustments slowed detailed routing on
this kit before. The detailed route decides between them.
