=================================
Run 001: first synthesis, LANES 8
=================================

The whole RTL was synthesized flat at the slow corner with ``LANES`` = 8,
registers kept by name, to count the cells that choose ``LANES``.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells
     - 109,510
   * - Registers
     - 14,937
   * - Lane with its record-file ports (unit synthesis)
     - about 5,900 cells
   * - Record file at 8 lanes (unit synthesis)
     - 19,551 cells, 1,565 registers

The plan expects about 105,000 cells. Seven lanes give about 103,600 and
eight 109,510, so ``LANES`` is 7 from here on (design review finding R10).
A channel then has seven lane slots, and the 16 overlapping pulses of the
block still fit, since they need four lane slots a channel.

The synthesis estimate, with ideal clocks and wires by fan-out and before
any repair, gave a worst slack of -1.52 ns, in the estimator's
read-request logic.
