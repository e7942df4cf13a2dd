lpm_domain-09: turned columns, first routed partition of release 2.0
====================================================================

Release 1.0's partition is 864.72 um wide because six 784.48-um strips stand across it, and
four such partitions abreast keep the die at 1.78:1. This run turns the five 256x64 macros
into columns (R90 and R270) in the north of the partition, keeps the root as an R0 strip
under them, and takes the partition from a new floorplan through clock tree, routing, hold
ECO, extraction and GDS. The partition is 822.00 x 1,651.86 um, and the top built on it is
3,336.96 x 2,033.64 um, 1.64:1 (run lpm_top-06).

.. image:: lpm_domain-09.png

Floorplan
---------

From west to east: level 1 (R90, pins east), channel A, level 2 (R270, pins west), a gap
of 3.14 um between backs, level 3 (R90), channel B, level 4 (R270), a gap, the result
(R90) and channel C at the core's east edge. The channels are 72.26, 80.90 and 53.54 um
between the macros (plan, section Channels). Each column takes three TopMetal1 straps, a
VDD strap over its array pins, a VDD strap over the short VDD! pins on its pin side and a
VSS strap between them, joined to the Metal4 supply pins by stacked vias. Each channel
takes a VDD and VSS pair over its rows. A first grid with a VDD and VSS pair over each
column at a quarter of its width left the VDDARRAY! pins of the two R270 columns
unconnected, since the array pins cover only the back three fifths of the macro, and the
floorplan stage's own grid check reported them cut off; the three-strap column followed.

Trials
------

Each trial was placed from the same netlist. The first four were judged at the trial global
route after placement; the later ones were routed, because their estimates at placement
and at the clock tree did not predict the routed slack.

.. list-table::
   :header-rows: 1

   * - trial
     - overflow after placement (tracks)
     - WNS at global route (ns)
     - routed WNS, slow (ns)
   * - root under the west end of the columns, placement density 0.80
     - 1,332
     - -0.074
     - not routed
   * - root under level 2, density 0.80
     - 1,174
     - -0.586
     - not routed
   * - root under level 2, density 0.70
     - 1,121
     - -0.171
     - -0.267
   * - as above, level registers kept in their channel's rows by region
     - legalization failed
     - 
     - 
   * - as above, repairs before routing aim 0.35 ns further
     - 1,228
     - -1.716
     - -0.620
   * - as above, repair at the clock tree on global-route parasitics
     - 1,121
     - 
     - -0.900 at the clock tree, stopped
   * - result and level 4 share a channel, level 1 alone at the east edge
     - 2,403
     - -0.247
     - -0.962
   * - density 0.70, stronger timing weights in placement
     - 1,836
     - -1.243 at placement, stopped
     - 
   * - density 0.70, repairs at high effort with area priced for a core with room
     - 1,508
     - -3.490
     - +0.156
   * - as above, port buffers kept, a repair in scan shift before the service mode, hold kept at 0.15 ns (this run)
     - 1,470
     - -0.335
     - +0.204

With the root at the west end, channel A ended on the root's back, and its nets went down
the 7.56-um margin west of the partition: 153 tracks of overflow there. With the root
under level 2 channels A and C open into the port region, and the margin is clear.

The routed misses of the density-0.70 trial were all ends of level 4's stage
(``u_level4_stage.macro_address`` and ``best_a``), fed by level 3's read data through its
correction and decode. Their slack was +0.07 ns at the clock tree on the placement's
estimate and -0.27 ns once routed. The logic of that decode stood partly at the foot of
the result column and in channel C, pulled there by level 4's correction stage, whose
registers feed the result's address, so the path ran from channel B to channel C and back.
The repair on the routed database could only resize and buffer, and left it. The repairs
at high effort, with area priced for a core with room (``repair_effort`` in the partition's
settings), read worse at placement but restructure that logic at the clock tree, and the
routed result meets.

Results
-------

All figures are from this run's flow reports, at the slow corner unless named.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - overflow or violations
   * - placement
     - -0.199, -0.335 at the trial global route
     - not read
     - 1,470 tracks
   * - clock tree
     - +0.262 after repair (-2.210 before it)
     - +0.067, fast +0.003
     - 2,062 clock buffers
   * - global and detailed route
     - -0.020 at global route
     - 
     - 2,235 tracks at global route; 0 violations
   * - ECO in scan shift, hold kept at 0.15 ns
     - -6.885 before (shift, scan enable at 28 ns), +1.468 after its repair
     - 3,139 hold buffers
     - 0 violations
   * - hold ECO in service and extraction
     - +0.072 before, +0.204 after
     - +0.405, fast +0.152 after
     - 694 hold buffers; 0 violations

The first routed pass of this floorplan (setup +0.156, hold +0.242 and +0.058 ns) failed
two items of sign-off's partition run. At high effort the repairs had taken out the buffer
behind ``test_scan_en``, which the electrical check wants at every switching port, and the
unbuffered scan enable missed hold in the shift mode at the fast corner by 0.005 ns. With
port buffers kept (``-keep_port_buffers``), the scan enable's tree, which the flow never
timed because the service mode holds it constant, came out as a chain of small repeaters
and missed setup in the shift mode by 2.65 ns. The partition now repairs the routed
database in scan shift before the service mode, as the top does, and the shift repair
resized 16 cells of that tree to +0.246 ns against the partition's budget of 24 ns. The
flat timing across both levels then missed by 0.037 ns in the shift mode at the slow corner
on the same net: the top's own scan enable tree took 4.2 ns after its port, and the
partition's tree 14.4 ns. The partition now takes ``test_scan_en`` at 28 ns (plan, section
Port budgets), and its shift repair buffered the tree to +1.468 ns against that budget.
The flat timing then missed hold by 0.020 to 0.030 ns at the fast corner into the
partition's input registers (``req*_data`` to the key FIFOs' input registers). Across both
levels the port budgets count from a mean clock arrival that takes in the top's registers,
about 0.24 ns before the partition's input registers, so the partition's hold repair now
keeps 0.15 ns in hand instead of 0.05 ns.

Against release 1.0's partition (lpm_domain-08):

.. list-table::
   :header-rows: 1

   * - figure
     - lpm_domain-08
     - lpm_domain-09
   * - outline
     - 864.72 x 1,595.16 um
     - 822.00 x 1,651.86 um
   * - die area
     - 1,379,370 um2
     - 1,357,829 um2
   * - overflow after placement / at the route stage
     - 2,915 / 4,438 tracks
     - 1,470 / 2,235 tracks
   * - router violations
     - 0
     - 0
   * - flow setup WNS, slow
     - +0.143
     - +0.204
   * - flow hold WNS, slow / fast
     - +0.216 / +0.067
     - +0.405 / +0.152

The floorplan check passes its 17 items on the placed database, the utilization at 70.2%
after placement against 63% at the floorplan. The flow's check of the routed partition
passes its 9 items. The 608 input diodes stand within reach of their pins as in release 1.0.

Not met
-------

The global router still reports 2,235 tracks of overflow at the route stage, with the
congestion allowed; the detailed router clears it, as it did in release 1.0 at 4,438. The
overflow lies in the middle third of each channel's height, where the read data of the
macros beside it meets the correction logic, and at the foot of channel C. A partition
that routes with no overflow at global route was not reached in this run.
