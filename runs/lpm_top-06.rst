lpm_top-06: the top on the partition of turned columns
======================================================

The top of release 1.0 is laid out again around four partitions of run lpm_domain-09,
822.12 um wide in their abstract. Its scripts are release 1.0's, which size the die from
the partitions and the top's own cells. The func mode now times the scan data ports at half
the scan period, as the memory BIST mode did. Apart from that only one change was needed:
the core clock mux at the west end of the north band is turned to the orientation of the
row it stands on, since on the new height that row is flipped and the placement check
failed (DPL-0033, one cell not in its row).

.. image:: lpm_top-06.png

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (lpm_top-05)
     - this run
   * - die
     - 3,507.84 x 1,965.60 um
     - 3,336.96 x 2,033.64 um
   * - area
     - 6.895 mm2
     - 6.786 mm2
   * - aspect ratio
     - 1.78
     - 1.64
   * - partition pitch
     - 869.76 um
     - 827.04 um
   * - channels between partitions
     - 4.92 um
     - 4.92 um

The die is narrower by 170.88 um and taller by 68.04 um: the partitions are 56.70 um taller
and the top's channel between them and the store band grows with the narrower width, since
the top's own cells keep their area at 64% of its rows. The floorplan check passes all 18
items, the aspect ratio among them (1.641 against 1.55 to 1.65). The TopMetal2 straps over
the partitions follow their 21 TopMetal1 straps each, and the taps keep their fractions of
the north and east edges. The own TopMetal2 spacing check finds no place under 5 um on the
top's GDS.

Results
-------

From the flow's reports, at the slow corner unless named.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - overflow or violations
   * - placement
     - +0.65
     - -0.62 (before the tree)
     - 22 tracks
   * - clock tree
     - +0.593
     - +0.138, fast +0.053
     - 747 buffers on the core tree
   * - routing
     - +0.324 at global route
     - 
     - 25 tracks at global route; 0 violations
   * - hold ECO, shift then func
     - +0.571
     - +0.179, fast +0.075
     - 265 and 7 hold buffers; 0 violations

The flow's check of the routed top passes its 9 items (constraints, macros, supply,
unrouted nets, router violations, setup and hold at both corners). Sign-off's figures are
in the release record.
