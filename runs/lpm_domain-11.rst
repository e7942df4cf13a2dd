lpm_domain-11: release 2.2 partition, decaps and spare cells
===========================================================

This run lays release 2.1's partition out again with the same RTL, floorplan, pins, grid,
outline, clocks and budgets, and adds decap cells and spare cell clusters (plan, sections
Spare cells and Decoupling). The flow ran from synthesis to GDS at 8 threads. Figures are at
the slow corner unless named, from the flow's reports and from the recording sign-off of
this layout (``signoff run --record``, SIGNOFF PASS, 29 passed).

.. image:: lpm_domain-11.png
   :width: 300

.. image:: lpm_domain-11-cells.png
   :width: 300

.. image:: lpm_domain-11-congestion.png
   :width: 300

The second picture is the final layout's cells (``make cells-lpm_domain``): logic in tan,
decaps in blue, the spare clusters' cells in red and drawn at least three pixels wide, macros
in grey, fill white. The third is the route stage's global-route overflow.

Spare cells
-----------

The placement stage places 56 clusters after its last global placement and fixes them after
its last legalization::

   spare cells: 56 clusters, 4 of gates only, 612 cells, 7874.5 um2, 6025 registers within 95 um, 1 off the rows
   spares 5_final: 56 clusters (4 of gates only), 612 cells, 7874.5 um2, worst register 97.7 um
     from cluster 35 (u_root_stage.captured[21]), radius 100 um

A first build left the clusters movable. The clock tree stage then moved a spare flop by
about 240 um towards its tree, the worst register was 148.8 um from its cluster, and the
routed setup fell to -0.092 ns. Fixed after placement, the clusters stay where they were
planned. The floorplan check passes its five spare items (22 passed), and its bad case, a
cluster moved out of reach, fails ``spare_reach`` alone. Structure, crossings, gatesim, equiv
and rtl pass in sign-off with no setting for the spares.

Decaps
------

The route stage puts decaps into every free site after its global route, outside the
channels' band from 1,100 to 1,300 um and 5 um round each spare cluster
(``reports/4_route_decaps.rpt``)::

   free sites 89,632: decaps 72,454, band 3,695, spares 4,340, rest 9,143 (too short)
   region             sg13g2_decap_8  sg13g2_decap_4  capacitance pF
   north band                    370              68         19.4
   channel A                     429             142         24.0
   channel B                      47              26          2.9
   channel C                     180              83         10.6
   beside the root             1,293             168         66.1
   port region                 6,643           1,943        365.5
   total                       8,962           2,430        488.5

Channel B's rows are nearly full of logic, so it takes few. The shift ECO takes out 620
decaps where its cells need sites, the service ECO 24, and 10,748 (463.2 pF) stay in the
final layout. Against one cycle's charge at peak (23.55 mW of the partition's own cells, 130.8 pC)
they give an estimated droop of 282 mV, 23.5% of VDD.

To see what the decaps do to routing, the route stage and both ECOs ran again from this run's
clock tree database with the insertion left out (a scratch copy of the route script, 4
threads)::

   figure                                    without decaps        with decaps
   global-route overflow, route stage        255 tracks            255 tracks
   router violations, route stage            2,288 ... 8, 0        the same sequence
   router violations, shift ECO              384 ... 4, 0          387 ... 4, 0
   router violations, service ECO            39 ... 1, 0           38 ... 5, 0
   antenna diodes, route stage               1                     1
   check_antennas after routing              0                     0
   router DRC reports (three stages)         empty                 empty
   final setup / hold, slow                  +0.246 / +0.269       +0.247 / +0.261
   final setup / hold, fast                  +1.924 / +0.080       +1.924 / +0.072

The global route ends before the decaps are placed, so its overflow cannot change. The
detailed router meets the same violations in its first passes and clears them all. The
kit's DRC deck in sign-off finds nothing in the GDS.

Routing
-------

The clusters moved the placement: after placement the global route's overflow is 62 tracks
(324 in release 2.1), and at the route stage 255 (433), still in the channels' middle band.
The route stage runs with the congestion allowance off, and the detailed router leaves no
violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (lpm_domain-10, signoff-07)
     - release 2.2 (this run)
   * - cells after synthesis
     - 16,191
     - 16,191
   * - placed cells, sign-off (no fill, decap or tap)
     - 27,133
     - 27,863
   * - their area
     - 601,305 um2
     - 608,947 um2
   * - decap cells, final
     - 0
     - 10,748 (8,552 of 8 sites, 2,196 of 4), 463.2 pF
   * - spare clusters
     - 0
     - 56 (4 of gates only), 612 cells, 7,874.5 um2
   * - largest distance, register to cluster
     - none
     - 97.7 um
   * - delay cells, clock tree stage (service) / shift ECO / service ECO
     - 1,511 / 725 / 34
     - 1,473 / 652 / 32
   * - clock buffers
     - 1,522
     - 1,554
   * - scan enable, port to latest pin, final
     - 2.345 / 1.067 ns (slow / fast)
     - 2.405 / 1.095 ns
   * - overflow after placement / at the route stage
     - 324 / 433
     - 62 / 255
   * - router violations
     - 0
     - 0
   * - sign-off setup, func and mbist, slow / fast
     - +0.286 / +1.967
     - +0.342 / +2.011
   * - sign-off setup, shift, slow / fast
     - +3.934 / +7.576
     - +3.607 / +7.454
   * - sign-off hold, every mode, slow / fast
     - +0.112 / +0.058
     - +0.282 / +0.085
   * - flow's final setup / hold (slow; fast)
     - +0.208 / +0.097; +1.909 / +0.052
     - +0.247 / +0.261; +1.924 / +0.072
   * - power at peak
     - 60.55 mW
     - 60.33 mW (leakage 16.9 uW, 9.2 before)
   * - IR drop at 1.25 x peak, own check
     - 0.245%
     - 0.175% (VSS), limit 0.6%
   * - current density, own check
     - 54.3% of the budget
     - 44.0% (VSS Metal1)
   * - recording sign-off run time
     - not recorded
     - 2,012 s at 7 cores, beside the top's layout and the own checks

Worst paths of the recording sign-off (``flow/checks/worst_paths.py``); none keeps less
than 20 ps::

   func, mbist  setup slow +0.342  u_level3_stage.captured[44]  -> u_level4_stage.best_a[5]
   func, mbist  hold  fast +0.085  u_mbist.write                -> u_root.g_narrow.u_macro
   shift        setup slow +3.607  rst_n (port)                 -> u_respond.g_port[4].data[22]
   shift        hold  fast +0.085  u_mbist.write                -> u_root.g_narrow.u_macro

Not met and not run
-------------------

The global route still ends with 255 tracks of overflow in the channels' middle band, which
the detailed router clears. The droop figure is an estimate that leaves out the rails' own
capacitance, the macros and the package, and no transient analysis was run.
