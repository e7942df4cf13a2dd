lpm_domain-10: release 2.1 partition, repairs at their causes
=============================================================

This run lays release 2.0's partition out again, with the same RTL, floorplan, pins, grid and
outline (822.00 x 1,651.86 um). Only the port budgets, the repairs, the scan enable and the
clock tree's leaves change. Release 2.0 had kept 0.15 ns of hold margin on every path,
routed with the global router's congestion allowed, and let a chain of small repeaters carry
``test_scan_en`` (run lpm_domain-09). Each trial below ran from the same netlist and
floorplan. All figures are at the slow corner unless named, from the flow's own reports.

.. image:: lpm_domain-10.png
   :width: 300

.. image:: lpm_domain-10-congestion.png
   :width: 300

The second picture is the route stage's global-route overflow (``make congestion-lpm_domain``),
red for vertical and blue for horizontal, darker for more tracks over, on the macros in grey.

Hold at the inputs
------------------

The port lateness of release 2.0's flat sessions (``make port-lateness`` on signoff-06's
layouts) gives, for each partition instance, the latest clock arrival at the registers behind
its inputs against the early arrival at the reference pin of the top's port budgets::

   session       u_domain0 u_domain1 u_domain2 u_domain3  outputs  top inputs
   func slow       0.365     0.370     0.407     0.349     0.642     0.581
   func fast       0.171     0.177     0.217     0.194     0.326     0.287
   shift slow      0.457     0.462     0.499     0.442     0.646     0.666
   shift fast      0.203     0.209     0.249     0.227     0.331     0.341

The mbist sessions equal the func ones. The latest registers are ``u_issue.buffer_data``
behind ``upd_data`` in func and, in shift, any scan flop behind ``test_scan_en``. The
``req*_data`` ports alone reach 0.203 ns at the fast corner.

A first run took the largest figure, 0.499 ns, as the minimum budget of every input. Its hold
repair padded the inputs at the fast corner by twice their lateness there, and the final
setup missed by 0.441 ns from ``sts_clear`` into ``u_error_log.count_double``, through a
0.71-ns delay cell. The slow corner's figure scales with the slow corner's delays, and one
budget serves both corners, so the inputs now take 0.25 ns, the fast corner's largest. The
hold repair keeps 0.05 ns elsewhere. On this run's layouts the port lateness is at most
0.227 ns at the fast corner, under the budget, and the flat hold at those ends is +0.254 ns.

The top's registers behind the partition's outputs are up to 0.331 ns late at the fast
corner, and the flat hold at those ends was +0.212 ns in release 2.0 (+0.252 ns here), since
the top times them against its own registers. The outputs' minimum budget stays at 0.

Scan enable
-----------

The planned tree is built in the placement stage, after the design repairs and before the
setup repair, in place of the 1,077 repeaters that the repairs put on ``test_scan_en``::

   scan enable tree: 6117 pins, 8 stages, 889 buffers (port 1, spine 3, trunk 7, leaf 768,
   branch 98, limb 12), worst fanout 8, 5 pins outside the regions

The regions are the north band, channels A, B and C and the port region in three parts. A
first build at the start of the clock tree stage, on release 2.0's placement, dropped its
buffers into full rows. Legalization moved cells by up to 25 um, the worst setup before the
tree's repair fell from -2.21 to -5.88 ns, and the routed partition ended at -0.137 ns. Built
in placement, the setup repair and legalization take the tree in. A spine of repeaters at
most 450 um apart carries it to the port region, which lies up to 1.9 mm from the port and
gave one net a slew of 1.7 ns without it.

The shift-mode report after each stage (``reports/STAGE_scan_enable.rpt``), with the tree's
delay from the port to the latest scan enable pin::

   stage        tree slow  tree fast  longest net  slew      setup     hold
   placement    1.788      0.974      1,070 um     0.226 ns  13.655    -0.012
   clock tree   1.828      1.002      1,143 um     0.284 ns  12.940    -0.075
   route        1.718      0.878      1,143 um     0.471 ns  13.031    -0.080
   shift ECO    2.297      1.044      1,143 um     0.413 ns  12.462    +0.219
   service ECO  2.298      1.044      1,143 um     0.413 ns  12.455    +0.222
   final        2.345      1.067      1,143 um     0.324 ns  12.412    +0.226

The figures up to the route stage are on estimated wires, the final ones on extracted
parasitics. Setup and hold are those of the paths from ``test_scan_en`` against its 24-ns
budget. The hold misses before the shift ECO come from the inputs' lowered minimum budget, and the
ECO pads the port's own net, which stays open to the repairs. Release 2.0's chain took
17.24 ns at the clock tree stage and about 12 ns after its routed repair.

Clock tree
----------

Release 2.0's tree had 2,062 buffers for 6,025 registers. The comparison with run
lpm_domain-05 (1,328) does not hold: that run was a one-off trial without a buffer list or a
skew limit, and release 1.0's flow with the present tree settings had built 1,947. The
buffers follow from the clock gates: 4,816 of the 6,037 sinks sit behind 92 clock gates, each
gate needs leaves of its own, and the 48 key FIFO slot gates have 57 registers each, spread
over about 140 x 419 um. With leaves at most 60 um across, 1,632 leaves held 3.7 sinks each
against the limit of 8. The channels are not the cause (4.1 to 4.5 sinks a leaf there, 3.6
in the port region), nor the levels (9 in both releases), and no later repair put a buffer
on a clock net. The tree stage on release 2.0's placement, routed through both ECOs::

   leaf size    buffers  leaves  skew     routed setup  ECO hold cells
   60 um         2,062   1,632   187 ps   +0.204        3,139 + 694
   81 um         1,591   1,206   148 ps   +0.224        3,382 + 884
   100 um        1,325   1,009   153 ps   -0.017        3,272 + 891
   150 um        1,171     893    96 ps   +0.017        3,309 + 851

Leaves as wide as channel B (81 um) take 471 buffers and about a tenth of the clock power off
at the same routed slack. From 100 um on the routed setup fell to about zero on the walk from
level 3 to level 4. About 1,170 buffers remain needed: 93 clock domains need at least 815
leaves under the fanout limit of 8, and about 300 buffers stand above them. In this run the
tree has 1,522 buffers.

Channels
--------

The detailed router's use of the vertical layers in release 2.0's routed partition, as
wire length over the length of all tracks in each channel and band (``flow/channel_nets.tcl``
gives the nets, the use was read from the routed DEF)::

   channel, height     Metal2   Metal4
   A, 1150-1400 um     56.9%    81.9%
   B, 1150-1400 um     56.1%    85.0%
   C, 1150-1400 um     48.2%    77.0%
   C,  813-1000 um     53.0%    78.2%

That supports global-route adjustments of 0.4 on Metal2 and 0.15 on Metal4 (60% and 85% of
the tracks), against 0.5 and 0.2 before. After placement the channels hold 80 to 95% of their
rows' area in cells (A 38,032 of 47,651 um2, B 51,487 of 54,429, C 29,502 of 32,965 on
release 2.0's placement), against a placement density of 0.70. A region that holds a level's
logic in its own channel at that density needs more rows than the channel has: levels 3 and 4
alone bring 30,000 um2 of correction and decode to channel B, whose free rows at 0.70 hold
about 26,000 um2 beside the anchored flops. That explains why release 2.0's trial with the
level registers in regions could not legalize, and no region was tried again.

Trials, with the global router's overflow in tracks against its adjusted capacity::

   trial                                            after placement  route stage  final setup
   release 2.0 settings                                  1,470          2,235       +0.204
   adjustments 0.4 and 0.15                                127            383       not run
   as above, correction cones at the middle                688        not run       not run
   as above, density capped at 60% or 50% in the
     channels' middle band                       placement check failed
   as above, routability-driven placement        same placement as without
   inputs at 0.50 ns, hold margin 0.05                     699            206       -0.441
   inputs at 0.25 ns                                       136            891       +0.209
   with the scan enable tree and 81-um leaves              743          1,010       +0.005
   as above, repairs aim 0.25 ns                           795            686       +0.100
   as above, placement density 0.65                        372            501       +0.066
   as above, repairs aim 0.35 ns (this run)                324            433       +0.208
   this run, cells of the channels' middle band
     padded by one or two sites on each side           821, 505        not run       not run

At this run's route stage the 433 tracks of overflow lie on Metal2 (226) and Metal4 (195),
with 8 on Metal3 and 4 on Metal5, in the band from 1,100 to 1,300 um of every channel (the
congestion map above). The nets through the worst gcells of channel B at 1,250 um, counted on
a placed trial, are mostly unnamed logic nets of the correction and decode (137 inside the
channel and 112 leaving it of 305), with a few of level 3's and level 4's address and ``best``
registers and the write data. The result's correction stays in the lower part of channel C
(its cells at a median height of 866 um), but in this run the foot of channel C carries no
overflow, where release 2.0's settings left 242 tracks after placement. After this run's
placement the channels hold 80%, 94% and 85% of their rows' area in cells.

Moving each level's whole correction cone from captured flops to the next registers to the
middle of its pin span raised the overflow, because the middle band already holds each
macro's address, control and BIST pins and the walk from one level's correction to the next
level's address. Capping the density there failed the placement check, since anchored flops
stand under the cap, and padding the cells there spread them no better. Every placement
leaves the overflow in the middle band of the channels (1,100 to 1,300 um) and, in some
trials, at the foot of channel C. With the congestion allowance off, global routing ends
there with overflow on edges that still have free tracks and hands them to the detailed
router, which leaves no violation.

Setup aim
---------

With the scan enable tree and the new leaves the routed setup came out at +0.005 ns, on the
walk from level 3's read data to ``u_level4_stage.best_a``. That path lost 0.30 ns between the
clock tree stage's estimate and the routed wires, whose long nets cross the channels' busiest
band. The partition's placement and clock tree repairs therefore aim 0.35 ns beyond setup
(+0.005, +0.100 and +0.208 ns routed at aims of 0.05, 0.25 and 0.35 ns).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (lpm_domain-09)
     - release 2.1 (this run)
   * - cells after synthesis
     - 16,191
     - 16,191
   * - placed cells, without fill, taps and diodes
     - 29,622
     - 26,525
   * - their area
     - 623,451 um2
     - 597,995 um2
   * - delay cells, hold repair of the clock tree stage (service)
     - 625
     - 1,511
   * - delay cells, shift ECO
     - 3,139
     - 725
   * - delay cells, service ECO
     - 694
     - 34
   * - clock buffers
     - 2,062
     - 1,522
   * - scan enable, port to latest pin
     - 17.24 ns (clock tree stage), chain
     - 2.35 ns, 8 stages, 889 buffers
   * - overflow after placement / at the route stage
     - 1,470 / 2,235, allowance on
     - 324 / 433, allowance off
   * - router violations
     - 0
     - 0
   * - setup, slow / fast
     - +0.204 / not read
     - +0.208 / +1.909
   * - hold, slow / fast
     - +0.405 / +0.152
     - +0.097 / +0.052

Sign-off's timing of the final partition (``--only slack,electrical``) reads setup +0.286 ns
and hold +0.058 ns, with every electrical item passed.

Not met
-------

The partition routes with the congestion allowance off, but the global route still ends with
433 tracks of overflow against its adjusted capacity, in the channels' middle band. Every
channel needs more vertical tracks at its busiest height than its budget (plan, section
Channels), and no placement tried brought the count under it. The detailed router clears it.
