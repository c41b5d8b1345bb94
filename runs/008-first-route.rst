=============================
Run 008: first detailed route
=============================

The placement and clock tree of run 007, routed. Run 007's route stage
stopped on 20 tracks of global-route overflow, each global-route cell over
by one or two tracks, none over the record file. The global router reported
that every one of those cells still had free tracks beyond the capacity
that the layer adjustments reserve, so this run let the detailed router
take them. It ran in a scratch build from the databases of run 007, with
the overflow stop of the route stage turned into a message and nothing else
changed.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Global-route overflow before detailed routing
     - 20 tracks, 0 over the record file
   * - Repair on global routes
     - WNS -1.167 to +0.101 ns, hold +0.031 ns
   * - Antenna repair
     - 19 violations, 18 diodes, then 0 net and 0 pin violations
   * - Detailed routing, 8 threads
     - violations 1,403, 232, 109, 70, 55, 18, 9, 0 over eight iterations
   * - Wire length, Metal2 to Metal5
     - 9.40 m, 1,009,175 vias, nothing on TopMetal1 or TopMetal2
   * - Slow corner, extracted by the flow
     - setup WNS +0.012 ns, TNS 0, hold +0.116 ns
   * - Fast corner, extracted by the flow
     - setup +1.923 ns, hold WNS +0.026 ns
   * - SRAM read slack, slow
     - +0.186 to +0.369 ns
   * - Record-file read into a lane's first register
     - +2.314 ns worst over 503 endpoints, none missing the cycle
   * - Design area, utilization
     - 2.582 mm2 with macros, 56% of the trial core

::

  global route after repair: 42 gcell edges over the adjusted capacity by 42 tracks, all with free tracks
  detailed route: 0 violations
  router violations: 0
  antenna check: 0 net violations

The route stage now leaves cells over by one or two tracks, away from the
record file, to the detailed router, and still stops on any overflow over
the record file, on a cell over by more than two tracks, or on more than
100 tracks in all. scripts/check_routed.py holds the routed reports to zero
router and antenna violations and non-negative slack at both corners. It
was seen to fail on a copy of the reports with the fast corner's hold set
to -0.010 ns.

The figures above are the flow's own. The sign-off run on this layout is
recorded separately.
