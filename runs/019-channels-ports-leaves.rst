=====================================================
Run 019: channel mouths, port buffers and clock leaves
=====================================================

Run 018 left three misses on the flow side: global routing ended 97 tracks
over its adjusted capacity before repair (one over the record file), 13
register clock pins reached 158 ps against 150 ps, and the top-level
timing check of the views read ``bist_select[3]`` 57 ps off the block's
own slack. The tries of this run started from run 018's synthesized
netlist, each in a build of its own, and were judged at global route. The
kept configuration was then taken to the final layout and through
sign-off's clock and slack checks. Letters name the tries.

Channel mouths
==============

Cause
-----

Run 018's overflow lay on the horizontal gcell edges of the corridor at
the mouth of bank 5's channel (x 2,383 to 2,426 um, y 957 to 1,094 um),
with 23 tracks of capacity and 24 or 25 used on each. A count of the
routed DEF's nets with a pin inside that channel and one outside it gave
706 nets through a mouth of about 20 gcells (460 tracks). Of the channel's
cells, 453 were the delay line's shared logic, 115 the output stage and
697 top-level repair, hold, reset and scan-enable buffers. The channel also
held 46 of bank 6's 48 write data registers and all eight address
registers of banks 4, 5 and 6, whose nets left one channel and entered the
next, and 91 repair chains of the BIST write nets, each of which reaches
the same pin of all eight delay-line SRAMs.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Overflow before and after repair (tracks, all / record file)
     - Read
   * - G1
     - the write launch registers of each delay-line SRAM, with the cells
       that feed them alone, set in rows under its capture rows; port
       nets kept; a cell between two fences joins the one most connected
     - 74 / 2 and 70 / 1
     - kept; 31 to 49 registers a bank are found (those looked at in G5
       had a buffer of global placement's repair on the net, which the
       search does not follow)
   * - G2
     - G1 and a buffer for each SRAM on each shared BIST net (864),
       held in a block at the inner end of its channel
     - 267 / 0 and 396 / 1
     - the blocks crowd the west mouths; not kept
   * - G7
     - G1 and the same buffers held under their pins
     - 136 / 0 and 187 / 0
     - not kept
   * - G3, G4
     - G1 and a fence for each front-end filter in a west channel, under
       the held rows (G4 with the buffers under their pins as well)
     - 169 and 63 at placement
     - the clock stage failed to legalize: the cells within 20 um of
       the fences joined them (129 and 1,384 sites short)
   * - G5
     - the filter fences over the whole channel
     - stopped after placement
     - the west banks' launch registers, kept out of the fences, had repair
       buffers on their nets and none was found
   * - G6
     - G5 with each west SRAM's own registers in its channel's fence
     - 1,197 / 14 and 1,999 / 16
     - the filters' inputs and the BIST nets then ran north along the west
       edge; not kept
   * - G8
     - G1, and a cell by a single fence's edge stays free
     - 70 / 3 and 78 / 1
     - kept
   * - G9
     - G8 and soft blockages over the east channels below the held rows
     - 51 / 0 and 62 / 0
     - the east mouths cleared; the rest is vertical, in the corridors
   * - G10
     - G8 with 160 um channels
     - 94 / 0 and 185 / 1
     - not kept
   * - G11
     - G9 with soft blockages over the west channels as well
     - 23 / 4 and 56 / 3
     - kept
   * - G12
     - G9 with 90 um corridors
     - 40 / 0 and 40 / 0
     - kept
   * - G13
     - G11 with 90 um corridors
     - 12 / 1 and 12 / 1
     - kept
   * - G14
     - G11 with 100 um corridors
     - 43 / 10 and 73 / 11
     - not kept
   * - G15
     - G13 with each port's buffer set at its pin (below)
     - 18 / 0 and 18 / 0
     - kept
   * - G16
     - G15 with the clock leaves below
     - 14 / 0 and 24 / 0
     - kept; taken to the final layout

The write launch registers and the soft blockages took the overflow from
97 to 14 tracks; none is left over the record file after repair. The BIST
write nets were left to repair: buffers of their own, in a block at the
channel's inner end or under the pins, made the overflow worse. The
remaining tracks are vertical, on gcells that straddle the east SRAMs'
inner edge, where the SRAM takes part of the capacity.

Port buffers
============

Global placement's timing repair had put a buffer on ``bist_select[3]``
1.5 mm from its pin, by the register that it feeds. ``buffer_ports`` then
took that buffer as the port's, and the net from the pin to it, unbuffered
and 1.5 mm long, is what the timing model lumps into the pin. In G1, which
only kept the nets of buffers named by ``buffer_ports``, the top-level
check still read the port 78 ps off at setup and 62 ps at hold. From G15
each port whose net has one buffer gets that buffer set at its pin, and the
net is kept from repair. The top-level check of G15's views passed on every
port, within 2 ps of the block's own slack.

Clock leaves
============

In G1, where a cell between two fences joined the one with most cells on
its nets, sign-off still read 160.81 ps at 38 register clock pins
(``u_estimator.bind_freq[2]``). Its leaf buffer stood at the record file's
west edge, 330 um from its five registers at the estimator's lower edge,
in a column with four other leaf buffers of the same parent (x 1,059 to
1,062 um). The tree builder's own legalizing keeps its buffers out of the
fences, so they had landed in the gap between the west lanes and the
record file, neither of which holds their registers, and the count then
went by the input net, whose parent and other leaves were in the record
file. From G16 a leaf buffer farther than 50 um from the centre of its
registers is set there after the tree is built (896 leaf buffers were)
and joins their fence, and the count weighs the nets that a cell drives
first. Sign-off's clock check of G16's final layout passed, and found
nothing left under the pending row of the slew.

What was not run
================

Detailed routing of the tries other than G1, G15 and G16, and sign-off of
any try beyond its clock and electrical checks on G1 and its clock and
slack checks on G16. The figures of the kept configuration are in the
README and the release run's record.
