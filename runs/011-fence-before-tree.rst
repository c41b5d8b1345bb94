======================================
Run 011: fence members before the tree
======================================

Run 010's clock slew miss came from cells that joined a fence after the
clock tree was built. This run legalized the fence members before the tree
instead, from a clean checkout of commit a92d20a with ``make signoff``.

The global route improved, and the route stage passed its overflow stop:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 010
     - Run 011
   * - Global-route overflow before and after repair, tracks
     - 115 and 146
     - 105 and 108
   * - Over the record file
     - 0
     - 0
   * - SRAM clock lead, banks 0 and 1 (ns)
     - 0.346 and 0.349
     - 0.186 and 0.112
   * - SRAM read slack at the clock stage, bank 1 (ns)
     - +0.120
     - -0.125
   * - Setup WNS before the ECO, sign-off's parasitics (ns)
     - -0.225
     - -0.214, 93 endpoints
   * - Setup WNS after the ECO, the flow's extraction, slow (ns)
     - +0.024
     - -0.174

The new placement moved the tree points near the north end of the west
SRAM column. The clock stage hangs each SRAM's clock buffer only on a tree
point with fewer than eight loads within 800 um, and for banks 0 and 1 no
such point arrives early enough, so their leads fell far below 0.4 ns. The
ECO cannot mend an SRAM read, whose nets it must leave alone, so
``make signoff`` stopped at the routed check before the sign-off run.

The clock stage went back to run 010's, and the clock slew miss stands in
signoff/pending. A fix needs both changes: the fence members legalized
before the tree, and SRAM clock points chosen from a wider reach or a
buffer of their own on an early trunk net.
