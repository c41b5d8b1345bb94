=====================================
Run 012: make signoff from a checkout
=====================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
4251851, with build/ linked to an empty folder. It rebuilt the design from
the RTL to GDS, ran the project's own checks on the final views, and then
the whole sign-off command in every mode and at every corner. It took 59
minutes.

The layout is run 010's, bit for bit: the same global-route overflow (115
tracks before the route stage's repair, 146 after, none over the record
file), the same ECO (setup -0.225 to +0.004 ns on sign-off's parasitics,
557 cells new or changed, 0 router violations) and the same sign-off
figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Routed check, the flow's extraction
     - 0 router and 0 antenna violations, setup +0.024 ns and hold
       +0.013 ns at slow, setup +1.960 ns and hold +0.017 ns at fast
   * - Scan shift on the final netlist
     - all 16 chains passed, and a copy with chain 0 broken was rejected
   * - Equivalence of the final netlist to the RTL
     - proved, scan held off
   * - Four-state check
     - no control output unknown after reset
   * - Sign-off
     - SIGNOFF OPEN, 27 checks passed, clocks open

::

  OPEN  clocks       21 of 24 items passed, 1333 s
          fail slew/func/typ_1p20V_25C: 225.52 ps (at most 150), u_binder.bound_freq[17]$_DFF_PP0_/CLK
  SIGNOFF OPEN pcu (not signed off): 27 passed; open: clocks; not applicable: lock, frozen, rebuilt, l

The one open item is run 010's clock slew, listed in signoff/pending. The
lock check found no locked folder beside the checkout and counts as not
applicable there. The run wrote its figures to runs/signoff.csv, which the
record check of later runs compares against.
