===================================================================
Run 021: spare cells, port logic held by regions, columns on gcells
===================================================================

Release 1.1 (run 020) had no spare cell, left the front end, the output
stage and the AHB slave to fall on one side or the other by chance, and
ended global routing 14 tracks over before the route stage's repair and 24
after, half of them on gcells that straddle the inner edge of the east
SRAM column. Its write-launch search found 25 to 49 of the 59 registers a
bank. The tries of this run started from run 020's synthesized netlist,
each in a build of its own, and were judged at placement (global route of
the placed design) and, for the last ones, at the route stage's global
route. Letters name the tries. The RTL is unchanged.

Columns on gcell boundaries
===========================

The global router's gcells are 7.2 um (15 tracks of 0.48 um), from the die
origin. The west column's inner edge stood at 666.56 um and the east
column's at 2,433.28 um, so each column took part of a gcell, and the
router cut that gcell's vertical capacity to 11 or 12 tracks against about
20 in the corridor beside it (run 020's report). The columns now move
inward from the core edge, by less than a gcell, until their inner edges
lie on gcell boundaries: 669.60 um and 2,426.40 um. The fences and the
corridors are measured from the SRAMs' real edges, so every corridor keeps
its 90 um. In try C2, which has the new columns, the spares and the new
launch search but no port region, no overflow lies on a gcell at a
column's inner edge any more; the vertical overflow moved to the gcell row
at the bottom edge of banks 5 and 7, across the east corridor (36 tracks
before repair, 52 after, 4 over the record file), where the sum tree and
the output stage had gone, free of any region.

Write-launch search
===================

Global placement's timing repair had buffered some write nets, and the
search, which starts at each SRAM pin and takes the register that drives
it, then found a buffer. The nets from the write-launch registers to the
pins ``A_DIN``, ``A_ADDR``, ``A_MEN``, ``A_WEN`` and ``A_REN`` of each
delay-line SRAM are now kept from repair until the registers are set under
their SRAM, and the search follows buffers all the same. It found 58 of 59
in every bank in every try (run 020: 25 to 49). The 59th pin, ``A_MEN``,
is driven by an AND gate of the SRAM wrapper (``u_bank_N._009_`` in try F1),
not by a register, so the 58 are all the write-launch registers of a
bank.

Spare cells
===========

Groups of seven gates and two scan flip-flops, with four ``sg13g2_tielo``
and one ``sg13g2_tiehi`` for their 26 inputs, stand on a lattice turned by
45 degrees after scan stitching (flow/spares.tcl, doc/floorplan.rst). A
lattice of 130 um that dropped the points on SRAMs gave 98 groups (1,372
cells, 1.1% of the placed cells), but registers in the corridors, at the
core's edges and in the channels' register rows lay up to 340 um from a
group. Points on an SRAM now move out past its nearest edge, the lattice
starts at the core's corner and gets a point at the east end of each row
and a row along the north edge, and each channel's register rows get three
groups of their own. Measured at the sites where flow/spares.tcl sets the
groups, before legalizing, against try F1's registers, the farthest register was 148 um
from a spare flip-flop at 125 um (174 groups) and 135 um at 120 um (193
groups, 2,702 cells, 2.2% of the placed cells, 43,800 um2). The release
uses 120 um, which leaves room for legalizing to move the groups. About 1%
of the cells and a group within 150 um of every register cannot both hold
with groups of 14 cells here: at 1% the lattice would be about 170 um and
registers up to about 240 um away. The reach was kept.

The first build of the release (commit 5babb04) added the 193 groups after
global placement, as the tries had. Legalizing then pushed logic out of
the dense front end and AHB regions: the place stage ended at -0.662 ns
(try F1, with 98 groups: -0.249 ns), and the route stage's repair inserted
2,048 buffers and stopped the stage at 170 tracks of overflow. The
lattice's groups now go in after the first of the two global placement
runs and are held through the second, so that the logic settles around
them, and the channels' groups follow once the held rows are set (commit
55b51a7). Try F7, whose placement the release repeats, then ended placement at
-0.249 ns with every register within 137.6 um of a spare flip-flop, and
the route stage 39 tracks over before repair and 38 after, 11 of them over
the record file, with no router violation.

In try C2 the spares passed equivalence of the placed netlist (EQUIVALENT)
and the clock stage (no spare flip-flop on a clock net, all 1,372 cells
still there after the tree). In try F1 sign-off's structure, placement,
size, equiv and crossings checks passed on the final layout with 98 groups.

Port regions
============

Each try below holds the port logic in regions by its pins: the output
stage (``u_output``, with or without the sum tree ``u_sum``) at the east
end of the band along the south edge, the AHB slave with its FIFO and the
registers that it reads west of it, and the front end (``u_input``,
``u_front``) from the ``sample_in`` pins at the west end. The first tries
showed that the placer closes every region that holds cells to all other
cells, whatever its type: inclusive and suggested regions behaved alike
(the placer's own message says so; Z3 and Z4 gave the same figures), and no cell outside a
region's group ended inside it. The port buffers, the BIST port registers
by the west pins and the top-level logic between a unit and the rest were
pushed out of the regions, so their wires ran long: the BIST input
registers went into bank 3's channel and their nets ran up the die's west
margin (S1, T1, V9, W1, X1: 200 to 650 tracks there), and the AHB slave's
top-level address decode left the band (Z3: -3.270 ns).

From try Q3 on, global placement runs twice: first with the regions, then
with the regions taken away, either letting their units move (Q3 to Q8) or
holding them where they stand (Q9, F1 and after), so that every other cell
may use the room that they leave. The regions come back before legalizing
with their units and every other cell that then stands in them.

Placement figures are global-route overflow of the placed design in
tracks, all and over the record file, and the slow corner's worst slack at
placement (release 1.1's place stage: 28 / 6, -0.196 ns).

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Placement
     - Read
   * - C2
     - columns, launch search and spares, no port region
     - 65 / 7, -0.169 ns
     - route stage 36 / 5 before repair, 52 / 4 after: the sum tree and
       the output stage in the east corridor
   * - R3
     - one pass; front end in the west corner, band, half the west
       corridor and east of the history SRAM; output stage with the sum
       tree; AHB slave at 0.65
     - 243 / 38, -0.675 ns
     - front end at 0.89; filter products stretched
   * - S1
     - R3 with the whole corridor, spares and launch search
     - 2,451 / 31, -0.633 ns
     - west margin and east corridor
   * - T1, T2
     - one pass; front end with bank 3's channel below 12 rows, without
       (T1) and with (T2) the area east of the history SRAM
     - 1,289 / 125, -0.182 ns; 2,004 / 10, -7.244 ns
     - T2's detector split across both sides of the history SRAM
   * - C1
     - T1 without the new launch search
     - 1,077 / 21, -0.500 ns
     - the search is not the cause
   * - V6, V8, V9
     - one pass; output stage without the sum tree; front end without
       the channel (V6), with a 40 um strip kept by the west edge (V8),
       with the channel (V9)
     - 1,462 / 389; 1,891 / 492; 1,190 / 86
     - the sum tree left free went to the south-east corner and the west
       lanes' outputs crossed the record file
   * - W1, W3
     - one pass; W1 regions at 0.65 with the east side; W3 the channel and
       a 40 um strip
     - 2,393 / 11; 1,437 / 298, -2.669 ns
     - not kept
   * - X1
     - V6 with the sum tree in the output region
     - 848 / 33, -0.163 ns
     - the crossing of the record file gone; west margin left
   * - Z3, Z4
     - one pass; only the output and AHB regions and a BIST port region,
       inclusive (Z3) and suggested (Z4)
     - 463 / 47, -3.270 ns, both
     - the types behave alike
   * - Z1, Z2
     - X1 with the BIST port region
     - 10,627 / 1,305; 34,586 / 3,996
     - not kept
   * - Q3, Q4
     - two passes, units free in the second; without (Q3) and with (Q4)
       the channel
     - 520 / 45, -1.033 ns; 134 / 50, -0.662 ns
     - the channel kept
   * - Q5, Q6
     - Q4 with the output region to the core's east edge, without (Q5)
       and with (Q6) the sum tree
     - 109 / 8, -0.595 ns; 95 / 32, -0.289 ns
     - Q5's sum tree went into the east corridor; Q6 route stage 34 / 13
       before repair, 144 / 10 after
   * - Q8
     - Q6 with the area east of the history SRAM
     - 51 / 8, -0.287 ns
     - route stage 32 / 4 before repair, 68 / 1 after; average move at
       legalizing 5.3 um
   * - Q9
     - Q6 with the units held in the second pass
     - 147 / 55, -0.279 ns
     - average move 2.8 um
   * - F1
     - Q8 with the units held in the second pass, 98 spare groups
     - 60 / 4, -0.249 ns
     - route stage 31 / 2 before repair, 28 / 1 after; after the ECO on
       sign-off's parasitics setup +0.127 ns, hold +0.029 ns; routed
       check fails on the one track over the record file
   * - F5
     - F1 with the record file's fence at 0.42
     - 90 / 3, -0.174 ns
     - route stage 48 / 12, 49 / 13
   * - G1, G2
     - F1 with the record read unit out of the AHB region (G1), with the
       AHB and output regions at 0.65 (G2)
     - 147 / 43; 75 / 6
     - G2 route stage 41 / 8, 49 / 10
   * - H1
     - F1 with the sum tree's west pair (188 cells) left free
     - 116 / 12, -0.435 ns
     - route stage 54 / 29, 47 / 23
   * - H2
     - F1 without the sum tree in the output region and with a soft
       blockage over the east corridor
     - stopped
     - the second pass found the top level over 100% full
   * - F7
     - F1 with 193 spare groups on the 120 um lattice, those of the
       lattice added between the two placement runs (the release's
       placement; run 022 changes the clock stage)
     - 58 / 14, -0.249 ns
     - route stage 39 / 11 before repair, 38 / 11 after, no router
       violation

The release takes F1's configuration with the spare lattice above, the
lattice's groups added between the two placement runs (try F7).
Overflow over the record file reacts to small changes here: from 1 to 29
tracks in F1, F5, F7, G2 and H1 at the route stage. The overflow in F1 lay in
single tracks (23 used of 22) on horizontal gcell edges of the record
file, on the record read multiplexers' repair nets and the lanes'
first-entry registers, and in the west corridor at the bottom edge of bank
3 (18 tracks), where the front end's traffic between the corner and the
history SRAM passes the channel mouth.

What was not run
================

Sign-off's other checks and the views on the tries. The release's figures
are in run 022.
