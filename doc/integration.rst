=================
Integration notes
=================

``pcu`` is a flat hard block in IHP SG13G2, 3,100 x 1,550 um with its long
edge south. Signals use Metal1 to Metal5, the supply grid uses Metal5 and
TopMetal1, and TopMetal2 is left to the chip. Every bus leaves the south
edge and the SRAM BIST port leaves the west edge. Figures in these notes
are from the layout of run 020, release 1.1, built by ``make signoff``
from a clean checkout, unless another run is named; release 1.2 (run 022)
changes the placement inside the block and adds spare cells, and release
1.8 (run 029) adds ECO 1's logic and lays the block out again; both keep
the outline, the pins, the supply straps and the constraints.

Spare cells
===========

The block carries groups of spare cells for a metal-only change inside it
(doc/floorplan.rst, Spare cells): instances named ``spare_N_*``, seven
gates, two scan flip-flops and five tie cells a group, every input tied and
every output open. They are in both netlists of the views, since a change
connects them there, and in the cell counts of the sign-off reports; the
README gives utilization and placed cells with and without them. They
have no timing arc that reaches a port, and the Liberty models do not
change with them. A spare flip-flop's clock pin is tied low, so a chip-level
clock check that lists unclocked registers will name them.

Views
=====

``make views`` writes the hand-off views of the final layout into
build/pcu/views.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Corner or mode
   * - ``pcu.gds``
     - layout, the final DEF merged with the kit's cell and SRAM layouts
     - 
   * - ``pcu.lef``
     - abstract, with the TopMetal1 supply straps as the ``VDD`` and
       ``VSS`` pins and Metal1 to Metal5 blocked whole
     - 
   * - ``pcu.v``
     - netlist without physical-only cells (fill, antenna diodes, taps and
       end caps)
     - 
   * - ``pcu_physical.v``
     - netlist with the physical-only cells and the supply connections,
       for layout-versus-schematic at the chip
     - 
   * - ``pcu_slow.lib``, ``pcu_fast.lib``
     - timing models
     - slow (1.08 V, 125 C) and fast (1.32 V, -40 C; SRAMs at -55 C),
       ``func`` constraints
   * - ``pcu_slow.spef``, ``pcu_fast.spef``, ``pcu_typical.spef``
     - parasitics of the final layout, from sign-off's extraction
     - slow, fast and typical (1.20 V, 25 C)
   * - ``pcu_MODE_CORNER.sdc``
     - constraints of each mode, as written by the timer
     - ``func``, ``shift`` and ``bist`` at slow and fast
   * - ``pcu_MODE_CORNER.arrival``
     - the register that the port budgets count from, with its early and
       late clock arrival
     - as the constraints
   * - ``pcu.pins``
     - pin-order file
     - 
   * - ``model/``
     - reference model
     - 

The timing models are written from the functional constraints with the
``set_driving_cell`` lines removed, because a driving cell on the clock
pins would be counted into every arc. Each corner's model comes from a
session with that corner's Liberty alone, on sign-off's parasitics of the
final layout.

``make check-views`` reads the abstract back against the pin-order file and
the netlist, reads both timing models back, and times a top built from the
abstract and the model against the block's own port slacks at both
corners. Each of these checks has a ``-rejects`` target that feeds it a
broken view. In run 022 (release 1.2) every view in the table was built,
the LEF, Liberty and top-level timing checks passed, and each ``-rejects``
target saw its check fail on the broken view. Every port's slack in the top
came within 20 ps of the block's own, at both corners (at most 10 ps
apart).
Each data port has a buffer at its pin, so a model's pin capacitance is
that of a buffer input and a short wire.

Supplies and power grid
=======================

The block's supply pins are its TopMetal1 straps. They run north to south
across the core, alternating between the nets.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Pins
     - ``VDD`` and ``VSS``, TopMetal1 straps
   * - Strap width
     - 2.2 um
   * - Pitch of one net
     - 75.6 um (37.8 um from a ``VSS`` strap to the next ``VDD`` strap)
   * - First strap centres from the die's west edge
     - ``VSS`` at x = 83.68 um, ``VDD`` at x = 121.48 um
   * - Straps
     - 39 of each net
   * - Below the straps
     - Metal1 rails, and Metal5 straps over the SRAMs that join their
       Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
   * - Power, ``workload`` run at typical
     - 85.2 mW, of which the clock takes 17.2 mW (run 022)

The static IR drop was analysed with the block fed only where the chip's
TopMetal2 straps are assumed to cross its TopMetal1 pins. The chip is
assumed to run horizontal TopMetal2 straps, one ``VDD`` and one ``VSS`` in
every 100 um of height, each at least 10 um wide, with ``VDD`` at
y = 25 + 100k um and ``VSS`` at y = 75 + 100k um above the die's south edge
(k = 0, 1, 2, ...). Each crossing with a pin of the same net is an ideal
source, which gives 546 feed points on ``VDD`` and 585 on ``VSS``.
scripts/feed_points.py writes them into signoff/pcu.power.toml from the
final DEF, and takes another pitch and offsets as options.

.. list-table::
   :header-rows: 1

   * - Static IR drop
     - Value
   * - Limit, per rail, shared by the block and the chip
     - 3%
   * - Block, from its TopMetal1 pins, worst rail (run 022)
     - 0.12% (1.4 mV)
   * - Left to the chip, from its supplies to the block's pins, per rail
     - 2.83%

The drops of the two levels add at every cell, so the chip may use 2.83%
of the supply on each rail up to the block's pins. That share holds only
for the assumed straps. If the chip uses a coarser pitch, narrower straps
or other offsets, the block's drop must be analysed again with the chip's
crossings and the chip's share reduced by the increase. The block's
analysis takes each feed point as an ideal source.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` and ``bist``
     - ``shift``
     - Uncertainty, setup and hold
   * - ``sample_clk``
     - 163.68 MHz (6.1094 ns)
     - 25 MHz (40 ns)
     - 0.18 ns and 0.05 ns
   * - ``fabric_clk``
     - 60 MHz (16.666 ns)
     - 25 MHz (40 ns)
     - 0.5 ns and 0.05 ns

The two clocks are asynchronous. Every crossing between them is held to
6.1 ns of data path (``set_max_delay -ignore_clock_latency``) and has no
hold check. The crossings are described in the block specification,
section Clock-domain crossings.

``sample_rst_n`` is asserted asynchronously and released through a
two-stage synchronizer on ``sample_clk``, so it may rise at any time. Its
assertion must reach every register that it clears within 6.1 ns. It must
be held low for at least four ``fabric_clk`` cycles (67 ns), so that the
report FIFO is flushed on the fabric side. Samples are accepted from the
third rising edge of ``sample_clk`` after it rises.

``fabric_rst_n`` must be held low for at least two ``fabric_clk`` cycles
and released synchronously to ``fabric_clk``. It is timed as an AHB input,
8.3 ns before the clock at the block's pin, because the AHB address-phase
and ready registers are reset directly from it. The other fabric-domain
registers are released through a two-stage synchronizer. A transfer whose
address phase is in the first cycle after the release is captured and
completes with wait states.

Each reset clears only its own domain, and the other domain then clears its
end of every crossing. The block specification, section Clock-domain
crossings, gives what a reset of one domain alone does. ``test_mode``
bypasses both synchronizers, so that the resets come straight from their
pins during scan test.

The Liberty models count from the block's clock pins. The SRAM clock pins
are driven 0.29 to 0.42 ns ahead of their capture and launch registers
inside the block (run 020, slow corner, at the clock stage), and that lead
is part of the block's own timing, so the chip's clock tree need not
follow it.

Port timing
===========

The budgets count from the mean clock arrival at the block's registers.
The ``.arrival`` view names the register of each clock and gives its
arrival, since the models hide it. Inputs are driven by ``sg13g2_buf_4``,
outputs see 20 fF, and a 5% derate applies to cells and nets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, max (ns)
     - Output, max (ns)
   * - ``sample_in_*``
     - ``sample_clk``
     - 2.45
     - 
   * - ``sample_out_*``
     - ``sample_clk``
     - 
     - 2.75
   * - ``bist_*``
     - ``sample_clk``
     - 3.0
     - 3.0
   * - ``ahb_*``, ``fabric_rst_n``
     - ``fabric_clk``
     - 8.3
     - 8.3
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``sample_clk``
     - 2.45
     - 2.75
   * - ``scan_in[15:14]``, ``scan_out[15:14]``
     - ``fabric_clk``
     - 2.45
     - 2.75

Every minimum delay is 0 ns. The same budgets apply in all three modes,
which differ in their clocks and in the inputs that they hold.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_enable``
     - ``test_mode``
     - Timed as
   * - ``func``
     - 0
     - 0
     - functional clocks
   * - ``shift``
     - 1
     - 1
     - both clocks at 40 ns, the crossings still at 6.1 ns
   * - ``bist``
     - 0
     - 0
     - functional clocks, with the BIST paths to and from the SRAMs

``scan_enable`` and ``test_mode`` are constants in every mode, so no path
from them is timed by the block's views.

SRAM BIST
=========

The BIST port reaches all nine SRAMs through boundary registers at the west
edge. Every BIST port is synchronous to ``sample_clk``, and
``A_BIST_CLK`` of every SRAM is ``sample_clk``. The ports are listed in the
interface description, section SRAM BIST.

Entry starts when ``bist_enable`` is sampled high:

1. The sample path stops. ``sample_in`` is ignored and ``sample_out_valid``
   stays low.
2. ``A_MEN`` and ``A_BIST_MEN`` are held low on all nine SRAMs for one
   cycle, and ``A_BIST_EN`` rises on all of them.
3. Both enables stay low for one more cycle, and then ``bist_ready``
   rises.

While ``bist_ready`` is high, a command on ``bist_select``, ``bist_men``,
``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_din`` and ``bist_mask``
is captured at rising edge E and reaches the selected SRAM's BIST pins
for edge E + 1. The read data of every SRAM is captured beside it at
E + 2, and the selected one is driven on ``bist_dout`` by E + 3.
``bist_select`` 0 to 7 selects the delay-line SRAM ``u_delay_line.u_bank_K``
and 8 the history SRAM. The 48-bit SRAMs use the low 48 bits of data and
mask, and their read data is zero-extended.

Exit starts when ``bist_enable`` is sampled low:

1. ``bist_ready`` falls, and both enables are held low for one cycle.
2. ``A_BIST_EN`` falls, and both enables stay low for one more cycle.
3. The sample path restarts as after a sample reset, with the
   configuration kept. The channel phase is acquired again, and the output
   is invalid for the block's latency after the first accepted sample.

The delay-line and history contents are undefined after BIST. A sample
reset during BIST stops the SRAM accesses at once and drops ``A_BIST_EN``
two edges later, so the SRAMs are idle around the change (block
specification, ECO 1, BIST through a sample reset).

Scan
====

Every register is a scan flip-flop. The chains are stitched by location
after global placement, each clock domain cut into bands of equal count
from west to east. No chain crosses a clock domain or ends on a
synchronizer's first stage. ``scan_enable`` selects shift and also opens
every clock gate, and it is distributed by a buffer tree built after the
clock trees.

The chains of release 1.8 hold ECO 1's registers too and are stitched
again by location, so every chain's order differs from release 1.2's and
the block needs its own scan patterns. build/pcu/reports/scan_chains.txt
gives each chain's length and its first and last register.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Release 1.2 (flip-flops, run 022)
     - Release 1.8 (flip-flops, run 029)
   * - 0 to 13 (``scan_in[13:0]``, ``scan_out[13:0]``)
     - ``sample_clk``
     - 1,034 or 1,035
     - 1,091 or 1,092
   * - 14 and 15 (``scan_in[15:14]``, ``scan_out[15:14]``)
     - ``fabric_clk``
     - 193 and 194
     - 194 and 194

Shift runs at 25 MHz on both clock pins, with ``scan_enable`` and
``test_mode`` high. The RTL holds ``scan_out`` low, since the chains are
stitched after placement. A shift simulation passed all 16 chains of the
final netlist, and rejected a copy with one chain broken (run 029). No
spare flip-flop is on a chain.

Pins
====

flow/pcu.pins lists the port groups of each edge in order, and the
floorplan check holds the placed pins to it. The bits of a bus follow in
ascending index order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Layer
     - Pitch
   * - South, west to east
     - ``sample_in_*``, clocks and resets, ``ahb_*``, ``sample_out_*``,
       ``scan_enable``, ``scan_in``, ``scan_out``, ``test_mode``
     - Metal2
     - 12.48 um (180 pins), with two free places between groups
   * - West, south to north
     - ``bist_enable``, ``bist_select``, ``bist_men``, ``bist_wen``,
       ``bist_ren``, ``bist_ready``, ``bist_addr``, ``bist_din``,
       ``bist_mask``, ``bist_dout``
     - Metal3
     - 1.26 um (209 pins), below the channel of the lowest west-column
       SRAM

The south order is the one that the front-end and correlator blocks use
for the buses that they share with ``pcu``. ``sample_in_*`` faces the front
end at the west end and ``sample_out_*`` the correlator towards the east
end, so the top-level buses route straight.

ECO 1
=====

ECO 1 keeps every pin, its place and layer, the outline, the supply straps
and the constraints of release 1.2. What a chip sees change is listed in
the interface description (ECO 1 at the ports): ``sample_out_blank`` is
also raised over the span of an unresolved pulse group, a crowd and a
sample that the residual check zeroes, ``OVERFLOW_COUNT`` and the
``OVERFLOW`` interrupt count unresolved groups, ``REPORT0`` bit 25 marks
their reports, and after a sample reset ``bist_enable`` is taken two edges
later than in release 1.2. Software that treats an overflow report as a
flagged pulse needs no change. Software that wants to tell an unresolved
group from a missing resource reads bit 25. The timing models and the port
budgets come from the layout of release 1.8, so a top built with release
1.2's views is timed again with these.

Not checked
===========

- The views were not placed or routed in a top-level layout, so pin
  access under the abstract's blockages is untested.
- The IR drop assumes the TopMetal2 straps above. The chip's own mesh and
  its drop to the block's pins are not analysed here.
- The block is not signed off. Eight overlapping pulses in one channel
  (requirement 4) stay open in the sign-off's pending list.
- No timing is given for changes of ``scan_enable`` and ``test_mode``.
