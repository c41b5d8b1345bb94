=====================================
Mendelevium-PCU interface description
=====================================

This document gives what is seen at the ports and registers of ``pcu``,
fully enough to verify the block from. The behaviour behind it is in the
block specification (doc/specification.rst).

Ports
=====

Sample domain
-------------

All sample-domain inputs are sampled and all outputs launched on the rising
edge of ``sample_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``sample_clk``
     - in
     - 1
     - 163.68 MHz
   * - ``sample_rst_n``
     - in
     - 1
     - asynchronous reset, active low
   * - ``sample_in_valid``
     - in
     - 1
     - sample present in this cycle
   * - ``sample_in_channel``
     - in
     - 2
     - channel tag, 0 to 3 in fixed order
   * - ``sample_in_i``, ``sample_in_q``
     - in
     - 12 each
     - two's complement
   * - ``sample_out_valid``
     - out
     - 1
     - cleaned sample present
   * - ``sample_out_channel``
     - out
     - 2
     - channel of the sample
   * - ``sample_out_i``, ``sample_out_q``
     - out
     - 12 each
     - cleaned sample, two's complement
   * - ``sample_out_blank``
     - out
     - 1
     - sample zeroed because a pulse overflowed

Fabric domain (AHB-Lite slave)
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fabric_clk``
     - in
     - 1
     - 60 MHz
   * - ``fabric_rst_n``
     - in
     - 1
     - reset, active low, asserted for at least two cycles, rises
       synchronously to ``fabric_clk``
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - only 2 (32 bits) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - previous transfer complete
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - data phase complete
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR
   * - ``ahb_irq``
     - out
     - 1
     - interrupt, active high, level

SRAM BIST
---------

All BIST ports are synchronous to ``sample_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``bist_enable``
     - in
     - 1
     - request BIST mode
   * - ``bist_ready``
     - out
     - 1
     - BIST mode entered, commands are accepted
   * - ``bist_select``
     - in
     - 4
     - SRAM 0 to 7 (delay line ``u_bank_K``), 8 (history)
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - memory, write and read enable
   * - ``bist_addr``
     - in
     - 8
     - word address
   * - ``bist_din``, ``bist_mask``
     - in
     - 64 each
     - write data and bit mask (1 writes the bit)
   * - ``bist_dout``
     - out
     - 64
     - read data of the selected SRAM, driven by the third edge after the
       command is captured

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_enable``
     - in
     - 1
     - shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - chain inputs, 13:0 sample domain, 15:14 fabric domain
   * - ``scan_out``
     - out
     - 16
     - chain outputs

In functional use ``scan_enable`` and ``test_mode`` are held low.

Sample stream timing
====================

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Slot order
     - channels 0, 1, 2, 3 repeating, phase from the first accepted tag
   * - First accepted sample after ``sample_rst_n`` rises
     - captured at the third rising edge or later
   * - Latency
     - exactly 4,128 cycles, from the edge that captures an input slot to
       the edge that drives it on ``sample_out``
   * - Gap
     - ``sample_in_valid`` low in a slot, reappears as
       ``sample_out_valid`` low
   * - Order error
     - valid sample with the wrong tag, treated as a gap and counted
   * - Input I of -2,048
     - leaves as -2,047
   * - Throughput
     - one sample every cycle, sustained

Register map
============

All registers are 32 bits wide at word addresses. Only 32-bit transfers
(``ahb_hsize`` = 2) to word-aligned addresses are legal. Any other size or
alignment ends in a two-cycle ERROR response and changes nothing. Every
read takes one wait state and every write none, except as
`Requests that meet`_ and `Resets seen at the ports`_ give. Writes to RO
registers are ignored with an OKAY response. Reads of unmapped addresses
return 0, and writes to them are ignored with an OKAY response. Fields not
listed read as 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50435501
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``DETECT``, bit 1 ``CANCEL``
   * - 0x008
     - ``THRESHOLD``
     - RW
     - 0xFFFF
     - 15:0 detection threshold on the correlator output
   * - 0x00C
     - ``ALPHA``
     - RW
     - 0x40
     - 7:0 pair-test factor in steps of 1/16
   * - 0x010
     - ``LANE_MASK``
     - RW
     - all lanes
     - ``LANES``-1:0, 1 lets binds use the lane
   * - 0x014
     - ``RECORD_LIMIT``
     - RW
     - 16
     - 4:0, binds use records below this index (values above 16 act as 16)
   * - 0x018
     - ``UPDATE``
     - WO
     - 
     - writing any value sends the configuration to the sample domain
   * - 0x01C
     - ``STATUS``
     - RO
     - 
     - bit 0 ``UPDATE_BUSY``, bit 1 ``SAMPLE_DOWN``, bit 2
       ``RECORD_READY``, bits 12:8 report FIFO level (0 to 16).
       ``RECORD_READY`` is 1 after either reset.
   * - 0x020
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 ``REPORT`` (FIFO not empty, not cleared by writing), bit 1
       ``OVERFLOW``, bit 2 ``ORDER``, bit 3 ``LOST``
   * - 0x024
     - ``IRQ_ENABLE``
     - RW
     - 0
     - the same bits as ``IRQ_STATUS``
   * - 0x028
     - ``OVERFLOW_COUNT``
     - RO
     - 0
     - 15:0 overflowed peaks, wraps
   * - 0x02C
     - ``ORDER_COUNT``
     - RO
     - 0
     - 15:0 order errors, wraps
   * - 0x030
     - ``LOST_COUNT``
     - RO
     - 0
     - 7:0 reports dropped at a full FIFO, wraps
   * - 0x034
     - ``REPORT0``
     - RO
     - 
     - head report: 15:0 time stamp, 17:16 channel, 19:18 label, 20
       overflow, 24:21 record
   * - 0x038
     - ``REPORT1``
     - RO
     - 
     - head report: 23:0 frequency
   * - 0x03C
     - ``REPORT2``
     - RO
     - 
     - head report: 11:0 amplitude; reading it removes the report
   * - 0x040
     - ``RECORD_SELECT``
     - RW
     - 0
     - 3:0 record index; writing starts a record read
   * - 0x044
     - ``RECORD0``
     - RO
     - 0
     - bits 31:0 of the captured record
   * - 0x048
     - ``RECORD1``
     - RO
     - 0
     - bits 63:32 of the captured record
   * - 0x04C
     - ``RECORD2``
     - RO
     - 0
     - bits 95:64 of the captured record

``ahb_irq`` is high when any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` is set
in both. It is registered and follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` one
``fabric_clk`` cycle later. ``OVERFLOW``, ``ORDER`` and ``LOST`` are set when
the corresponding counter, as seen in the fabric domain, changes. While
``SAMPLE_DOWN`` is 1 the counters read 0 and set no status bit.

Reading ``REPORT0`` to ``REPORT2`` with the FIFO empty returns 0, and
reading ``REPORT2`` then removes nothing.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to ``UPDATE`` while ``UPDATE_BUSY`` is 1
     - wait states until the running update completes, then a new update
       starts with the registers as they are then
   * - Write to a configuration register while an update is running
     - the register changes at once; the running update carries the
       values copied when it started
   * - Write to ``RECORD_SELECT`` while a record read is running
     - wait states until the running read completes, then a new read
       starts
   * - Read of ``RECORD0`` to ``RECORD2`` while ``RECORD_READY`` is 0
     - returns the previous capture
   * - Record read of a record that a lane or the estimator writes in the
       same cycle
     - the capture is the record before that write
   * - Report written in the cycle the FIFO becomes full
     - the FIFO has 16 entries; a 17th unread report is dropped and counted
   * - ``REPORT2`` read in the cycle a report arrives into an empty FIFO
     - the order is free: the read returns either 0 (and removes nothing)
       or the new report (and removes it)
   * - Estimator write and lane write-back to one record in one cycle
     - the estimator's write wins
   * - Two binds in one cycle
     - cannot happen: a bind happens in its channel's slot, one channel a
       cycle
   * - Configuration update loaded while peaks are queued
     - queued peaks use the new ``LANE_MASK`` and ``RECORD_LIMIT`` at their
       bind; detection uses the new ``THRESHOLD``, ``ALPHA`` and
       ``DETECT`` from the next decimated sample
   * - Access to ``UPDATE``, ``REPORT*``, ``RECORD_SELECT`` or ``RECORD*``
       while ``SAMPLE_DOWN`` is 1
     - two-cycle ERROR response, nothing changes

Resets seen at the ports
========================

.. list-table::
   :header-rows: 1

   * - Event
     - Seen at the ports
   * - ``sample_rst_n`` low (at least four ``fabric_clk`` cycles)
     - ``sample_out_valid`` low at once; ``SAMPLE_DOWN`` reads 1
       within three ``fabric_clk`` cycles; ``REPORT`` and ``ahb_irq``
       from reports fall; counters read 0
   * - ``sample_rst_n`` rises
     - samples accepted from the third edge; once ``SAMPLE_DOWN`` is 0 the
       configuration is sent again (``UPDATE_BUSY`` 1 until it lands)
   * - ``fabric_rst_n`` low
     - ``ahb_hreadyout`` high, ``ahb_hresp`` 0, ``ahb_irq`` 0; the sample
       stream continues
   * - ``fabric_rst_n`` rises
     - registers at reset values; a transfer in the first cycle completes
       (with wait states); the reset configuration is sent to the sample
       domain. ``UPDATE_BUSY`` reads 1 from the release until the reset
       configuration lands.
   * - ``bist_enable`` rises, then falls
     - ``bist_ready`` follows after the sequencer; the stream restarts as
       after a sample reset, with the configuration kept

A record read that a sample reset interrupts ends with ``RECORD_READY`` 1.
``RECORD0`` to ``RECORD2`` then hold the previous capture if the reset came
before the capture, the new capture if the fabric side copied it first, and
an undefined value otherwise.

ECO 1 at the ports
==================

ECO 1 keeps every port, its timing and the register map of release 1.2,
with the changes below (block specification, ECO 1).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - ECO 1
   * - ``sample_out_blank``
     - 1 over the span ``s`` to ``s + 639`` of a peak that finds no
       context, record or lane slot
     - also 1 over ``p - 463`` to ``p + 639`` of a peak found unresolved,
       over each stretch of a correlator run that its peaks do not
       explain (crowd check), and on each cancelled sample that a bound
       replica covers whose I or Q is still beyond 240 in magnitude and
       whose own I or Q is beyond 256, whose channel's cancelled samples
       around it average beyond 252 LSB, or whose channel is marked by an
       earlier such sample of the group (residual check), the last two
       with no report and no count
   * - ``OVERFLOW_COUNT``, ``IRQ_STATUS.OVERFLOW``
     - overflowed peaks
     - overflowed and unresolved peaks
   * - ``REPORT0`` bit 25
     - 0
     - ``UNRESOLVED``, 1 when the peak was found unresolved; it says
       nothing about whether a record or lane slot was free
   * - pair label after a configuration update
     - the new ``THRESHOLD`` and ``ALPHA`` if they are loaded in the cycle
       after the peak's decision
     - always those with which the peak was found
   * - ``bist_enable`` after ``sample_rst_n`` rises
     - sampled from the third edge, ``bist_ready`` after the sixth
     - sampled from the fifth edge, ``bist_ready`` after the eighth
   * - a sample reset during BIST
     - ``A_BIST_EN`` falls at once, possibly within a cycle of an SRAM
       access
     - ``bist_ready`` and ``bist_dout`` fall at once, ``A_BIST_EN`` two or
       three edges later, with every SRAM idle a cycle either side

