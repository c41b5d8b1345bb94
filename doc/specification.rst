===================================
Mendelevium-PCU block specification
===================================

Mendelevium-PCU removes DME and TACAN pulses from four complex GNSS channels
(L5/E5a and E5b from two antenna elements). Every sample is delayed by 1,024
channel samples. During that delay each pulse is detected, its carrier
frequency, amplitude and phase are estimated, and a replica of the pulse is
subtracted from the delayed stream. The block is hardened flat in IHP SG13G2
at 163.68 MHz, with nine single-port SRAMs.

Ports and registers are listed in the interface description
(doc/interface.rst). The floorplan and the derivation of its sizes are in
doc/floorplan.rst, and integration notes in doc/integration.rst.

Parameters
==========

.. list-table::
   :header-rows: 1

   * - Name
     - Default
     - Range
     - Meaning
   * - ``LANES``
     - 7
     - 4 to 10
     - Synthesis lanes. Each lane serves all four channels, so a channel
       has ``LANES`` lane slots and the block ``4 * LANES``.

The first synthesis gave 109,510 cells at ``LANES`` = 8, about 5,900 cells
a lane with its record-file ports, so 7 lanes come nearest the planned
105,000 cells. A channel therefore has seven lane slots.

The record file has 16 entries at every value of ``LANES``, so at most 16
replicas are active at once in the whole block.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Logic
   * - ``sample_clk``
     - 163.68 MHz (6.1094 ns), four times the channel sample rate
     - everything except the AHB slave
   * - ``fabric_clk``
     - 60 MHz (16.666 ns), asynchronous to ``sample_clk``
     - AHB slave, its register copies, read side of the report FIFO

``sample_rst_n`` is asynchronous. It is asserted asynchronously and released
through a two-stage synchronizer clocked by ``sample_clk``.

``fabric_rst_n`` must be asserted for at least two ``fabric_clk`` cycles and
must rise synchronously to ``fabric_clk`` (it is timed like an AHB input).
The AHB address-phase and ready registers are reset directly from the pin.
All other fabric-domain registers are released through a two-stage
synchronizer.

Each reset clears only the registers of its own domain. The other domain
learns of the reset through a two-stage synchronizer of its own, and then
clears its end of every crossing synchronously. The crossings are described
in `Clock-domain crossings`_.

Number formats
==============

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Input and output samples (I, Q)
     - 12-bit two's complement
   * - Phase, frequency
     - 24-bit unsigned fraction of a turn (frequency in turns per channel
       sample)
   * - Amplitude
     - 12-bit unsigned, in input LSB
   * - Sine, cosine, envelope and template tables
     - 12-bit (sine and cosine signed, envelope unsigned), template 8-bit
       unsigned
   * - Lane output
     - 16-bit two's complement with 3 fraction bits
   * - Synthesis sum
     - 18-bit two's complement with 3 fraction bits, saturating
   * - Correlator output
     - 16-bit unsigned

In this document ``>>`` on a signed value is an arithmetic shift (rounding
towards minus infinity), and ``sat12`` and ``sat18`` clamp a value to the
range of a 12-bit or an 18-bit two's complement number.

Sample stream
=============

Slots and channels
------------------

After ``sample_rst_n`` is released, samples presented in the first two cycles
are ignored. From the third rising edge of ``sample_clk`` on, the first
sample with ``sample_in_valid`` high is accepted whatever its channel tag.
That tag sets the channel phase. From then on every cycle is a slot, and the
slots carry the channels in the fixed order 0, 1, 2, 3, 0, ... starting from
the first tag. A slot is numbered ``g`` from 0 at the first accepted sample.
The sample index ``n`` of a slot is ``g / 4`` (integer division), so the four
slots of a round share one index. Sample indices are kept modulo 65,536,
and every comparison of two indices (peak spacing, bind and release
samples, blanking windows) is made on their difference modulo 65,536, read
as a signed 16-bit number. An event more than 32,767 samples old counts as
past. The rules below hold for any stream length.

A slot is one of three kinds.

.. list-table::
   :header-rows: 1

   * - Input in the slot
     - Kind
     - Effect
   * - ``sample_in_valid`` high, tag equal to the slot's channel
     - sample
     - stored and processed
   * - ``sample_in_valid`` low
     - gap
     - stored as a gap
   * - ``sample_in_valid`` high, tag not equal to the slot's channel
     - order error
     - stored as a gap, ``ORDER_COUNT`` incremented

The channel phase is never re-acquired from later tags. It is acquired again
only after a sample reset or after leaving BIST.

Delay-line word format and gaps
-------------------------------

A delay-line word holds two consecutive samples of one channel, 24 bits each
(I in the upper 12 bits). Sample ``2w`` is in bits 47:24 and sample
``2w + 1`` in bits 23:0. There is no room for a valid bit, so the I code
-2,048 marks a gap. A gap is stored as I = -2,048 and Q = 0. An accepted
sample whose I is -2,048 is stored with I set to -2,047. Every gap pattern
is therefore carried, at the cost of one LSB on the most negative I code. Detection and estimation see the clamped
value, and read a gap as I = Q = 0.

Latency
-------

The latency is ``L`` = 4,128 cycles (1,032 samples of a channel). A sample
captured by rising edge ``E`` of ``sample_clk`` is driven on ``sample_out``
by rising edge ``E + L``. Each input slot therefore reappears at the output
exactly ``L`` cycles later. ``L`` does not depend on pulse load, AHB traffic,
estimator state or BIST history.

Output
------

For an output slot that carries a sample, ``sample_out_valid`` is high and
``sample_out_channel`` is the slot's channel. For a gap or order-error slot,
and before the first slot reaches the output, ``sample_out_valid`` is low and
``sample_out_channel``, ``sample_out_i``, ``sample_out_q`` and
``sample_out_blank`` are zero.

For a sample slot of channel ``c`` and sample index ``m``, with delayed
sample ``(I, Q)`` and synthesis sum ``(S_I, S_Q)`` (see `Synthesis`_):

.. list-table::
   :header-rows: 1

   * - Condition
     - ``sample_out_i``, ``sample_out_q``
     - ``sample_out_blank``
   * - ``CANCEL`` is 0
     - ``I``, ``Q``
     - 0
   * - ``CANCEL`` is 1, ``m`` inside the channel's blanking window
     - 0, 0
     - 1
   * - otherwise
     - ``sat12(((I << 3) - S_I + 4) >> 3)``, the same for Q
     - 0

The last row rounds half up and saturates.

Delay line
==========

Each channel has two 256x48 SRAMs (``RM_IHPSG13_1P_256x48_c2_bm_bist``).
Word ``w`` of a channel holds samples ``2w`` and ``2w + 1``. Even words go to
the channel's first SRAM and odd words to its second, at address
``(w / 2) mod 256``, so a channel holds 512 words or 1,024 samples. SRAM
``K`` = ``2 * channel + (w mod 2)`` is instance ``u_delay_line.u_bank_K``.

The SRAMs run a fixed 16-cycle schedule. In every 16 cycles each delay-line
SRAM has one write slot and one read slot for the stream, at fixed positions
of the schedule, and 14 free slots. The estimator reads only in free slots,
so it can never delay a stream access. Read data is registered in the cycle
after the read.

Detection
=========

Envelope and decimation
-----------------------

For each sample of a channel (gaps as zero)::

  e[n] = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)          12 bits
  d[k] = e[8k] + e[8k+1] + ... + e[8k+7]               15 bits

``d[k]`` is the decimated envelope at 5.115 MS/s. Decimation groups start at
sample index 0.

Matched filter
--------------

The correlator is a 32-tap FIR on ``d``::

  y[k] = min(65535, (sum over i = 0..31 of H[i] * d[k - i]) >> 11)

with ``d[k] = 0`` for ``k < 0``. The taps are a Gaussian matched to the
pulse envelope, ``H[i] = round(255 * exp(-(i - 15.5)^2 / (2 * (sigma / 8)^2)))``,
where ``sigma`` is the pulse's standard deviation in channel samples::

  sigma = 3.5 us / (2 * sqrt(2 * ln 2)) * 40.92 MHz = 60.8199 samples

Here and below ``round`` rounds half away from zero. The taps are:

  32, 41, 53, 66, 81, 98, 117, 136, 157, 177, 196, 214, 229, 242, 250, 254,
  254, 250, 242, 229, 214, 196, 177, 157, 136, 117, 98, 81, 66, 53, 41, 32

Peak detection
--------------

When ``y[k]`` is known, index ``q = k - 1`` is a peak if ``DETECT`` is 1 and
all of the following hold:

- ``y[q] >= THRESHOLD``, ``y[q] > y[q - 1]`` and ``y[q] >= y[k]``;
- ``q >= 32``, so that the filter and the estimator window hold only stream
  samples;
- ``q >= q_last + 21``, where ``q_last`` is the channel's previous peak. This
  dead time of 21 decimated samples (4.1 us) is the least spacing of two
  peaks.

The peak's sample index, its time stamp, is ``p = 8q - 120``. The offset
of 120 is the filter's group delay of 15.5 decimated samples less the 3.5
samples to the centre of a decimation group.

The detector resolves pulses about 4.2 us apart when their amplitudes are
close. A pulse next to one several times stronger is often not resolved.
Four equal pulses 200 samples (4.9 us) apart, with independent carrier
phases, miss one peak in about 6% of cases, because the overlapping pulses
fill the dip between them (reference model, 384 pulses).
Pulses that are not resolved get one replica between them, which is not
flagged (see `Limits of the design`_).

Time-stamp queue
----------------

Each channel queues its peaks as time stamps, four deep, from detection
until their replicas are bound. A peak is detected about 143 samples after
``p`` and bound at ``p + 700`` (below), so with the dead time no more than
four are queued at once and the queue cannot overflow.

Pair test
---------

The pair test labels reports and records only. It does not change the
output. It follows the differential matched filter of *A Novel GPS Initial
Synchronization Scheme with Decomposed Differential Matched Filter*
(section II), which multiplies the correlator output by its own delayed
value instead of squaring it.

The history SRAM (``RM_IHPSG13_1P_256x64_c2_bm_bist``, instance
``u_pair_test.u_history``) holds ``y[k]`` of all four channels, one word per
decimated index, channel ``c`` in bits ``16c + 15 .. 16c``, at address
``k mod 256`` (50 us). Values with ``k < 0`` read as 0.

Each channel keeps a noise level ``N`` (22 bits, 6 fraction bits), starting
at 0 and updated with every ``y[k]``::

  N = N + (((y[k] << 6) - N) >> 6)

For a peak at ``q``, found when ``y[k]`` with ``k = q + 1`` is known, ``N``
is the value after that update. For each delay ``D`` of 61, 153 and 184
decimated samples (12, 30 and 36 us), in that order, the test passes when::

  y[q - D] >= THRESHOLD  and  y[q] * y[q - D] > (((N >> 6)^2) * ALPHA) >> 4

The label is 1, 2 or 3 for the first delay that passes, and 0 when none
does. ``ALPHA`` is the constant false-alarm factor in steps of 1/16.
``THRESHOLD`` and ``ALPHA`` are the values with which the detector found the
peak, even when a new configuration is loaded before the test runs.

Estimator
=========

Contexts and schedule
---------------------

Each channel has two estimator contexts. A peak takes a free context of its
channel when the input stream reaches sample ``p + 400`` of that channel,
and the context is released at the peak's bind, at sample ``p + 700``. If
both contexts are busy at ``p + 400`` the peak overflows (see `Overflow`_).
With the dead time at most two contexts are ever busy, so this overflow is
not reachable with any input. The check stays in the design.

An estimate reads a window of 256 samples, ``p - 128`` to ``p + 127``, from
the delay line in two passes. The window is complete in the delay line when
the estimate starts, and its first sample is overwritten only at
``p + 896``.

Pass 1, frequency
-----------------

The lagged autocorrelation with a lag of one sample, following the
frequency estimate of *A Synchronization & Cell Searching Technique for
OFDM-based Cellular Systems* (section III), is::

  R = sum over n = p-127 .. p+127 of x[n] * conj(x[n-1])
  R_re = sum(I[n] I[n-1] + Q[n] Q[n-1])
  R_im = sum(Q[n] I[n-1] - I[n] Q[n-1])

A lag of one sample makes the unambiguous range the whole channel
(plus or minus 20.46 MHz), so every DME offset that reaches the channel is
covered. The angle of ``R`` from the CORDIC is the frequency word ``f``
directly, in turns per sample.

Pass 2, amplitude and phase
---------------------------

The window is derotated by an NCO at ``f`` and correlated with the Gaussian
template. For ``n = p - 128 .. p + 127``::

  theta[n] = (f * (n - p)) mod 2^24
  C = COS[theta[n] >> 14],  S = SIN[theta[n] >> 14]
  u_re[n] = (I[n] C + Q[n] S) >> 11
  u_im[n] = (Q[n] C - I[n] S) >> 11
  T_re = sum of G[n - p] * u_re[n],  T_im = sum of G[n - p] * u_im[n]

with the template ``G[j] = round(255 * exp(-j^2 / (2 sigma^2)))`` for
``j = -128 .. 127``. The CORDIC of ``(T_re, T_im)`` gives the phase
``phi`` at sample ``p`` (its angle) and the magnitude ``X``. The amplitude is::

  A = min(4095, (X * 95219) >> 32)

The constant 95,219 is ``round(2^32 / (K * sum(G[j] exp(-j^2 / (2 sigma^2))) * 2047 / 2048))``
with the CORDIC gain ``K`` = 1.6467603, so that ``A`` is the peak amplitude
of a clean Gaussian pulse in input LSB.

Without the derotation a pulse 0.45 MHz off the channel centre would keep
only 1.4% of its correlation, so the two passes cannot be merged.

CORDIC
------

Both passes use the same vectoring CORDIC on 36-bit signed ``(x, y)`` with
a 24-bit angle ``z``. The inputs are sign-extended to 36 bits. Before the
iterations, if ``x < 0`` then ``x = -x``, ``y = -y`` and ``z = 2^23``,
otherwise ``z = 0``. Then for ``i = 0 .. 23``::

  if y < 0:  x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
  else:      x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]

with all three updates computed from the old values, ``z`` modulo ``2^24``,
and ``ATAN[i] = round(atan(2^-i) / (2 pi) * 2^24)``:

  2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430,
  5215, 2608, 1304, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0

The angle is the final ``z`` and the magnitude the final ``x``.

Records and lanes
=================

Binding
-------

A peak is bound in its channel's slot when the input stream reaches sample
``p + 700`` of that channel. Binds happen in slot order, at most one a
cycle. A bind takes:

- the lowest-numbered record that is free and below ``RECORD_LIMIT``;
- the lowest-numbered lane whose ``LANE_MASK`` bit is 1 and whose slot for
  this channel is free.

If either is missing, the peak overflows. The replica of a bound peak
covers output samples ``s = p - 320`` to ``s + 639`` of its channel. The
record and the lane slot are released with the last of them. They are free
for binds in slot ``g`` if ``g >= 4 * (p + 1344) + ((c - c0) mod 4)``, where
``c0`` is the channel of slot 0, that is from sample ``p + 1344`` of the
channel on.

Record format
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - phase at the lane's current position
   * - 47:24
     - frequency word ``f``
   * - 59:48
     - amplitude ``A``
   * - 70:60
     - position ``m - s`` of the sample the lane processes next, 11-bit
       two's complement
   * - 86:71
     - start sample ``s``
   * - 88:87
     - channel
   * - 90:89
     - pair label
   * - 91
     - active
   * - 95:92
     - zero

When a lane processes output sample ``m`` of its record, the phase field
holds ``(phi + (m - p) * f) mod 2^24`` and the position field ``m - s``.
Every record reads as 0 after a sample reset, and from BIST entry until it
is bound.

Record file ports
-----------------

The record file is built from flip-flops and multiplexers. It has one read
and one write port per lane, one write port from the estimator and one read
port for the AHB record read. A lane reads its record from a registered
index into its first register in one cycle, advances the phase by ``f`` and
the position by one, and writes the record back two cycles later, before
the same channel's next read four cycles after the first. Where two ports
meet on one record the outcome is fixed:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Estimator write and a lane write-back to one record in one cycle
     - the estimator's write wins and the lane's write-back is dropped
   * - Lane write-back and a lane read of the same record in one cycle
     - cannot happen, a record serves one lane slot
   * - Estimator write and an AHB record read in one cycle
     - the read returns the record before the write
   * - Lane write-back and an AHB record read in one cycle
     - the read returns the record before the write-back

Lane arithmetic
---------------

Each lane is time-shared over the four channels and holds one record index
per channel. For a record at position ``j`` with phase ``phi_m``::

  a     = phi_m >> 14
  mag   = (A * ENV[j]) >> 12                         12 bits
  r_re  = (mag * COS[a]) >> 8                        16 bits
  r_im  = (mag * SIN[a]) >> 8                        16 bits

when ``0 <= j <= 639``, and ``r = 0`` otherwise. After the last position the
record's active bit is cleared.

The tables are:

- ``COS[a] = round(2047 cos(2 pi a / 1024))`` and
  ``SIN[a] = round(2047 sin(2 pi a / 1024))`` for ``a = 0 .. 1023``;
- ``ENV[j] = round(4095 exp(-(j - 320)^2 / (2 sigma^2)))`` for
  ``j = 0 .. 639``, 15.6 us, plus or minus 5.26 sigma, with tails below
  -80 dB.

rtl/pcu_tables_pkg.sv holds them. It is generated by model/gen_tables.py,
which the reference model shares.

Synthesis
---------

For output sample ``m`` of channel ``c`` the synthesis sum is::

  S_I = sat18(sum of r_re over every active lane slot of channel c)
  S_Q = sat18(sum of r_im over the same slots)

The saturation acts once, on the whole sum. With at most four lane slots of
one channel in use (see `Limits of the design`_) the sum stays within 18
bits, so the saturation is a guard only.

The sum tree is pipelined with at most two adder levels a stage.

Overflow
========

A peak overflows when it finds no free context at ``p + 400`` or no free
record or lane slot at ``p + 700``. Its channel is then zeroed and flagged
over the pulse's span, output samples ``s`` to ``s + 639``. Each channel
keeps one blanking window ``[start, end]``. When a peak with start ``s``
overflows and the window's end is at least ``s - 16``, whether or not the
window has closed, the window's end moves to ``s + 639``. Otherwise the
window becomes ``[s, s + 639]``. The window is updated at the bind, in the slot of input sample ``p + 700``, and
output sample ``m`` of the channel is judged against the window as it
stands after the bind slot of input sample ``m + 1024``. A window closes
once its end has passed, so an old window never blanks again when the
sample index wraps. An overflow from a
missing context is also counted, reported and blanked at the bind. Each
overflow increments ``OVERFLOW_COUNT`` and is reported.

``LANE_MASK`` and ``RECORD_LIMIT`` limit the resources, so overflow can be
reached in test with resolved pulses.

Reports
=======

Every peak produces one report at its bind, in slot order:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Value
   * - time stamp ``p``
     - 16
     - peak sample index
   * - channel
     - 2
     -
   * - label
     - 2
     - pair label
   * - overflow
     - 1
     - 1 if the peak overflowed
   * - record
     - 4
     - bound record, 0 on overflow
   * - frequency
     - 24
     - ``f``, 0 if the peak found no context
   * - amplitude
     - 12
     - ``A``, 0 if the peak found no context

Reports cross to the fabric domain through an asynchronous FIFO of 16
entries with Gray-coded pointers. A report that finds the FIFO full is
dropped and counted in ``LOST_COUNT``.

Configuration
=============

The configuration registers (``CONTROL``, ``THRESHOLD``, ``ALPHA``,
``LANE_MASK``, ``RECORD_LIMIT``) live in the fabric domain. A write to
``UPDATE`` copies all of them into a transfer register, which is held
stable while a four-phase request and acknowledge handshake carries it to
the sample domain. The sample domain loads all fields in one cycle. While
an update is in progress ``STATUS.UPDATE_BUSY`` is 1, and a further write to
``UPDATE`` is held with wait states until the first completes. A new
configuration takes effect from the sample-domain cycle in which it is
loaded. Peaks already queued keep going, and replicas already bound are
not changed.

After a reset of either domain, the fabric domain sends the whole
configuration again as soon as both domains are out of reset. After a
sample reset, the sample domain runs with the reset values, in which
``DETECT`` and ``CANCEL`` are 0, until that update arrives. After a fabric
reset alone, the sample domain keeps its configuration until the update
carrying the fabric's reset values lands.

Clock-domain crossings
======================

.. list-table::
   :header-rows: 1

   * - Crossing
     - Structure
   * - configuration
     - transfer register held stable, four-phase handshake, two-stage
       synchronizers on request and acknowledge
   * - reports
     - asynchronous FIFO, 16 entries, Gray-coded pointers, two-stage
       synchronizers
   * - record read
     - request and acknowledge pair, captured record held stable
   * - event counters
     - Gray-coded counters synchronized into the fabric domain
   * - resets
     - each domain synchronizes the other's reset (two stages)

Each domain sees the other as down while the other's reset, synchronized
into its own clock, is asserted, and also while its own reset is asserted.
While the other domain is down, a domain clears its end of every crossing
synchronously and keeps it idle. So both ends of each crossing are cleared
by a reset of either domain, but each domain's registers are cleared
asynchronously only by its own reset.

A sample reset alone therefore flushes the report FIFO, drops ``ahb_irq``,
and clears the counters as seen from the fabric side. For up to three
``fabric_clk`` cycles after ``sample_rst_n`` falls the fabric side may not
yet know. In that time the FIFO's fill level can read above 16, which the
fabric side treats as empty, or 1 to 16, in which case the reports read as
0 because the sample reset has cleared them. ``sample_rst_n`` must be held
low for at least four ``fabric_clk`` cycles (67 ns) so that the flush is
complete. Reports dropped while the fabric domain is down are not counted
in ``LOST_COUNT``. While ``STATUS.SAMPLE_DOWN`` is 1, AHB accesses
to sample-domain resources (``UPDATE``, ``REPORT0`` to ``REPORT2``,
``RECORD_SELECT``, ``RECORD0`` to ``RECORD2``) end in an ERROR response.

A record read that a sample reset interrupts ends with ``RECORD_READY`` 1.
``RECORD0`` to ``RECORD2`` then hold the previous capture if the reset came
before the capture, the new capture if the fabric side copied it first, and
an undefined value otherwise.

A fabric reset alone also flushes the report FIFO, returns the
configuration registers to their reset values, and sends them again to the
sample domain. A configuration update that a fabric reset interrupts may
leave the sample domain with a mixed capture, which the automatic update
after the reset replaces. Replicas already bound are not affected.

First access after reset
------------------------

``ahb_hreadyout`` is high while ``fabric_rst_n`` is low. Because the
address-phase registers are reset directly from ``fabric_rst_n``, which
rises synchronously, a transfer whose address phase is in the first cycle
after ``fabric_rst_n`` rises is captured. Its data phase is extended with
wait states until the rest of the slave leaves reset and the synchronized
state of the sample domain is known, and then completes normally. A
transfer whose address phase is in the first cycle after the release gets
four wait states. One in the second, third or fourth cycle completes in the
same cycle as that one. Every other read takes one wait state.

After a sample reset, samples are accepted from the third rising edge of
``sample_clk`` after ``sample_rst_n`` rises (see `Slots and channels`_). The
channel-order check takes its phase from the first accepted tag.

SRAM BIST
=========

The BIST port reaches all nine SRAMs through boundary registers at the west
edge. ``bist_enable`` is a synchronous input on ``sample_clk``.

Entry: when ``bist_enable`` is sampled high, the sample path stops. The
sequencer holds ``A_MEN`` and ``A_BIST_MEN`` low on all nine SRAMs for one
cycle, raises ``A_BIST_EN`` on all of them, holds both enables low for one
more cycle, and then raises ``bist_ready``. The SRAM datasheet forbids any
access from one cycle before to one cycle after a change of ``A_BIST_EN``.
An assertion in the SRAM wrapper checks this.

Test: while ``bist_ready`` is high, a command on ``bist_select``,
``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_din`` and
``bist_mask`` is captured by the boundary registers at rising edge ``E``,
reaches the selected SRAM's BIST pins (``A_BIST_*``) for edge ``E + 1``.
The read data of every SRAM is captured beside the macro at edge ``E + 2``
and the selected one is driven on ``bist_dout`` by edge ``E + 3``. The
SRAM's clock-to-output of 5.33 ns at the slow corner leaves no room for the
nine-way selection in the cycle of the read. ``bist_select`` values 0 to 7 are the delay-line SRAMs
``u_delay_line.u_bank_K`` and 8 is the history SRAM. Other values select
none, and ``bist_dout`` keeps its value. The 48-bit SRAMs use the low 48
bits of data and mask, and their read data is zero-extended. ``A_BIST_CLK`` is ``sample_clk``.

Exit: when ``bist_enable`` is sampled low, ``bist_ready`` falls, the
sequencer holds both enables low for one cycle, drops ``A_BIST_EN``, holds
them low for one more cycle, and the sample path restarts as after a sample
reset. The delay-line and history contents are invalid after BIST, so the
channel phase is acquired again from the next valid sample, the time-stamp
queues, contexts, records, blanking windows and lane slots are cleared, and
the output is invalid until ``L`` cycles after the first accepted sample.
The counters, the report FIFO and the configuration are kept. Samples are
accepted from the fourth rising edge after the one that samples
``bist_enable`` low.

While BIST is active, ``sample_in`` is ignored, ``sample_out_valid`` is low
and the other sample outputs are zero. ``bist_enable`` is sampled only in
functional mode, in the last cycle of entry and in test, so an entry or exit
in progress completes. A fall during entry leads to the exit without raising
``bist_ready``, and a rise during exit starts a new entry after it. A sample
reset during BIST drops ``A_BIST_EN`` at once, which may fall within a cycle
of an SRAM access, against the datasheet's guard. The SRAM contents are then
undefined, as after any BIST session.

Scan and clock gating
=====================

Every register is a scan flip-flop. There are 16 scan chains:
``scan_in[13:0]`` and ``scan_out[13:0]`` carry the ``sample_clk`` chains
and ``scan_in[15:14]`` and ``scan_out[15:14]`` the ``fabric_clk`` chains.
Chains do not cross clock domains and do not end on a synchronizer's first
stage. ``scan_enable`` selects shift. ``test_mode`` bypasses the reset
synchronizers, so that both resets are controlled from their pins during
test. The chains are stitched after placement, and ``scan_out`` is low in
the RTL.

Clock gates (``sg13g2_slgcp_1`` behind the wrapper ``pcu_clock_gate``, test
enable on ``scan_enable``) gate the lanes, the estimator contexts, the
record entries and the AHB registers.

Outline
=======

The outline is fixed for die cost at 62% utilization of the placed area of
the first full pass (run 009), which placed 1.922 mm2 of standard cells,
with scan flip-flops, clock trees, repair and hold cells, beside 0.660 mm2
of SRAMs. That asks for a core of 2.582 / 0.62 = 4.165 mm2. The die is a
2:1 rectangle with its long edge south and a 70 um margin round the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Width x height (um)
     - Area (mm2)
   * - Die
     - 3,100 x 1,550
     - 4.805
   * - Core
     - 2,959.68 x 1,406.16
     - 4.162

The core edges lie on the site and row grid (0.48 um and 3.78 um), which
takes the core 0.1% below the area asked for.

ECO 1
=====

ECO 1 is a functional change to the block of release 1.2, in the RTL and,
from release 1.8, laid out with the rest of the block by the flow. It
flags the pulse groups that the canceller cannot resolve, by the
estimator's verdict on each peak, by a check of each correlator run
against its peaks and by a check of each cancelled sample's residual,
keeps the SRAM BIST guard through a sample reset, and makes the pair test
use the configuration with which its peak was found (`Pair test`_), which
release 1.2 took one cycle later. The ports, the pin order, the outline
and the latency are those of release 1.2. The sections below describe the
block with ECO 1; everything not named here is unchanged.

Unresolved pulse groups
-----------------------

When the pulses of one channel lie closer together than the detector's
resolution, the detector finds fewer peaks than pulses. The window of such a
peak holds several pulses on different carriers, so pass 1 returns a
frequency that belongs to none of them, and the template in pass 2 finds
almost nothing at that frequency. Release 1.2 gives such a peak a replica
of nearly zero amplitude and no flag. ECO 1 compares the magnitude of the
lagged autocorrelation of pass 1 with the square of the amplitude of
pass 2, and handles a peak whose window holds much more than its fitted
pulse as an overflow, so that its channel is zeroed and flagged.

Criterion
~~~~~~~~~

The CORDIC of pass 1 ends with the magnitude of ``R`` in ``x`` (see
`Pass 1, frequency`_ and `CORDIC`_). Call this final ``x`` of pass 1
``XR``. It includes the CORDIC gain ``K``. When pass 2 ends, the peak is
unresolved if::

  (XR >> 9) > A * A

where ``A`` is the 12-bit amplitude of pass 2 after its saturation. Both
sides are unsigned and the comparison is strict. A peak that found no
context has no estimate and is never unresolved.

``|R|`` never exceeds the energy of the window, which is at most
``256 * 2 * 2047^2 < 2^31``. ``XR`` is therefore below ``K * 2^31 < 2^32``,
so bits 35 to 32 of ``XR`` are zero and only ``XR[31:9]`` (23 bits) is
kept.
``A * A`` is at most 16,769,025 and needs 24 bits.

For a clean Gaussian pulse of amplitude ``A``, ``|R|`` is the energy of the
pulse in the window, ``sqrt(pi) * sigma * A^2 = 107.8 A^2``, so
``XR = 177.5 A^2``. A pulse alone gives the ratio
``rho = (XR >> 9) / A^2`` of about 0.347, and the peak is unresolved when
``rho`` is above 1, that is, when the window holds about 2.9 times the
energy of its fitted pulse. The ratio does not depend on the carrier, or
on the amplitude of a pulse that stands well above the noise and below
the input's full scale (see `Limits of the criterion`_).

Threshold and margin
~~~~~~~~~~~~~~~~~~~~

The shift of 9 was set from the reference model with the noise of the
committed cases (2 LSB rms in I and Q). The margin is ``-10 log10 rho`` of
the extreme peak of each population, so a positive margin keeps the
replica and a negative one flags the peak.

.. list-table::
   :header-rows: 1

   * - Population
     - Peaks
     - Extreme ``rho``
     - Margin (dB)
   * - single pulses, offsets from -20 to 20 MHz in steps of 0.5 MHz and
       plus or minus 0.45 MHz, amplitudes 80 to 2,000 LSB
     - 664
     - 0.363 (highest)
     - +4.4
   * - ``workload``, ``offsets``, ``rate``, ``overflow``, ``pairs``,
       ``gaps``, ``quiet`` and ``restart``
     - 118
     - 0.477 (highest, ``rate``)
     - +3.2
   * - ``resolution``
     - 4
     - 0.470 (highest)
     - +3.3
   * - pulse pairs 248 to 624 samples apart
     - 3,600
     - 0.507 (highest)
     - +2.9
   * - ``eight_pulses`` and ``nine_pulses``
     - 4
     - 2,780 (lowest)
     - -34.4
   * - unresolved pairs 40 to 140 samples apart
     - 56
     - 3,426 (lowest)
     - -35.3

The pairs have carriers on the 1 MHz grid with differences of 0 to 38 MHz
in steps of 2 MHz, a first amplitude of 500 to 1,000 LSB and amplitude
ratios of 1, 1.5 and 2 in either order. Below 248 samples the detector
often finds one peak for both pulses, and the estimate of the weaker pulse
of a resolved pair can fail. Of the 3,926 peaks of the pairs 168 to 624
samples apart that release 1.2 cancels, 7 are unresolved. All of them are
the weaker pulse, 216 to 240 samples after one twice as strong, with an
amplitude estimate of 1 to 178 LSB, and release 1.2 leaves 202 to 251 LSB
there, inside the 256 LSB limit of the verification plan only because the
pulse itself is weak. The highest ``rho`` of the other peaks is 0.979.

Groups of 3 to 9 pulses 40 to 140 samples apart, on distinct carriers of
the 1 MHz grid and with amplitudes of 500 to 1,000 LSB, give 645 peaks, of
which 631 are unresolved. 95% of them have ``rho`` above 3.3. The 14 peaks
that are kept have ``rho`` from 0.26 to 0.99 (see `Limits of the criterion`_).

Handling of an unresolved peak
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The verdict of the criterion is known when pass 2 ends, by input sample
``p + 554``. An unresolved peak sets its channel's blanking window in the
slot of input sample ``p + 561``, ahead of that slot's bind, with the span
``p - 463`` to ``p + 639``. Its start is the first output sample judged
after that slot's update. The peak is then bound at ``p + 700`` like any
other peak and overflows there:

.. list-table::
   :header-rows: 1

   * - Resource or output
     - Unresolved peak
   * - record and lane slot
     - none taken, so the peak's replica is never synthesized
   * - blanking window
     - set at ``p + 561`` with the span ``p - 463`` to ``p + 639``, and not
       changed at the bind
   * - ``OVERFLOW_COUNT`` and the ``OVERFLOW`` interrupt status
     - incremented and set at the bind, as for an overflow
   * - report
     - overflow 1, record 0, the estimated frequency and amplitude, and
       ``UNRESOLVED`` = 1
   * - report FIFO
     - one entry, written and dropped when full exactly as any report

The merge rule of `Overflow`_ applies to both kinds of span, with one
change. When the window's end is at least ``s - 16``, where ``s`` is the new
span's start, the end moves to the later of its own and the new span's end.
Otherwise the window becomes the new span. An unresolved peak's window can
come before the bind of an earlier peak of the channel, whose span ends
earlier. Every other report has ``UNRESOLVED`` = 0, including an overflow
for a missing record, lane or context, and only those overflows change the
window at the bind.

The span reaches 143 samples further back and 256 further on than the
replica span. Its start cannot move earlier, because at ``p + 561`` the
output stream is at sample ``p - 463``. A crowd's peaks lie inside the
group, and the group can reach further back, keep a peak that passes the
criterion, or have no unresolved peak at all. The crowd check below flags
such groups from the correlator.

Crowd check
~~~~~~~~~~~

A run is a stretch of a channel's decimated samples ``k`` with ``DETECT``
= 1 and ``y[k] >= THRESHOLD``. A peak ``q`` of a run explains it from
``q - W`` to ``q + W``, where ``W`` is the half-width of a lone pulse's run
at the peak's height. With ``j`` the largest value from 0 to 15 for which
``y[q] >= THRESHOLD * 2^j`` (15 when ``THRESHOLD`` is 0)::

  W = ceil(sigma / 8 * sqrt(2) * sqrt(2 * ln 2^(j + 1)))

  j  0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
  W  13  18  22  26  29  32  34  36  38  41  42  44  46  48  50  51

Each channel keeps its run's anchor ``A``, the run's start and then its
latest peak, and ``E``, the end that the run's peaks explain, ``k0 - 1``
at the run's start ``k0``. When ``y[k]`` is known, in this order:

- a peak ``q = k - 1`` of a live run sends the stretch ``A`` to ``q`` when
  ``q - W - E > 3`` or the stretch is open. Then ``A = q``,
  ``E = max(E, q + W)`` and the stretch is closed;
- when ``y[k]`` is below ``THRESHOLD``, the run ends and sends ``A`` to
  ``k - 1`` when ``k - 1 - E > 3`` or the stretch is open;
- otherwise, once ``k - E > 56`` the stretch is open, since no later peak
  can explain ``E + 4``, and each ``k`` sends ``A`` to ``k`` until the
  next peak or the run's end.

What one ``k`` sends is one stretch, from its earliest to its latest
decimated sample, and its start is at most 127 decimated samples before
``k``. A stretch from ``a`` to ``b`` spans output samples ``8a - 120`` to
``8b - 120`` of its channel. It reaches the channel's crowd window in the
slot of input sample ``8k + 18``, ahead of that slot's bind. When the
window's end is at least ``8b - 120 - 896`` the window spans both,
otherwise it becomes the stretch. The crowd window blanks beside the
window of `Overflow`_, counts no overflow, writes no report and is dropped
1,024 samples after its end. An output sample in either window is zeroed
and flagged.

The half-widths hold for a lone pulse at any carrier, so a lone pulse or a
resolved pair sends nothing. model/crowd_check.py draws 400 lone pulses of
80 to 2,000 LSB and 400 pairs 248 to 624 samples apart (the pair
population of `Threshold and margin`_), at ``THRESHOLD`` 100, 400, 500 and
1,000, on 2 LSB rms noise. No draw sends a stretch, and the largest excess
``q - W - E`` or ``k - 1 - E`` is 1, against 3. A run that a peak starts
more than 3 decimated samples after its explained start, or that ends as
much after its explained end, is sent.

Residual check
~~~~~~~~~~~~~~

Pulses that share one carrier, as those of one transponder, add in phase
in ``R`` and keep the template's fit, so the peaks of a crowd of them pass
the criterion. Their merged humps are tall, so the half-widths of two or
three peaks explain the whole run, and the crowd check sends nothing. Each
peak then binds a replica fitted to the sum of several pulses, which leaves
the pulses between the peaks in the output. ECO 1 therefore judges every
sample that it cancels by what the replicas leave. When ``CANCEL`` is 1, an
output sample ``m`` outside both windows, which a bound replica covers (a
lane's record of its channel is within its 640 positions), is a candidate
when::

  |I_m| > 240  or  |Q_m| > 240

where ``I_m = sat12(((I << 3) - S_I + 4) >> 3)`` and ``Q_m`` likewise are
the cancelled sample. A candidate is zeroed and flagged when any of these
holds:

- its own I or Q is beyond 256 LSB: ``|I_m| > 256`` or ``|Q_m| > 256``;
- the cancelled power of its channel around it averages beyond 252 LSB::

    P_m-1 + P_m + P_m+1 > 63,504 * k,    P_j = I_j^2 + Q_j^2

- its channel is marked.

The sum takes the channel's samples ``m - 1``, ``m`` and ``m + 1`` that
count, and ``k`` (1 to 3) is their number. A sample counts when its slot
carries a sample and it lies outside both windows; its cancelled value is
taken before the check zeroes anything, so a neighbour that the check
zeroes still counts with its cancelled value. The slot after the stream's
last sample carries none.

Each channel has one mark. A zeroed candidate marks its channel, and the
channel's next sample that counts and that no bound replica covers clears
the mark; other samples that count leave it as it is, and so do samples in
a window and slots without a sample. Once the replicas of a group have
left a sample that the check zeroes, every later candidate of the group is
zeroed too. ``CONTROL.CANCEL`` at 0 leaves the marks as they are, and a
sample reset or a BIST session, after which the sample path restarts,
clears them.

The check counts no overflow and writes no report. Each lane gives the
valid bit of its replica with the replica, and the sum tree takes the OR of
the lanes beside their sum. The output stage holds the cancelled sample in
its first result register, and every cycle is a slot, so a channel's next
sample is four result registers behind a sample and its previous sample
four ahead. The stage decides a sample in its sixth result register, with
the powers of the second, sixth and tenth and the mark of the sample's
channel, and zeroes it in the seventh, so the latency is unchanged. Each
power is kept at 2^18 - 1 at most, which exceeds 3 * 63,504 and leaves
every comparison as above.

Every output sample carries the input's noise, and a crowd's residual can
sit a few LSB above 256 where resolved pulses leave a few LSB below it, so
no limit on the output's size alone tells them apart on noise. The three
limits and the mark trade as follows, over model/residual_crowds.py:

- the limit of 256 on the sample's own I or Q catches a crowd's single
  sample beyond 256 LSB between small neighbours, which the mean alone
  lets through (``eco1/residual_crowd``: sample 1,218 of channel 1 at
  (-56, 273), whose three samples average 245.4 LSB);
- a crowd's residual swings from sample to sample around the limit, most
  of all where the carriers differ or the input clips, and the mark zeroes
  what follows a sample that the check zeroes;
- the mean's limit of 252 LSB keeps four resolved pulses 208 samples apart
  on one carrier without noise, whose three-sample means reach 250.3 LSB
  (``eco1/residual_spaced``), and stays 2 LSB below the lowest limit at
  which a random crowd below left a sample unflagged: at 254 LSB 1 of the
  2,600 crowds of the second set leaves a sample at 257 LSB, while the
  noisy copies of those pulses keep every sample in 50 of 50 and 199 of 200
  draws; at 253 LSB no crowd of either set leaves one and the noisy copies
  keep every sample in 49 of 50 and 189 of 200 draws
  (``model/residual_crowds.py --mean-limit 254`` and ``253``). The limit
  keeps that margin for crowds at the cost of resolved samples;
- the limit of 240 on I or Q keeps 16 LSB, eight times the noise of the
  committed cases (2 LSB rms in I and Q), between a candidate and the
  256 LSB of the verification plan. The cancelled pulses of the committed
  cases leave at most 211 LSB (``workload``, ``resolution``), so their
  output is unchanged.

model/residual_crowds.py draws crowds in one channel of 5 to 10 pulses 60
to 109 samples apart on one to three carriers of the 1 MHz grid, with
independent phases, ``THRESHOLD`` 200 to 1,500 and 1 to 4 LSB rms noise,
with amplitudes of 300 to 2,000 LSB scaled down so that their sum stays
inside full scale, or as drawn, so that it may clip. Its first set of
seeds chose the limits and its second was drawn after them:

.. list-table::
   :header-rows: 1

   * - Population
     - Set 1: with the check / without it
     - Set 2: with the check / without it
   * - crowds inside full scale: leave samples neither cancelled nor
       flagged
     - 0 / 277 of 1,000
     - 0 / 578 of 2,000
   * - crowds that may clip: the same
     - 0 / 89 of 300
     - 0 / 153 of 600
   * - four resolved pulses of ``eco1/residual_spaced`` on 2 LSB rms noise:
       keep every sample
     - 42 / 50 of 50
     - 148 / 200 of 200
   * - four pulses a channel 208 samples apart, 800 to 900 LSB, one carrier
       a channel, independent phases, 2 LSB rms noise, ``THRESHOLD`` 500:
       keep every pulse
     - 188 / 188 of 200
     - 189 / 189 of 200

The four resolved pulses of ``eco1/residual_spaced`` therefore lose samples
to the check in about a quarter of the draws of 2 LSB rms noise (8 of 50
and 52 of 200), where the mean of their residual and the noise goes beyond
252 LSB: the check keeps every crowd flagged before it keeps every resolved
sample. The committed noisy copy, ``eco1/residual_spaced_noise``, is one
draw that keeps them.

model/carrier_crowds.py draws 1,000 crowds of eight pulses 82 samples or
nine pulses 78 samples apart on one carrier a crowd, of the 1 MHz grid from
-19 to +19 MHz, with amplitudes of 850 to 1,000 LSB and independent phases,
at ``THRESHOLD`` 500 on 2 LSB rms noise. Without the residual check 665 of
them leave samples neither cancelled nor flagged (172,196 samples, up to
1,550 LSB from the clean stream); with it none, at ``LANES`` 4, 7 and 10
with identical outputs. Of 300 crowds of 8 to 10 pulses 60 to 109 samples
apart on one carrier, 203 leave such samples without the check and none
with it. The 800 lone pulses and resolved pairs of model/crowd_check.py
have no sample zeroed by it. The four resolved pulses of
model/residual_resolved.py keep every sample, without noise and on ten
draws of 2 LSB rms noise, at ``LANES`` 4, 7 and 10 (``eco1/residual_resolved``
and ``eco1/residual_noise``).

The change to the register map is one field:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - ``REPORT0``
     - 25
     - ``UNRESOLVED``, 1 when the peak was found unresolved

Results
~~~~~~~

A sample counts against a case when it lies in the pulse spans of its
channel and is neither zeroed and flagged nor within 256 LSB of the clean
stream, as in the verification plan (Overlapping pulses in one channel).

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.2
     - ECO 1
   * - ``eight_pulses``
     - 732 samples, none flagged
     - 0 samples, 1,214 flagged, 2 overflows
   * - ``nine_pulses``
     - 772 samples, none flagged
     - 0 samples, 1,264 flagged, 2 overflows
   * - ``eco1/leading_edge`` (eight pulses 82 samples apart)
     - all 8 pulses neither cancelled nor flagged
     - 0 samples, 1,117 flagged, 2 overflows
   * - ``eco1/trailing_edge`` (nine pulses 78 samples apart)
     - all 9 pulses neither cancelled nor flagged
     - 0 samples, 1,264 flagged, 2 overflows
   * - ``eco1/crowd_start`` (nine pulses 78 samples apart, one unresolved
       peak 384 samples after the first pulse)
     - all 9 pulses neither cancelled nor flagged
     - 0 samples, 1,144 flagged, 1 overflow (15 samples without the crowd
       window)
   * - ``eco1/crowd_kept`` (nine pulses, the first peak kept)
     - all 9 pulses neither cancelled nor flagged
     - 0 samples, 1,152 flagged, 1 overflow (154 samples without the crowd
       window)
   * - ``eco1/crowd_lone`` (nine pulses, one peak, kept)
     - all 9 pulses neither cancelled nor flagged
     - 0 samples, 1,041 flagged, no overflow (770 samples without the crowd
       window)
   * - ``eco1/carrier_kept`` (eight pulses 82 samples apart on +9 MHz,
       three peaks, all kept)
     - all 8 pulses neither cancelled nor flagged
     - 0 samples, 329 flagged, no overflow (327 samples without the
       residual check)
   * - ``eco1/carrier_start`` (nine pulses 78 samples apart on +1 MHz,
       three peaks, all kept)
     - all 9 pulses neither cancelled nor flagged
     - 0 samples, 742 flagged, no overflow (421 samples without the
       residual check)
   * - ``eco1/rate`` (16 pulses 180 samples apart in each channel)
     - the last pulses of channels 0 and 3, missed by the detector, not
       flagged, and the merged pulses beside other missed peaks
     - 0 samples: channels 0 and 3 zeroed and flagged over output samples
       2,920 to 3,280 and 2,952 to 3,312 by the crowd check, and 1,635
       samples in all with the residual check (622 samples without it);
       reports identical
   * - ``eco1/gaps`` (``gaps`` with ECO 1)
     - 0 samples, none flagged
     - the 8 most negative I codes that fall in a replica zeroed and
       flagged by the residual check; reports identical
   * - ``eco1/residual_resolved`` and ``eco1/residual_noise`` (4 pulses
       208 samples apart on +14 MHz, without noise and on 2 LSB rms noise)
     - 0 samples, none flagged
     - 0 samples, none flagged, 4 peaks bound, largest residual 244 LSB
   * - ``eco1/residual_crowd`` (five pulses 65 samples apart on -19, -2
       and -16 MHz in channel 1, one peak at 1,208, bound)
     - 398 samples up to 1,472 LSB, none flagged
     - 0 samples, 534 flagged, no overflow (108 samples up to 515 LSB
       without the residual check)
   * - ``eco1/residual_clipped`` (seven pulses 88 samples apart on +17 MHz,
       whose sum clips the input; three peaks, all bound)
     - 216 samples up to 678 LSB, none flagged
     - 0 samples, 231 flagged, no overflow (216 samples up to 678 LSB
       without the residual check)
   * - ``eco1/residual_spaced`` and ``eco1/residual_spaced_noise`` (4 pulses
       208 samples apart on +3 MHz, without noise and on 2 LSB rms noise)
     - 0 samples, none flagged
     - 0 samples, none flagged, 4 peaks bound, largest residual 249 LSB
   * - ``resolution`` (4 pulses 168 samples apart with one phase at every
       centre, all cancelled, largest residual 211 LSB)
     - 0 samples, none flagged
     - identical to release 1.2
   * - every other committed case
     - as in the verification plan
     - output and reports identical to release 1.2

The peaks of ``eight_pulses`` have amplitudes of 2 LSB and ``rho`` of 99,381
and 112,054. Those of ``nine_pulses`` have amplitudes of 17 and 0 LSB and
``rho`` of 2,780 and 321,890.

The pulses of ``resolution`` share one phase at every centre, and its
carrier of -5.50 MHz leaves neighbouring pulses 0.07 turn from opposite
phase halfway between them, so the dip between them is deep enough for the
detector. model/phase_draws.py draws 100 trains of four equal pulses of 700
LSB, 168 samples apart on one random carrier in one channel, and runs them
with ECO 1. With one phase at every centre, 26 trains give four peaks and
are cancelled, exactly those in which every neighbour is within 0.09 turn of
opposite phase halfway between them. With independent phases no train is
resolved. They give two peaks in 70 draws, three in 29 and one in 1, and
no peak is unresolved. No train of either kind leaves a sample neither
cancelled nor flagged: the residual check and the crowd check zero and
flag what the replicas of the merged pulses leave, and the largest
residual of a sample that leaves unflagged is 252 LSB from the clean
stream.

Limits of the criterion
~~~~~~~~~~~~~~~~~~~~~~~

- ``|R|`` adds the pulses of a window as vectors, each turned by its own
  carrier's phase step. Pulses whose carriers differ by about half the
  sample rate (20.46 MHz) cancel in ``R``, so ``XR`` can fall to the level
  of the fitted pulse. Of the 645 peaks of the groups above, 14 are kept
  for this reason or because the group was resolved.
  Of the 447 pairs 168 to 216 samples apart that the detector merges into
  one peak, 249 are flagged. Most of the others have an amplitude ratio
  of 2, and their carriers are either the same or about 20 MHz apart.
- Pulses from one transponder share a carrier. When the detector merges
  them, ``R`` adds in phase and the template still fits, so the peak keeps
  its replica without a flag (``rho`` of 0.44 for four pulses 100 or 140
  samples apart), and the half-widths of the tall merged peaks can explain
  the whole run. Such pulses are zeroed and flagged only where the replicas
  leave more than 240 LSB in I or Q and, besides, more than 256 LSB in I
  or Q, more than 252 LSB over the three samples around, or a zeroed
  sample earlier in the group (`Residual check`_). In ``eco1/rate`` the crowd
  check flags the last pulses of channels 0 and 3, which the detector
  misses, and the residual check the pulses next to the other missed
  peaks, which leave up to 858 LSB without it.
- The unresolved span starts at ``p - 463``, and a crowd that reaches
  further back, keeps a peak that passes the criterion, or has no
  unresolved peak is flagged by the crowd check alone. model/crowd_check.py
  draws 1,000 crowds of eight pulses 82 samples or nine pulses 78 samples
  apart, on distinct carriers of the 1 MHz grid, with amplitudes of 850 to
  1,000 LSB and ``THRESHOLD`` at 500. Without the crowd windows, 17 of them
  leave samples neither cancelled nor flagged (1,298 in all, up to 1,679 LSB
  from the clean stream); with them, none. Release 1.2 leaves such samples
  in all 1,000. The check needs the crowd's run to reach at least 4
  decimated samples past what its peaks explain, and each of the 1,000
  reaches at least 4. model/crowd_edges.py runs 300 such crowds at
  ``LANES`` 4, 7 and 10 with identical outputs, and none leaves such a
  sample.
- The crowd check judges the run's shape, not the pulses' carriers. Pulses
  that the detector merges into one peak whose half-width covers the run
  are not flagged by it, only by the residual check, which sees what the
  replicas leave.
- The residual check judges only samples that a bound replica covers, and
  it cannot tell a pulse's residual from the stream without pulses. A
  sample of that stream beyond 240 LSB inside a replica, beyond 256 LSB
  or with a three-sample mean power beyond 63,504, is zeroed: in
  ``eco1/gaps`` the 8 most negative I codes that fall in a replica. Where that stream exceeds
  16 LSB, an unflagged sample can lie more than 256 LSB from it.
- A pulse whose replica leaves 241 to 256 LSB in I or Q, which the
  verification plan counts as cancelled, is zeroed there when the three
  samples around it average beyond 252 LSB or when an earlier sample of
  its group was zeroed. On noise the mean goes beyond 252 LSB where the
  residual alone stays below it: the four pulses of
  ``eco1/residual_spaced`` lose samples in 8 of 50 and 52 of 200 draws of
  2 LSB rms noise (model/residual_crowds.py). Of 200 draws of four pulses a
  channel 208 samples apart, 800 to 900 LSB, one carrier a channel with
  independent phases, on 2 LSB rms noise, 189 cancel all their pulses with
  the check and without it at ``THRESHOLD`` 500 (model/residual_crowds.py),
  and 184 with it against 187 without it at ``THRESHOLD`` 1,000
  (model/residual_limits.py). With independent phases, 11 of 200 draws of
  the workload cancel all 16 pulses with ECO 1, as without its checks
  (model/phase_draws.py).
- A crowd's sample beyond 256 LSB from the clean stream leaves unflagged
  when it stays within 256 LSB in I and Q on the output, the three samples
  around it average 252 LSB or less, and no earlier sample of its group
  was zeroed. None of the 1,300 one-carrier crowds of
  model/carrier_crowds.py or the 3,900 crowds of model/residual_crowds.py
  has such a sample.
- A burst of gaps in a window removes lag products as well as template
  energy. The bursts of up to 48 samples in ``gaps`` leave ``rho`` at 0.38
  or less, and 48 and 72 gaps centred on a pulse give 0.60 and 0.85, so a
  gap burst alone does not flag a pulse.
- The ratio depends on the pulse's level against the noise. With the
  committed cases' noise of 2 LSB rms, a peak on noise alone has
  ``XR >> 9`` and ``A`` of 0 and keeps a replica of zero amplitude.
  ``eco1/noise_8`` and ``eco1/noise_32`` each hold 40 draws of noise alone,
  ten in each channel, as bursts of 8 or 32 LSB rms noise 320 samples long
  and 384 samples apart on the 2 LSB floor. ``THRESHOLD`` is 160 and 640,
  about 0.8 of the correlator's mean on that noise, so every burst gives
  one peak, and no estimate window holds samples of two bursts. Of the 40
  peaks, 38 and 39 are unresolved (median ``rho`` 4.0 and 7.9).
  ``eco1/weak_pulses_80`` and ``eco1/weak_pulses_128`` each hold 40 pulses
  of 80 or 128 LSB, ten in each channel and 384 samples apart, on 32 LSB
  rms of noise, with ``THRESHOLD`` at 1,000, which the noise alone does
  not reach. Of the 40 pulses, 20 of 80 LSB and 2 of 128 LSB are
  unresolved. In ``eco1/weak_pulses_128`` the noise also leaves runs that
  the peaks do not explain, and the crowd check zeroes and flags them: the
  case blanks 8,623 samples against 2,206 without the crowd windows. Each
  unresolved peak zeroes and flags 1,103 samples of its channel and counts
  an overflow, so ``THRESHOLD`` must keep detections on
  noise rare, as it must in release 1.2.
- A pulse that clips the input is no longer Gaussian. ``rho`` reaches 0.37
  at 2,895 LSB and 0.61 at 3,500 LSB, and at 5,000 LSB 16 of 30 pulses are
  unresolved. A clipped pulse cannot be cancelled by a linear replica in
  any case.
- A crowd that begins within the estimate window of a pulse already bound
  can spoil that pulse's estimate while only the crowd is flagged. The
  crowd's span covers the spoiled replica only from its own start on. In
  ``eco1/bound_crowd``, a pulse of 993 LSB at sample 800 of channel 0
  followed by five pulses 70 samples apart from sample 1,000, the first
  pulse keeps a replica of amplitude 699 and the crowd's two peaks are
  flagged from sample 609 on. That covers the 61 samples from 686 to 751
  that the replica leaves up to 599 LSB from the clean stream, so no
  sample of the case's spans is neither cancelled nor flagged. Release 1.2
  gives the first pulse the same replica, and since it does not flag the
  crowd it leaves 621 such samples.
- ``UNRESOLVED`` says nothing about resources. An unresolved peak that
  would also have found no lane or record reports exactly as one that
  would have found them.

BIST through a sample reset
---------------------------

In release 1.2 a sample reset asserted just after a BIST access clears
``A_BIST_EN`` at once, within the cycle that the SRAM datasheet forbids
(`SRAM BIST`_). With ECO 1 the sequencer takes the reset two edges late.

A sample reset keeps the SRAMs idle around every change of ``A_BIST_EN``.
Its assertion clears ``bist_ready``, the boundary registers, the read
capture registers and ``bist_dout`` at once, so ``A_MEN`` and
``A_BIST_MEN`` fall on all nine SRAMs in the cycle in which
``sample_rst_n`` falls. The sequencer, which holds the BIST state,
``A_BIST_EN`` and the hold of the sample path, takes its reset through a
two-stage synchronizer of its own. It runs on for the first edge after
``sample_rst_n`` falls and is cleared just after the second (the third if
the synchronizer's first stage resolves late). An entry or exit already in
progress therefore continues with its own idle cycles until then.
``A_BIST_EN`` changes only just after a rising edge of ``sample_clk``, at
least one idle cycle after the last access that can precede the reset.
While the clock runs, the reset holds both enables low for the cycles after
the change. If the clock stops for the whole reset, ``A_BIST_EN`` changes
just after the second edge after the release, and the cycles after it are
idle because ``bist_ready`` is low and the stream's first delay-line access
comes at the ninth edge after the release.

.. list-table::
   :header-rows: 1

   * - Item
     - After ``sample_rst_n`` falls
   * - ``bist_ready``, ``A_MEN``, ``A_BIST_MEN``
     - low at once
   * - ``bist_dout``
     - 0 at once
   * - ``A_BIST_EN``
     - low after the second or third rising edge of ``sample_clk``, and
       low by the second rising edge after ``sample_rst_n`` rises if the
       clock does not run during the reset
   * - BIST command or read in progress
     - lost
   * - SRAM contents
     - undefined, as after any BIST session

A BIST session that a sample reset interrupts must be started again from
entry. The sample path restarts as after any sample reset.

The sequencer leaves reset two edges after the rest of the sample domain,
so ``bist_enable`` is sampled from the fifth rising edge of ``sample_clk``
after ``sample_rst_n`` rises. If ``bist_enable`` is high at that edge,
entry starts there and ``bist_ready`` rises after the eighth edge. The
reset needs no clock edge while ``sample_rst_n`` is low to keep the guard,
because ``A_BIST_EN`` falls before any SRAM access that can follow the
release.

In scan test, with ``test_mode`` high, the sequencer is reset from
``sample_rst_n`` directly, like every other sample-domain register.

The sequencer's synchronizer (``u_bist.u_reset_delay``) and the registers
that ECO 1 adds to the estimator, the binder and the report FIFO are on
the scan chains like every other register (`Scan and clock gating`_).

Limits of the design
====================

- The detector resolves pulses about 4.2 us apart only when their
  amplitudes are close. Eight overlapping pulses in one channel, which
  would have to lie within 15.6 us of each other, are never resolved, so a
  channel never uses more than four lane slots from resolved pulses. Pulses
  that are not resolved get one replica and are not flagged in release
  1.2. ECO 1 flags most such groups (`Unresolved pulse groups`_, `Crowd
  check`_).
- Requirement 4's eight overlapping pulses in one channel are therefore not
  met. Three ways of telling such pulses apart by carrier were modelled
  (runs 013 to 015). Only resolution on demand, which correlates windows of
  the delay line with the template at 128 carriers, cancelled eight pulses
  82 samples apart and flagged a ninth. It needs about 65,000 cells
  (1.4 mm2) beyond the 0.3 to 0.4 mm2 that the fixed core has free, and
  3.3 to 4.1 delay-line reads a cycle a channel against 3.5 spare, so
  ``LANES`` stays at 7, the value nearest the planned size.
- A sample with I = -2,048 leaves the block with I = -2,047.
- The estimate places the replica's centre on the decimated peak, to
  within 4 samples, which limits the depth of cancellation.
