==================================
Run 010: first pass on the outline
==================================

The full flow on the fixed outline, from the synthesized netlist to GDS,
with the ECO stage on sign-off's parasitics. It ran in the project's build
from the flow of this run's commit.

Outline
=======

Run 009 placed 1.922 mm2 of standard cells, with scan flip-flops, clock
trees, repair and hold cells, beside 0.660 mm2 of SRAMs. At 62% that asks
for a core of 2.582 / 0.62 = 4.165 mm2. With the 70 um margin kept, a 2:1
die of 3,100 x 1,550 um gives it.

.. list-table::
   :header-rows: 1

   * - Item
     - Width x height (um)
     - Area (mm2)
   * - Die
     - 3,100 x 1,550
     - 4.805
   * - Core, on the site and row grid
     - 2,959.68 x 1,406.16
     - 4.162
   * - Placed in this run: standard cells and SRAMs
     - 
     - 1.944 + 0.660 = 2.604 (62.6%)

Floorplan
=========

On the trial core's settings the lanes' fences lacked 11,500 um2 and
placement stopped, because the estimator, 41 um deeper on the narrower
core, took the lanes' height. Three changes were tried at placement and
global route:

.. list-table::
   :header-rows: 1

   * - Change
     - Global-route overflow (tracks, all / record file)
     - Read
   * - SRAM channels 130 um, south band 120 um
     - 112 / 2
     - overflow at the west column's channel mouths, where the input
       stage filled the channels
   * - channels 150 um, lanes 0.65, estimator 0.66
     - 83 / 1
     - left at the east column's inner corners
   * - soft blockages over the corridors beside the columns
     - 1,479
     - the cells went into the channels, which then overflowed
   * - BIST read words joined by OR beside each column (RTL)
     - 124 / 1
     - east clear, west worse; not kept
   * - channels 150 um, lanes 0.65, estimator 0.68, record file 0.43
     - 115 / 0 before repair, 146 / 0 after
     - kept

The remaining overflow lies on gcell edges at the SRAM corners and the east
column's channel mouths that still have free tracks beyond the layer
adjustments, and the detailed router cleared it (doc/floorplan.rst,
Congestion). The route stage now judges the global routes after its
repair, and stops on any overflow over the record file.

Flow figures
============

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesis
     - 101,157 cells, 14,867 registers
   * - Placement, slow corner
     - WNS -0.088 ns, TNS -0.639 ns
   * - Clock tree: sample_clk
     - 3,087 buffers, no net over eight loads
   * - SRAM clock lead, read and input hold slack (placement parasitics)
     - 0.28 to 0.64 ns, read +0.079 ns and more, hold +0.057 ns and more
   * - Detailed route, 8 threads
     - 1,708 violations in the first pass, 0 after the eighth
   * - Wire length after the ECO, Metal2 to Metal5
     - 9.70 m, nothing on TopMetal1 or TopMetal2
   * - ECO on sign-off's parasitics
     - setup -0.225 to +0.004 ns (15 cells resized), hold +0.005 ns
       and more, 557 cells new or changed, 1,050 nets rerouted, 0
       violations
   * - Routed, the flow's extraction, slow corner
     - setup +0.024 ns, hold +0.013 ns
   * - Routed, the flow's extraction, fast corner
     - setup +1.960 ns, hold +0.017 ns
   * - Record-file read into a lane, write-back into the record file
     - +2.372 ns and +0.708 ns
   * - Global-route overflow over the record file
     - 0 tracks

Before the ECO, sign-off's parasitics gave the routed layout -0.225 ns on
the BIST write data into bank 4, which crosses the die from the west pins.
The flow's own extraction gives long nets about 0.43 times the resistance
of sign-off's with the same capacitance, so the stage reads sign-off's
SPEF files. An earlier try of this pass, whose ECO read the flow's
extraction, missed by 0.365 ns at sign-off on a read of bank 3 into the
delay-line output, and its scan-enable tree left a clock gate 2 mm from
its leaf buffer (slew 4 ns). The tree is now built after the clock trees.

Sign-off
========

The whole sign-off command ran on this layout in every mode and corner
(41 minutes on 12 cores). The verdict was SIGNOFF FAIL with 26 checks
passed. Slack, electrical and record failed only because signoff/pending
still listed run 009's misses, which this layout no longer has. The one
real miss was the clock slew:

::

  FAIL  electrical   28 of 29 items passed, 753 s
          fail pending/fanout/*: nothing fails under the pending row pcu:electrical:fanout/*: remove
  FAIL  slack        63 of 65 items passed, 788 s
          fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row pcu:slack:set
          fail pending/setup/bist/slow_1p08V_125C: nothing fails under the pending row pcu:slack:set
  FAIL  clocks       21 of 24 items passed, 1318 s
          fail slew/func/typ_1p20V_25C: 225.52 ps (at most 150), u_binder.bound_freq[17]$_DFF_PP0_/C
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row pcu:record: remove the row
  SIGNOFF FAIL pcu (not signed off): 26 passed; failed: slack, clocks, electrical, record; not appli

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Value
   * - Setup WNS, slow corner, ``func`` and ``bist``
     - +0.006 ns
   * - Setup WNS, slow corner, ``shift``
     - +0.427 ns
   * - Hold WNS, fast corner
     - +0.045 ns
   * - Power, workload run at typical
     - 86.4 mW (clock 18.6 mW)
   * - Static IR drop at the assumed TopMetal2 crossings
     - 0.29% (3.5 mV)
   * - Cell area, utilization
     - 1.944 mm2, 62.6% of the core with the SRAMs
   * - Wire length
     - 9.70 m on Metal2 to Metal5, 1,033,790 vias
   * - Clock slew at register clock pins, typical corner
     - 225.5 ps worst against 150 ps, 63 of 14,867 pins over

Cause of the clock slew: in the clock stage, cells within 20 um of a fence
joined it after the tree was built, and legalizing then moved some of them
far into the fence. Register u_binder.bound_freq[17] went 465 um from its
leaf buffer, a sg13g2_buf_2, which then drove two registers 470 um away.
The fence members are now legalized before the trees are built (run 011).
An ECO that copied the leaf buffers of slow leaves was tried and dropped:
the timer has no parasitics for the nets that such copies change, and the
repair that followed worked on wrong figures (setup -0.995 ns and hold
-0.825 ns after routing).
