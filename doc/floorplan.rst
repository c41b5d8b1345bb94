======================
Floorplan and clocking
======================

The floorplan follows the data flow. Samples enter at the west end of the
south edge, are written into the delay-line SRAMs along the north-west and
north-east corners, and leave towards the east end of the south edge after
the replica sum is subtracted near the record file at the centre.

Outline
=======

The die is a 2:1 rectangle of 3,100 x 1,550 um with its long edge south.
The core of 2,959.68 x 1,406.16 um (4.162 mm2) lies inside a 70 um margin,
which carries the BIST nets and the trees that run beside each SRAM column
to the die edge. A 10 um margin overflowed global routing (run 006). The
outline is fixed at 62% utilization of the placed area of the first full
pass (design review finding R4):

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm2)
     - Source
   * - Eight delay-line SRAMs, 596.48 x 118.78 um
     - 0.567
     - SRAM datasheet
   * - History SRAM, 784.48 x 118.78 um
     - 0.093
     - SRAM datasheet
   * - Standard cells after routing, scan flip-flops, reset and clock
       trees, repair and hold cells in
     - 1.922
     - run 009
   * - Total
     - 2.582
     - 

At 62% this asks for a core of 4.165 mm2, and a 2:1 die whose core keeps
the 70 um margin is then 3,100 x 1,550 um. The first pass on this outline
(run 010) placed 1.944 mm2 of standard cells, 62.6% of the core with the
SRAMs.

Macros
======

Every SRAM is placed unrotated (R0), so its pins face south. The eight
delay-line SRAMs stand in two columns of four, flush with the north-west
and north-east corners of the core: channels 0 and 1 (banks 0 to 3) in the
west column and channels 2 and 3 (banks 4 to 7) in the east column. Below
each SRAM is a channel of 150 um for its input and capture registers and
hold cells, and a 90 um corridor beside each column is kept free of
fences, because every net out of a channel turns into the core there. The
read-data capture registers are set on sites in rows under their SRAM's
pins after global placement, and held there while the rest is legalized.
Under them, in the order of the pins, go the registers that drive only
that SRAM's write data, address and enables, each with the cells that
feed it alone; the placer had drawn 46 of bank 6's data registers into
bank 5's channel, whose nets then left one channel and entered the next.
Soft blockages keep global placement out of each channel below those rows,
since the placer had filled the channels with the output stage, the AHB
slave, the front end and the delay line's shared logic, all of whose nets
leave through the channel mouth; legalizing and repair may still place
cells there. Rows stop 6 um short of every macro.

The history SRAM sits at the centre of the north edge with its pins facing
south. The scripts find all nine by their master name and bank index.

Regions
=======

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Target density
     - Placed density (run 020)
   * - Record file, a fence at the centre
     - ``u_records`` and the lanes' record read multiplexers
     - 0.43
     - 0.47
   * - West lanes, a fence west of the record file
     - ``g_lane[0..2]``
     - 0.65
     - 0.67
   * - East lanes, a fence east of the record file
     - ``g_lane[3..6]``
     - 0.65
     - 0.68
   * - Estimator, a fence across the width between the corridors, under
       the pair test's band
     - ``u_estimator``
     - 0.68
     - 0.69
   * - Pair test, a fence in the history SRAM's channel band
     - ``u_pair_test``
     - 0.70, or the channel's depth
     - 0.34
   * - Rest of the core
     - everything else
     - 0.62 (placer target)
     - 0.45, the channels kept out of global placement

The record file's read multiplexers load every record bit once a port, so
its region is kept at a lower density. Synthesis names the lanes' record
read multiplexers at the top level, and the place stage puts them in the
record file's fence, which took the overflow over the record file from 95
tracks to none. Each fence is sized from the area of its own cells. The
east lanes' fence is clipped at the core edge, which is why it runs above
its target.

The estimator is 35,412 cells (0.50 mm2), far more than a band under the
history SRAM can hold, so its fence spans the width between the corridors
below the history SRAM's channel, with the record file and the lanes
between it and the band along the south edge. That band, 120 um deep,
holds the output stage and the AHB slave over their pins. The input stage,
the detector front end and the rest of the unfenced logic take the band,
the corridors and the areas under and beside the SRAM columns. On the fixed outline the lanes run at 0.65 and the
estimator at 0.68, and the south band is 120 um instead of the 220 um of
the trial core, because the lanes needed that height.

Pins
====

flow/pcu.pins lists the pins of each edge. Every bus is on the south edge,
west to east: ``sample_in_*``, the clock and reset pins, ``ahb_*``,
``sample_out_*``, then the scan pins and ``test_mode``. The ``bist_*``
pins are on the west edge below the delay-line column. The floorplan check
holds the placed pins to this file.

Each data port has a buffer at its pin, and the net between pin and buffer
is kept from repair. Global placement's timing repair had buffered
``bist_select[3]`` 1.5 mm from its pin, and that buffer then stood as the
port's, so the timing model lumped the wire into the pin capacitance.

Power grid
==========

The grid uses Metal1 rails and TopMetal1 straps, which are the block's
supply pins and run north to south. Metal5 runs east to west, parallel to
the Metal1 rails, and straps of it across the core blocked the rails' vias,
so Metal5 straps are used only over the SRAMs. There they join the SRAMs'
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) to the TopMetal1
straps. TopMetal2 is left to the chip.

Congestion
==========

.. image:: images/congestion_run020.png
   :width: 600
   :alt: global-route overflow of run 020

The map shows the overflowing global-route cells of run 020 after the route
stage's repair, drawn by scripts/congestion_map.py from the congestion
report and the final DEF: macros blue, overflow from yellow (one track) to
red (five tracks or more). The global router ends 14 tracks over its
adjusted capacity before that repair and 24 after, none over the record
file, on 18 gcell edges. Half of the tracks lie on gcells that straddle
the inner edge of the east column's SRAMs, bank 6 most, where the SRAM
takes part of a gcell's capacity; the rest are single tracks in the
corridors. The detailed router finishes without a violation. Run 018 ended
97 tracks over at the mouth of bank 5's channel; run 019 found the cause in
the channels' contents (write registers of the next bank, the output
stage, the front end and repair chains) and records the tries. The
overflow is listed in signoff/pending, and the routed check fails on any
that is not.

Routing
=======

Signals route on Metal2 to Metal5. Placement and the clock stage reduce the
capacity of Metal2 by 0.5, Metal3 by 0.3 and Metal4 and Metal5 by 0.15,
which run 004 chose against the congestion map.

Every stage takes its layer and via RC from flow/layer_rc.tcl, which is
fitted to sign-off's extraction of a routed layout (run 017). After
detailed routing an ECO stage repairs setup to 0.05 ns and hold to 0.03 ns
on the parasitics that sign-off extracts from the routed layout, then slew
and capacitance behind its hold cells. The ECO moves no cell that it does
not change and reroutes only the nets that it touches.

Clocking
========

``sample_clk`` clocks everything except the AHB slave, its register copies
and the read side of the report FIFO, which run on ``fabric_clk``. Both
trees are built after placement with no buffer driving more than eight
loads, the kit's fanout limit. The clock pins of the nine SRAMs are driven
about 0.4 ns ahead of their capture and launch registers at the slow corner
(design review finding R3). At zero skew the SRAM read misses by 0.088 ns
in run 005 (5.633 ns from ``A_CLK`` to ``A_DOUT`` with 5% derate and
0.366 ns of setup), and the early clock also serves the SRAM input hold.
Each SRAM gets a buffer under its clock pins, fed from a point of the tree
within 1,600 um that drives fewer than eight loads. The six points whose
arrival lies nearest the one wanted are tried in turn, and the SRAM keeps
the one whose measured lead is nearest 0.4 ns, because a far point's wire
delays the SRAM's clock by more than the point's own arrival shows. Cells
that fall inside a fence join it and are legalized before the tree is built,
so that no register moves away from its leaf buffer afterwards. The tree
builder keeps its own buffers out of the fences, so a leaf buffer that
stands more than 50 um from the centre of its registers is set there
after the tree is built and joins their fence. A cell in the gap between
two fences joins the one that holds most of the cells that it drives; one
beside a single fence's edge stays free.

Clock gates (``sg13g2_slgcp_1``) gate the lanes, the estimator's engines and
contexts, the record entries and the AHB registers. Each synchronized reset
is distributed by a buffer tree built by location after global placement,
with no buffer driving more than eight loads and every leaf within 200 um.
``scan_enable`` gets such a
tree after the clock trees are built, because the tree builder moves clock
gates to their registers.
