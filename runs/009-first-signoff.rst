===========================
Run 009: first sign-off run
===========================

The whole sign-off command on the routed layout of run 008: synthesized
netlist, final DEF and GDS, every mode (``func``, ``shift``, ``bist``) at
the slow, typical and fast corners. The verdict was SIGNOFF FAIL with 25
checks passed and five failed.

::

  PASS  gatesim      20 of 20 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    8 of 8 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  FAIL  electrical   19 of 28 items passed
          fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_31_sample_clk/X 9 (at most 8)
  FAIL  slack        61 of 63 items passed
          fail setup/func/slow_1p08V_125C: -0.034233 ns (at least 0),
            u_bist.g_bank_capture[6].word[35]$_DFF_PP0_/Q to u_bist.bist_dout[35]$_DFF_PP0_/D
  FAIL  rtl          4 of 7 items passed
  ERROR ir           0 of 2 items passed
  ERROR record       0 of 1 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner, ``func`` and ``bist``
     - -0.034 ns (one endpoint of 31,379)
   * - Setup WNS, slow corner, ``shift``
     - +1.130 ns
   * - Setup WNS, fast and typical corners
     - +1.892 and +1.337 ns
   * - Hold WNS, fast corner
     - +0.027 ns
   * - Clock latency, skew, slew at typical
     - 2.03 ns, 0.448 ns, 102 ps
   * - Port skew
     - 0.142 ns
   * - Power, workload run at typical
     - 85.1 mW (clock 17.5 mW)
   * - Cell area, utilization
     - 1.922 mm2, 56.4% of a 4.58 mm2 core (die 5.25 mm2)
   * - Wire length
     - 9.40 m on Metal2 to Metal5
   * - Synthesized cells
     - 101,150

Causes:

- slack: one BIST read path, from the capture register beside bank 6 to the
  output register of ``bist_dout``, misses by 34 ps at the slow corner. The
  flow's own extraction had +0.012 ns. It is left for an ECO on the routed
  database that sizes that path.
- electrical: one leaf buffer of the ``sample_clk`` tree drives nine loads
  against the kit's limit of eight. The tree builder left one cluster of
  nine. It is left for the same ECO (a buffer split on that leaf).
- rtl: the design description gave ``fabric_rst_n`` as a synchronous reset,
  where it clears its registers through their asynchronous resets, and
  synthesis joins output-stage pipeline registers that are equal from
  reset on, which the check cannot pair. The equivalence tool proved the
  final netlist equal to the RTL. The description now says asynchronous and
  the output stage is listed as retimed.
- ir: the feed points had been written from a DEF of the old 10 um margin,
  so none lay on a strap of the routed layout. They are now written from
  the routed DEF.
- record: no run with ``--record`` has written runs/signoff.csv yet.

The rtl, power and ir checks were run again after those two fixes::

  PASS  power        4 of 4 items passed
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 822 of 46761 compare points rest on 20000 random cycles
  PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 615 points of power.sources; VSS at the 615 points of power.sources

Fed only at the assumed TopMetal2 crossings, at 85.1 mW, the worst drop
was 1.9 mV (0.16%) on VDD and 2.6 mV (0.22%) on VSS, against the limit of
3%.
