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
     - +0.68
     - -0.62 (before the tree)
     - 29 tracks
   * - clock tree
     - +0.559
     - +0.157, fast +0.054
     - 750 buffers on the core tree
   * - routing
     - +0.257 at global route
     - 
     - 34 tracks at global route; 0 violations
   * - hold ECO, shift then func, 0.1 ns kept
     - +0.225
     - +0.363, fast +0.100
     - 270 and 104 hold buffers; 0 violations

The flow's check of the routed top passes its 9 items (constraints, macros, supply,
unrouted nets, router violations, setup and hold at both corners).

Flat timing
-----------

The own flat timing across both levels (6 sessions) decided the last changes of both
levels' flows, each found on a routed pair of layouts:

.. list-table::
   :header-rows: 1

   * - miss in the flat timing
     - cause
     - change
   * - shift, fast, hold -0.001 ns, ``req*_data`` into the partitions' input registers
     - the flat mean clock arrival takes in the top's registers
     - partition hold repair keeps 0.15 ns (run lpm_domain-09)
   * - shift, slow, setup -0.687 ns, then -0.037 ns, ``test_scan_en`` into partition scan flops
     - a delay cell that the top's hold repair at 0.1 ns put on the scan enable trunk, and
       the partition's scan enable tree of 14.4 ns
     - the partition takes ``test_scan_en`` at 28 ns and repairs its tree in shift; the top's
       margin was back at 0.05 ns until then
   * - shift, fast, hold -0.016 ns, ``test_scan_en`` into the top's own scan flops
     - as the first row, at the top's own registers
     - top hold repair keeps 0.1 ns, affordable once the partition's tree was short

On the final pair every session passes: setup +0.204 ns (func, slow) and hold +0.007 ns
(shift, fast), the worst of all six. Sign-off's figures are in the release record.
