lpm_top-01: first placement of the top at full size
===================================================

The top was floorplanned and placed with its own 24,262 synthesized cells, the four
route stores and the four partitions, each as an abstract and timing view written from
the partition's placed database. The partition is 864.84 x 1,617.84 um. All figures
are at the slow corner with ideal clocks.

.. image:: lpm_top-01.png

Outline and utilization
-----------------------

The first outlines were sized by the plan's measure, the cells over the core less the
macros and their keep-outs. At 64% by that measure the placer found only 636,564 um2 of
free rows for about 520,000 um2 of cells after repair, a density of 0.82, because the
store band, the gaps between the partitions and the east margin have no rows. Detailed
placement then failed on 651 cells once the Metal2 feeds below took a little more room::

   [INFO GPL-1004] Minimum Feasible Density        0.8161 (cell_area / free_area)
   [ERROR DPL-0036] Detailed placement failed.

The north channel is now as tall as its cells need at 64% of its rows, the port buffers
alone standing in the six rows of the strip (a strip of five rows overflowed by 476
tracks). By the plan's measure the same cells fill 57.2% of the core, and the floorplan
check holds the top to that figure. The die is 3,507.84 x 1,988.28 um (6.975 mm2, aspect
ratio 1.76), close to the 7 mm2 limit.

The top's vertical tracks take the partition's own offset of 0.12 um, so every port pin
lies exactly under its partition pin. Its buffer then stands 0.48 um from it on average
and 4.92 um at most.

Rail feeds in the north channel
-------------------------------

Every remaining overflow of the trial route lay in a gcell column over one of the
partition's TopMetal1 straps, where the via stacks from the rails up to TopMetal1 take
Metal3 and Metal5 tracks in every row. The rails of the north channel are now fed by a
1 um Metal2 strap under each partition strap, joined to TopMetal1 only in the first row
above the partition and in the stores' keep-out. The remaining one or two tracks per
gcell went once the global router's adjustment was lowered to 0.3 on Metal3 and 0.15
on Metal5, whose tracks in the channel carry no power shapes.

.. list-table::
   :header-rows: 1

   * - floorplan
     - die (um)
     - WNS after placement (ns)
     - overflow (tracks)
   * - stacks on every strap, plan's measure
     - 3,465.6 x 1,837.1
     - +0.54
     - 57
   * - stacks on every other pair of straps
     - 3,465.6 x 1,837.1
     - +0.54 to +0.67
     - 13 to 14 (three placements)
   * - Metal2 feeds, sized by the rows
     - 3,465.6 x 1,867.3
     - +0.62
     - 5
   * - adjustments 0.3 on Metal3 and 0.15 on Metal5
     - 3,465.6 x 1,867.3
     - +0.55
     - 0
   * - the same, current partition, pins exactly under
     - 3,507.8 x 1,988.3
     - +0.55
     - 0

The first four rows were run on an earlier placed partition (850 to 854 um wide) and
with the functional constraints as they stood before the scan data ports got their
delays.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after placement
     - 31,945 (3,892 port buffers, 4,380 scan flops, 2 lockup latches)
   * - cell area
     - 518,804 um2
   * - scan chains
     - 4, of 1,095 flops each
   * - WNS, TNS at placement
     - -17.54 ns, -626.7 ns
   * - WNS, TNS without the scan data ports
     - +0.55 ns, 0
   * - WNS on global routes, without the scan data ports
     - +0.39 ns
   * - hold before the tree
     - -0.649 ns, at the route stores' A_DIN
   * - trial global route
     - 0 overflow
   * - run time, 4 threads
     - floorplan 10 s, placement 3.5 min

All failing setup paths are the scan data ports. In the functional mode the top's
constraints give ``test_scan_in`` and ``test_scan_out`` 20 ns of outside delay on
``scan_clk`` and bound every path between ``clk_core`` and ``scan_clk`` at 6 ns, which
no path can meet::

   test_scan_out[13] (output)            -14.00    3.49  -17.49 (VIOLATED)
   u_domain3/test_scan_in[1] (lpm_domain)    4.24   21.33  -17.09 (VIOLATED)

(lines from the first placement on the current partition).

The constraints need to change there, since no layout can meet that bound. Until they
do, these paths also take the weights of the timing-driven placement.

Not checked
-----------

The hold misses at the stores' inputs are left to the clock tree. No static drop has
been run on the grid. The TopMetal2 wide-line spacing is checked by the floorplan
script over the shapes that it draws, not by the kit's deck. Other placements of the same
floorplan left 2 tracks of overflow on two gcell edges, all with free tracks, so the
margin to overflow is small. The partition's views
come from its placed database and will change once it has a clock tree.
