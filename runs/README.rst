====
Runs
====

One row per run that decided something. Timing is at the slow corner with
5% derate. Hold is given from the clock tree on. Overflow is global-route
overflow in tracks, total and over the record file's region.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - 001
     - synthesis, ``LANES`` 8
     - -1.52 (estimate)
     - 
     - 
     - 
     - 
     - 2.296
     - 001-first-synthesis.rst
   * - 002
     - placement, ``LANES`` 8
     - -1.548
     - -75.4
     - 
     - 13,577 / 1,613
     - 
     - 1.954
     - 002-first-placement.rst
   * - 003
     - placement, ``LANES`` 7, four passes
     - -0.331
     - -55.0
     - 
     - 11,649 / 429
     - 
     - 1.844
     - 003-placement-lanes7.rst
   * - 004
     - placement and global route, four passes
     - -0.447
     - -59.0
     - 
     - 5,974 / 0
     - 
     - 1.849
     - 004-placement-congestion.rst
   * - 005
     - placement and global route
     - -0.088
     - -1.07
     - 
     - 2,633 / 0
     - 
     - 1.846
     - 005-placement-final.rst
   * - 006
     - clock tree, global route (stopped on overflow)
     - -0.456
     - -5.38
     - -0.177
     - 2,186 / 1
     - 
     - 1.913
     - 006-clock-tree-global-route.rst
   * - 007
     - clock tree, global route (stopped on overflow)
     - -1.167 (+0.172 after the tree)
     - -1.49
     - +0.040 fast
     - 20 / 0
     - 
     - 1.855
     - 007-outline-and-fences.rst
   * - 008
     - detailed route, final views
     - +0.012
     - 0
     - +0.026 fast
     - 20 / 0 (cleared by the router)
     - 0
     - 1.92
     - 008-first-route.rst
   * - 009
     - sign-off run on run 008 (FAIL: slack, electrical, record; rtl and
       IR pass when run again after their fixes)
     - -0.034
     - -0.034
     - +0.027
     - 
     - 0 (DRC and LVS clean)
     - 1.922
     - 009-first-signoff.rst
   * - 010
     - the fixed outline to GDS with the ECO stage, and a sign-off run
       (FAIL: clock slew at 63 register clock pins; the other misses were
       stale pending rows)
     - +0.006 (sign-off)
     - 0
     - +0.045 (sign-off)
     - 146 / 0 (after the route stage's repair)
     - 0 (DRC and LVS clean)
     - 1.944
     - 010-fixed-outline.rst
   * - 011
     - fence members legalized before the clock tree, ``make signoff``
       from a clean checkout (stopped at the routed check: SRAM read of
       bank 1)
     - -0.214 (sign-off's parasitics, before the ECO)
     - -5.8
     - -0.022
     - 108 / 0
     - 0
     - 
     - 011-fence-before-tree.rst
   * - 012
     - ``make signoff`` from a clean checkout, run 010's layout bit for bit
       (SIGNOFF OPEN: clock slew, listed)
     - +0.006 (sign-off)
     - 0
     - +0.045 (sign-off)
     - 146 / 0
     - 0 (DRC and LVS clean)
     - 1.944
     - 012-make-signoff.rst
   * - 013
     - reference model only: sub-band detection for eight pulses in one
       channel (failed on size)
     - 
     - 
     - 
     - 
     - 
     - 
     - 013-overlap-subband.rst
   * - 014
     - reference model only: resolution on demand (works in the model,
       about 1.4 mm2 more than the core holds)
     - 
     - 
     - 
     - 
     - 
     - 
     - 014-overlap-on-demand.rst
   * - 015
     - reference model only: detection on the residual (failed)
     - 
     - 
     - 
     - 
     - 
     - 
     - 015-overlap-residual.rst
   * - 016
     - clock stage with fence members legalized first and a 1,600 um SRAM
       clock reach, tries against route overflow and a BIST column stage
       (backed out), judged at placement and global route
     - 
     - 
     - 
     - 97 / 0 before repair, 113 / 0 after (kept configuration); 63 to
       3,960 in the tries
     - 
     - 
     - 016-clock-route-placement.rst
   * - 017
     - the flow's layer and via RC fitted to sign-off's extraction of run
       010's routed layout (no layout built)
     - flow within -0.10 to +0.08 ns of sign-off on the 40 worst paths,
       from up to +0.86
     - 
     - 
     - 
     - 
     - 
     - 017-rc-calibration.rst
   * - 018
     - ``make signoff`` from a clean clone of cea24df, release 1.0 (SIGNOFF
       OPEN: clock slew at 13 pins, per-channel overlap; views built, the
       top-level timing check of the views fails on one port)
     - +0.151 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 97 / 1 before repair, 102 / 1 after
     - 0 (DRC and LVS clean)
     - 1.932
     - 018-release.rst
   * - 019
     - write launch registers under their SRAM, soft blockages over the
       channels, 90 um corridors, port buffers at their pins and clock
       leaves among their registers, judged at global route (tries G1 to
       G16); G16 taken to the final layout and sign-off's clock and slack
       checks
     - +0.159 (sign-off, G16)
     - 0
     - +0.038 (sign-off, G16)
     - 14 / 0 before repair, 24 / 0 after (G16); 12 to 1,999 in the tries
     - 0 router violations (G16)
     - 1.957
     - 019-channels-ports-leaves.rst
   * - 020
     - ``make signoff`` from a clean clone of cac9a0c, release 1.1
       (SIGNOFF OPEN: per-channel overlap only; every view built and every
       view check passed)
     - +0.159 (sign-off)
     - 0
     - +0.038 (sign-off)
     - 14 / 0 before repair, 24 / 0 after
     - 0 (DRC and LVS clean)
     - 1.957
     - 020-release.rst
   * - 021
     - spare cells, port regions, SRAM columns on gcell boundaries, the
       write-launch search kept from repair; tries C1 to H2 judged at
       placement and the route stage's global route
     - -0.249 (placement, F1, F7)
     - 
     - 
     - 51 to 34,586 at placement; 27 / 2 to 54 / 29 at the route stage
     - 0 router violations (F1, F7)
     - 
     - 021-spares-regions-columns.rst
   * - 022
     - ``make signoff`` from a clean clone of f2e19c4, release 1.2, after
       three earlier builds (SIGNOFF OPEN: per-channel overlap only; every
       view built and every view check passed)
     - +0.035 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 34 / 11 before repair, 36 / 9 after
     - 0 (DRC and LVS clean)
     - 1.979 (1.935 without spares)
     - 022-release.rst
   * - 023
     - ECO 1 on release 1.2's final database, and ``make signoff`` of both
       levels, release 1.3 (base SIGNOFF OPEN as run 022; ECO SIGNOFF OPEN,
       28 passed, goals open: per-channel overlap and the ECO's added cells)
     - +0.033 (ECO, sign-off)
     - 0
     - +0.048 (ECO, sign-off)
     - ECO: 11 / 0 on its incremental route; base 36 / 9
     - 0 (DRC and LVS clean)
     - 2.009 (ECO, with spares)
     - 023-eco-release.rst
   * - 024
     - ``make signoff`` of release 1.3 (275380f) from a clean clone, from
       start to end (both levels as run 023; all views and view checks
       passed); eight tries at the ECO's added cells, none under 2,420
       with setup met (best met: 2,449)
     - +0.033 (ECO, sign-off)
     - 0
     - +0.048 (ECO, sign-off)
     - ECO: 11 / 0 on its incremental route; base 36 / 9
     - 0 (DRC and LVS clean)
     - 2.009 (ECO, with spares)
     - 024-release-run.rst
   * - 025
     - ECO 1's 245 registers stitched into the scan chains, leaves chosen
       after legalizing; cases for review rows E1 and E3; ``make signoff``
       of release 1.4 (bcf43a8) from a clean clone (base as run 022; ECO
       SIGNOFF OPEN, 28 passed, goals open: per-channel overlap, the bound
       crowd's 61 samples and the added cells, 2,594)
     - +0.019 (ECO, sign-off)
     - 0
     - +0.029 (ECO, sign-off)
     - ECO: 8 / 0 on its incremental route; base 36 / 9
     - 0 (DRC and LVS clean)
     - 2.014 (ECO, with spares)
     - 025-eco-scan.rst
   * - 026
     - ECO 1 with the pair test's configuration at its decision, the
       unresolved window at ``p + 561`` and the crowd check; twelve layout
       tries, the kept one with the front end's new cells in the
       estimator's and pair test's fences; ``make signoff`` in the
       development build
     - -6.130 (ECO, flow's extraction after repair)
     - -832.0
     - +0.031 (ECO, flow's extraction)
     - ECO: 2,989 / 0 on its incremental route; base 36 / 9
     - 0 (router)
     - 2.729 (ECO, design area with the SRAMs, flow report)
     - 026-crowd-check.rst
   * - 027
     - ECO 1 with the crowd check in four register stages, eight layout
       tries, the kept one with the new gates drawn again to the legalized
       registers; ``make eco-signoff`` in the development build
     - -1.108 (ECO, sign-off's extraction)
     - -59.6
     - +0.030 (ECO, fast corner, sign-off's extraction)
     - ECO: 1,050 / 0 on its incremental route
     - 0 (router)
     - 2.731 (ECO, design area with the SRAMs, flow report)
     - 027-crowd-pipeline.rst
   * - 028
     - ECO 1 with the residual check, the repairs' area price set in the
       design, fifteen layout tries, the kept one with padded front-end
       gates; ``make eco-signoff`` in the development build
     - -0.373 (ECO, sign-off's extraction)
     - -19.2
     - +0.025 (ECO, fast corner, sign-off's extraction)
     - ECO: 2,540 / 0 on its incremental route
     - 0 (router)
     - 2.765 (ECO, design area with the SRAMs, flow report)
     - 028-residual-check.rst
   * - 029
     - ECO 1 laid out with the block in one run of the flow on the fixed
       outline, three tries, the kept one with the pair test's band 100.8
       um deep; ``make signoff`` in the development build and in a clean
       clone
     - +0.152 (sign-off)
     - 0
     - +0.034 (fast corner, sign-off)
     - 33 / 7
     - 0
     - 2.066 (standard cells, sign-off)
     - 029-one-run-layout.rst
   * - 030
     - the residual check's three-sample mean laid out in one run of the
       flow, seven tries; the repair stage's reset-bypass chain and the
       BIST clock gates among their registers; ``make signoff`` in a clean
       clone: SIGNOFF FAIL (rtl, clocks)
     - +0.009 (sign-off)
     - 0
     - +0.030 (fast corner, sign-off)
     - 106 / 2
     - 0
     - 2.110 (standard cells, sign-off)
     - 030-residual-mean.rst
   * - 031
     - the residual check as mended laid out in one run of the flow, three
       tries; SRAM capture registers on clock buffers of their own, the
       BIST reset bypass on the reset chain; the corner reports reading
       the parasitics before the SDC; ``make signoff`` in a clean clone:
       SIGNOFF OPEN (goals, requirement 4)
     - +0.093 (sign-off)
     - 0
     - +0.053 (fast corner, sign-off)
     - 33 / 0
     - 0
     - 2.094 (standard cells, sign-off)
     - 031-residual-mend.rst
