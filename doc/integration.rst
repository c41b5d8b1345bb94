=================
Integration notes
=================

``pcu`` is delivered as a hard block with GDS, LEF, a netlist, Liberty
timing views for the slow and fast corners, SPEF and the SDC of each mode.
The pin-order file (flow/pcu.pins) lists the pins of every edge from west
to east or south to north.

Pins
====

Every bus leaves the south edge, in this order from west to east:
``sample_in_*`` towards the front-end block, the clock and reset pins,
``ahb_*``, ``sample_out_*`` towards the correlator block, and the scan pins
at the east end. The ``bist_*`` pins are on the west edge below the
delay-line SRAM column. The order follows the neighbouring blocks, so the
top-level buses route straight.

Clocks and resets
=================

``sample_clk`` and ``fabric_clk`` are asynchronous. ``sample_rst_n`` may be
asserted and released at any time. ``fabric_rst_n`` must be released
synchronously to ``fabric_clk`` and is timed like an AHB input, 8.3 ns
before the clock at the block's pin. Both resets must be held for at least
two cycles of their own clock.

In test, ``test_mode`` bypasses both reset synchronizers and
``scan_enable`` also enables every clock gate.

Timing views
============

The Liberty views count from the block's clock pins. The SRAM read path is
closed with ``A_CLK`` about 0.4 ns ahead of the capture registers inside
the block, so nothing outside the block needs to follow it.

Power
=====

The block's supply pins are its TopMetal1 straps (VDD and VSS), running
north to south. Metal5 straps and Metal1 rails lie below them, and Metal5
straps cross every SRAM to reach its Metal4 supply pins. TopMetal2 is not
used inside the block and belongs to the chip.

The static IR-drop limit of 3% per rail is judged with the grid fed only
where the chip's TopMetal2 straps cross the block's TopMetal1 pins. The
chip is assumed to run horizontal TopMetal2 straps, one VDD and one VSS
strap in every 100 um of height, alternating, each at least 10 um wide.
The VDD straps are assumed at y = 25 + 100k um and the VSS straps at
y = 75 + 100k um from the die's south edge (k = 0, 1, 2, ...), and each
crossing with a TopMetal1 pin of the same net is a feed point
(signoff/pcu.power.toml, written by scripts/feed_points.py from the final
DEF).
If the chip uses a coarser pitch, the drop inside the block grows and must
be checked again with the chip's pitch.

The IR-drop limit is shared between the levels, since their drops add. The
block takes the whole 3% of its own rails as measured from the TopMetal1
pins. The chip's TopMetal2 mesh must therefore hold its own drop to the
block's pins within the chip's separate budget.

Test
====

There are 16 scan chains, 14 on ``sample_clk`` and 2 on ``fabric_clk``.
Scan shift runs at 25 MHz on both clock pins. SRAM BIST reaches all nine
SRAMs through the ``bist_`` port on ``sample_clk`` (see the interface
description, section SRAM BIST).
