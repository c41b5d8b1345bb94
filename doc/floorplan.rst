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
delay-line SRAMs stand in two columns of four at the north-west and
north-east corners of the core, within a gcell of its edges (below): channels 0 and 1 (banks 0 to 3) in the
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

Each column stands within one gcell (7.2 um, 15 tracks of 0.48 um) of its
core edge, with its inner edge on a gcell boundary: the west column's
SRAMs start 3.04 um inside the core and the east column's end 6.88 um
inside it. Where an SRAM covered part of a gcell, the global router cut that
gcell's capacity by far more than the part, and routes along the column's
inner edge overflowed there, on the east column most (runs 019 and 020).
The corridors and fences are measured from the SRAMs' real edges, so each
corridor keeps its 90 um.

Spare cells
===========

A late logic fix must be possible with metal changes alone, so the place
stage adds groups of spare cells (flow/spares.tcl). A group is seven gates
(``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_buf_1``,
``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``) and two scan
flip-flops, ``sg13g2_sdfrbpq_1`` with a reset and ``sg13g2_sdfbbp_1`` with a
set and a reset; every flip-flop of the kit has a reset pin, so a register
without a reset uses either with the pin tied off. Every input is tied
(reset held low, set held high, so that each spare flip-flop sits at a
known 0), no output is connected, and four ``sg13g2_tielo`` and one
``sg13g2_tiehi`` serve the 26 inputs, at most eight each, the kit's fanout
limit. The cells and the tie nets are marked don't-touch, so that repair
neither sizes nor removes them. Scan stitching skips them, so no chain
passes through a spare flip-flop, and none of them is on a clock net, so
the tree builder does not see them.

The groups stand on a lattice of 240 um along rows 120 um apart, every
other row shifted by 120 um: a square grid turned by 45 degrees, whose
points are at most 120 um from any place in the plane, counted along x and
y as a wire runs. The lattice starts at the core's lower left corner, each
row that ends short of the east edge gets a point there, and a last row
runs along the north edge. A point on an SRAM or its keep-out moves out
past the nearest edge, and a point in the band of a channel's held register
rows moves below it. Each channel's register rows get three groups of their
own, at a sixth, a half and five sixths of the SRAM's width. A group whose
point lies in a fence or a port region joins it: the record file, the
lanes, the estimator, the pair test and the port regions each hold their
share.

The lattice's groups are added after the first global placement run and
held through the second, so that the logic settles around them; added after
placement, they pushed logic out of the dense front end and AHB regions at
legalizing, and the route stage's repair then overflowed by 170 tracks (run
022). The channels' groups follow once the held rows are set, in the empty
part of each channel.

The spacing follows from the reach: the floorplan check measures the
distance from every register to the nearest spare flip-flop and fails
above 150 um. A lattice of 130 um, whose points on SRAMs were dropped,
gave 98 groups (1.1% of the placed cells) and left registers in the
corridors and at the core's edges up to 340 um away; 120 um with the rules
above gives 193 groups, 2,702 cells, 2.3% of the 118,756 cells at
placement, with every register within 137.6 um of a spare flip-flop (run
022).
About 1% of the cells and a group within 150 um of every register cannot
both hold here, and the reach was kept.

A metal-only change uses a spare as follows:

- a gate's input is cut from its tie net and joined to the signal; its
  output is joined to the patch's load. A tie cell that loses all its loads
  stays in place;
- a spare flip-flop's ``CLK`` is cut from its tie and joined to the leaf
  net of the nearest clock-tree buffer that drives fewer than eight loads
  (the tree's report lists each leaf), so that its skew is that of its
  neighbours;
- its ``RESET_B`` (and ``SET_B``) is joined to the nearest leaf of the
  reset tree of its clock's domain (``sample_reset_*`` or
  ``fabric_reset_*`` nets), or tied high for a register without a reset;
- ``SCE`` and ``SCD`` stay tied low: the spare register is left out of the
  scan chains, and the test program's fault coverage loses that register.
  Joining it to a chain would cut a chain's ``SCD`` connection and change
  the chain's order, which the scan test's patterns then have to follow.

Spares are physical only for every target: the cell counts, utilization
and power figures in the README are given with and without them. They stay
in the netlists, since a metal-only change connects them there.

Regions
=======

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Target density
     - Placed density (run 031)
   * - Record file, a fence at the centre
     - ``u_records`` and the lanes' record read multiplexers
     - 0.43
     - 0.49
   * - West lanes, a fence west of the record file
     - ``g_lane[0..2]``
     - 0.65
     - 0.68
   * - East lanes, a fence east of the record file
     - ``g_lane[3..6]``
     - 0.65
     - 0.68
   * - Estimator, a fence across the width between the corridors, under
       the pair test's band
     - ``u_estimator``
     - 0.68
     - 0.70
   * - Pair test, a fence in a band 100.8 um deep under the history SRAM
     - ``u_pair_test``
     - 0.70, or the band's depth (``PAIR_TEST_DEPTH``)
     - 0.52
   * - Output stage, a port region over the ``sample_out_*`` pins to the
       east end of the band along the south edge
     - ``u_output`` and the sum tree ``u_sum`` that feeds it
     - 0.75
     - 0.81
   * - AHB slave, a port region over the ``ahb_*`` pins, west of the
       output stage
     - ``u_ahb``, ``u_report_fifo``, ``u_record_read``, ``u_cdc_config``
       and the three event counters
     - 0.75
     - 0.82
   * - Front end, a port region from the ``sample_in_*`` pins up the west
       corridor to both sides of the history SRAM
     - ``u_input`` and ``u_front``
     - what the boxes give (0.71)
     - 0.81
   * - Rest of the core
     - everything else
     - 0.62 (placer target)
     - 0.26, the channels kept out of global placement

The record file's read multiplexers load every record bit once a port, so
its region is kept at a lower density. Synthesis names the lanes' record
read multiplexers at the top level, and the place stage puts them in the
record file's fence, which took the overflow over the record file from 95
tracks to none. Each fence is sized from the area of its own cells. The
east lanes' fence is clipped at the core edge, which is why it runs above
its target.

The port logic has regions by its pins and the data flow, since the placer
had put the front end, the output stage and the AHB slave on one side or
the other after small changes of the netlist or the fences (runs 016 and
019), and the overflow moved with them. The band along the south edge, 120
um deep under the lanes and the record file, holds the output stage with
its sum tree at the east end, from the first ``sample_out`` pin, and the
AHB slave west of it, each sized from its own cells at 0.75. Left free, the
sum tree went into the corridor beside the east column (run 021). The front
end is 0.28 mm2 of cells, far more than the corner under the west column
holds, so its region follows the data from the ``sample_in`` pins: the
corner under the west column and the band west of the AHB slave, the west
column's lowest channel below the 12 rows that its SRAM's registers need
(that channel opens south onto the corner), the west corridor, and the
areas on both sides of the history SRAM above the pair test, where the
detector hands its results to the pair test. A box for the input stage
alone at the pins, or one without the channel or the east side of the
history SRAM, left the front end at 0.82 to 0.93 and crowded the corridor
(run 021). The regions are made in the pin stage (flow/regions.tcl).

The placer closes every region that holds cells to all other cells,
whatever the region's type. With the port regions in place through global
placement, the port buffers, the BIST port registers by the west pins and
the top-level logic between a unit and the rest were pushed out of them,
which drew their wires long and ran the BIST nets up the die's west margin
(run 021). Global placement therefore runs twice: the first run with the
regions, which sets the port logic on its side, and a second, incremental
run with the regions taken away and their units held where they stand,
where every other cell may use the room that they leave. The regions come
back before legalizing, with their units and every other cell that then
stands in them, and every later stage joins a cell that lands in a region
to it, as it does for the fences.

The estimator is 37,104 cells (0.53 mm2), far more than a band under the
history SRAM can hold, so its fence spans the width between the corridors
below the pair test's band, with the record file and the lanes between it
and the band along the south edge. On the fixed outline the lanes run at
0.65 and the estimator at 0.68, and the south band is 120 um instead of
the 220 um of the trial core, because the lanes needed that height.

ECO 1's logic is placed with its units: the crowd check in the front end's
region, the residual check in the output stage's, and the new registers of
the estimator and the pair test in their fences. It adds 2,266 cells to the front
end (8,540 to 10,806) and 1,692 to the estimator. The pair test's
band is 100.8 um deep (``PAIR_TEST_DEPTH``), which holds the pair test at
0.52 with the history SRAM's capture and hold cells. At the SRAM channel's
depth of 144 um the estimator's fence, deeper by ECO 1's registers, pushed
the record file and the lanes south, and the west lanes' box under the west
column took the front end's corner (run 029). With ECO 1's cells the
placed design fills 64.1% of the core (run 031), above the 62% at which the outline
was fixed; the outline stays as it is, and signoff/pending lists the
floorplan check's utilization item.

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

.. image:: images/congestion_run031.png
   :width: 600
   :alt: global-route overflow of run 031

The map shows the overflowing global-route cells of run 031 after the route
stage's repair, drawn by scripts/congestion_map.py from the congestion
report and the final DEF: macros blue, overflow from yellow (one track) to
red (five tracks or more). The global router ends 23 tracks over its
adjusted capacity before that repair and 33 after, on 31 gcell edges, two
tracks at most on one. None of them lies over the record file after the
repair (1 before it), as the requirements' exit criterion asks; release
1.1 (run 020) had none there either, release 1.2 (run 022) 9, release 1.8
(run 029) 7 and run 030 2. Of the 33, 13 lie by the west column's inner
edge and up the west corridor (x 648 to 691 um, y 482 to 1,094 um), 15 by
the east column's inner edge (x 2,347 to 2,426 um, y 518 to 1,152 um) and
5 under the history SRAM. Over the record file the figure ranged from 1 to
29 tracks among the tries of run 021 that differ only in small ways. The
detailed router finishes without a violation. The overflow is listed in
signoff/pending, and the routed check fails on any that is not.

Routing
=======

Signals route on Metal2 to Metal5. Placement and the clock stage reduce the
capacity of Metal2 by 0.5, Metal3 by 0.3 and Metal4 and Metal5 by 0.15,
which run 004 chose against the congestion map.

Every stage takes its layer and via RC from flow/layer_rc.tcl, which is
fitted to sign-off's extraction of a routed layout (run 017). After
detailed routing a repair stage (flow/eco.tcl) repairs setup to 0.05 ns
and hold to 0.03 ns on the parasitics that sign-off extracts from the
routed layout, then slew and capacitance behind its hold cells. It moves no
cell that it does not change and reroutes only the nets that it touches.
Before those repairs it drives the reset synchronizer ``u_sample_reset``
and its scan bypass from ``sample_rst_n`` over a chain of wide buffers
(flow/eco_reset.tcl), and the port's other load, the BIST sequencer's own
reset bypass, from the chain's buffer nearest to it: left on the port's
buffer, it was reached through 36 buffers strung by the repair of slew,
4.4 ns in all, and the sequencer's registers missed recovery in the shift
mode by 0.285 ns (run 031). In the shift mode ``test_mode`` routes the pin past
the synchronizer to the reset tree within one sample clock period, and the
flow's repairs read the functional mode only. The chain runs north from the
pin to y 300 um, east through the lanes' and the record file's fences,
which have room for it, and south to the synchronizer, which the placer put
1.6 mm east of the pin. Each of the flow's corner targets times the shift
mode too.

After the repair of setup, the registers that a delay-line or history SRAM
output drives, whose setup slack is still below 0.1 ns and whose own paths
out keep more than 0.4 ns, take their clock through one ``sg13g2_buf_1`` a
clock leaf, set at their centre (flow/eco_skew.tcl). Nothing stands
between the SRAM's output pin and such a register, so the repair has no
cell to size there; the buffer's delay moves the capture about 0.1 ns
later, and the hold repair that follows sees it. In run 031 the clock
reached bank 3 0.14 ns after its capture registers 184 to 187, which
missed by 0.054 ns; ten buffers on 26 registers take the slow corner to
+0.093 ns.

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
so that no register moves away from its leaf buffer afterwards. Before
that, each of the BIST's clock gates is set at the centre of the registers
that it clocks: the placer put them by the BIST sequencer at the east end,
up to 3 mm from their registers, and the command registers by the west
bist pins were clocked 0.8 ns after the mean (run 030). The tree
builder keeps its own buffers out of the fences and the port regions, so a
leaf buffer that stands more than 50 um from the centre of its registers is
set there after the tree is built and joins their fence. The port regions
are taken away while the tree is built and come back with their units
afterwards, since the placer closes every region that holds cells to other
cells: with them in place, the tree builder set the root buffers of the
report FIFO entries' gated clocks 1.0 to 1.4 mm from their loads, outside
the band along the south edge, which the output and AHB regions close
whole, and sign-off's port skew check failed (run 022). A cell in the gap between
two fences joins the one that holds most of the cells that it drives; one
beside a single fence's edge stays free.

Clock gates (``sg13g2_slgcp_1``) gate the lanes, the estimator's engines and
contexts, the record entries and the AHB registers. Each synchronized reset
is distributed by a buffer tree built by location after global placement,
with no buffer driving more than eight loads and every leaf within 200 um.
``scan_enable`` gets such a
tree after the clock trees are built, because the tree builder moves clock
gates to their registers.

ECO 1
=====

ECO 1's logic is laid out with the rest of the block by the flow, in one
run from synthesis on the fixed outline (run 029), and its cells are placed
with their units (`Regions`_). Up to release 1.7 ECO 1 was made on release
1.2's routed database instead, with new cells on free sites and no start
cell moved; the scripts of that ECO (flow/eco_*, scripts/eco.mk,
scripts/eco_*.py, eco/ and signoff/pcu_eco.toml) stay in the tree and run
at commit 5e0f8b8, which the README names. make and CI no longer build it.
