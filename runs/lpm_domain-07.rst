lpm_domain-07: strips in pairs, root at the port region, first routed partition
===============================================================================

The partition of lpm_domain-02 overflowed its trial global route by 8,337 tracks, so it had
not been routed. This run changed the RTL's write path, the BIST capture, the order and
orientation of the strips and the placement of the memory-side flops, and took the
partition through clock tree, routing, a hold ECO, extraction and GDS. The detailed router
ends with no violation.

.. image:: lpm_domain-07.png

Cause
-----

Two kinds of crowding made the overflow, both counted from the congestion report and the
crossing report of each trial.

Every strip is crossed only in the 60-um corridor and the 12-um margin west of it, about
190 tracks with the router's layer adjustments. The strip above the port region carried
250 to 350 nets, because the root's pins faced a channel north of it: the issue logic, the
heads of the key FIFOs and the root address crossed the result strip, and the placer left
part of the metadata line and of the scan enable tree there too.

The channels between strips open only at the corridor, about 250 horizontal tracks for a
45-um channel. One channel took 467 nets through its mouth, most of them from logic of the
neighbouring stages that the placer had spread over two or three channels.

Fix
---

* The write reaches each far memory through a far copy beside it, and one zeroed bus feeds
  every memory and far copy. The BIST ports compare the walk stage's own read register
  instead of a second copy of it, which removed 352 flops.
* The root (416.64 um wide) is the lowest strip, R0, with its pins in the port region, so the
  issue register drives it without a crossing. The result strip faces a channel above the
  root, which opens to the port region east of the root. Level 1 (MX) and level 2 (R0) face
  one shared channel, level 3 (MX) and level 4 (R0) the next. The walk crosses a strip only
  between the pairs.
* Read-capture and write-data flops are fixed at their macro pins before placement, the
  update buffer and near copy along the north band.
* The scan enable and the clear signal, the two nets with loads on both sides of the result
  strip, get one buffer beyond it (``reports/2_place_split.rpt``)::

     _01720_          732 south   465 north, buffer at 462.5 250.7
     test_scan_en    5009 south  1096 north, buffer at 455.0 293.4

* The pins keep 1 um clear of the TopMetal1 straps, under which the top drops a stack of vias
  to every rail of its port buffer strip.

Crossings of each strip after placement (``reports/2_place_crossings.rpt``)::

   group                              u_root  u_result  u_level1  u_level2  u_level3  u_level4
   update write                           23        37        43        92        93        90
   walk state                             55        52        49        55        55         2
   total                                 135       146       150       229       231       140

Trials
------

Each trial was placed from the same netlist and judged at the trial global route, with
WNS taken from the global routes. Trials marked with a size changed the partition's height.

.. list-table::
   :header-rows: 1

   * - trial
     - overflow (tracks)
     - WNS (ns)
   * - far copies split, strips as in lpm_domain-02
     - 11,351
     - -0.094
   * - flops at the macro pins
     - 9,822
     - -0.060
   * - placement density 0.65
     - 14,005
     - -0.518
   * - corridor kept free of cells
     - 14,664
     - -0.153
   * - channels 60 um / 30 um
     - 11,093 / 13,487
     - +0.007 / -4.712
   * - corridor 80 um / 100 um (wider partition)
     - 7,972 / 5,579
     - -1.129 / -1.175
   * - stages fenced by their logic cones
     - 48,136
     - -2.471
   * - corridor split 30 um each side
     - 10,252
     - -0.050
   * - result lowest, pairs back to back above it
     - 9,083
     - +0.319
   * - root lowest, pairs above (this run's floorplan)
     - 3,115
     - -0.080

The trial with the result lowest and the pairs above it was also routed: 3,432 violations
were left after seven rounds, 1,508 of them in the corridor beside the result strip and
1,496 as Metal5 shorts over the result macro. With the root lowest the same flow routed with
none.

Result
------

All figures are from this run's flow reports, at the slow corner unless named.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - overflow or violations
   * - placement
     - +0.460
     - not read
     - 3,115 tracks
   * - clock tree
     - +0.263
     - +0.149, fast +0.050
     - 
   * - global route
     - 
     - 
     - 4,438 tracks
   * - detailed route and hold ECO
     - +0.031 before, +0.029 after
     - +0.152, fast +0.065 after
     - 0 violations, 0 antenna faults

The tree has 1,947 buffers, 1.68 to 1.79 ns of latency and 109 ps of skew. The core is
849.60 x 1,580.04 um (partition 864.72 x 1,595.16 um) for 483,583 um2 of cells at
floorplan, 82% of the core area including the macros after the ECO.

Not checked here
----------------

The global router still reports 4,438 tracks of overflow, which the detailed router
resolved; the flow therefore routes the partition with its congestion allowed. Sign-off
results of this database are in the sign-off run record.
