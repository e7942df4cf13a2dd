lpm_top-02: first routed top
============================

The top was taken through clock tree, routing, hold ECO, extraction and GDS, with the four
partitions of lpm_domain-07 as abstracts and timing views written from the partition's
final database, one corner a session, with its parasitics and clock tree.

.. image:: lpm_top-02.png

Scan ports in the functional constraints
----------------------------------------

lpm_top-01 missed setup by 17.5 ns at the scan data ports: they had the scan clock's 20 ns
of outside delay, and the bound of 6 ns on paths between scan_clk and clk_core applied to
them too. In service they meet only scan flops on clk_core, so they now take the core's
2.7-ns port budget in the functional mode. Setup after placement is +0.48 ns with them in.

Clock entry
-----------

The first routed attempt had the partition clock pins on their south edges, fed along the
port buffer strip, and clk_core with the core clock mux at the south end of the west edge.
No rows lie between that strip and the north band, so the branch to the top's own
registers crossed 1.9 mm without a buffer::

   [INFO CTS-0901]  Latency 5175.9 - 6033.7 ps, skew 857.8 ps, largest slew at a register 1761.7 ps
   [INFO RSZ-0032] Inserted 3668 hold buffers.
   slack slow: setup -1.300 hold -1.278

The hold buffers on the port paths then filled the strip, and global routing failed there
(836 nets across an edge of 186 tracks under u_domain2). clk_core now enters at the north
end of the west edge, the mux stands at the west end of the north band, and the partition
clock pins lie on the partitions' north edges, so the whole top tree stays in rows. The
tree builder balances each partition pin by the insertion delay of its timing view (1.33
to 2.03 ns across its load table at the slow corner)::

   [INFO CTS-0901]  Latency 1281.5 - 2919.7 ps, skew 1638.2 ps, largest slew at a register 86.6 ps

The spread of 1.6 ns is that balance: the partition pins are reached early, the top's own
registers late.

Routing faults met on the way
-----------------------------

* 108 partition pins had no access point (DRT-0073): under each partition TopMetal1 strap
  the top drops a via stack to every rail of the port buffer strip, and pins at those x
  positions were shut in. The partition's pins now keep 1 um clear of its straps.
* After the hold ECO the router found 8 TopMetal1 shorts between the top's VSS and the
  partitions: the macro grids of the partition add short TopMetal1 pieces in the corridor,
  which the top's grid took for full-height straps and fed from the south edge through the
  partition. The top now feeds only straps that span the partition.

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - overflow or violations
   * - placement
     - +0.48
     - -0.66 (ideal clocks)
     - 10 tracks
   * - clock tree and repair
     - +0.388
     - +0.120, fast +0.051
     - 
   * - detailed route
     - 
     - 
     - 0 violations
   * - hold ECO and extraction
     - +0.264
     - +0.183, fast +0.067
     - 0 violations

The die is 3,507.84 x 1,965.60 um (6.895 mm2, aspect ratio 1.78). The top's own logic is
24,656 cells and 400,223 um2 at synthesis; the flow added 817 clock buffers, 685 hold
buffers at the tree and 77 in the ECO. Both layout flows, from synthesis to GDS, took
8 min 46 s on 8 threads for both levels in a row, partition first.

Not checked here
----------------

The sign-off results of this database stand in the sign-off run record.
