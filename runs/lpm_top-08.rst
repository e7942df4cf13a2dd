lpm_top-08: release 2.2 top, decaps, spare cells and the recording sign-off
========================================================================

This run lays release 2.1's top out again on the partition of run lpm_domain-11, with the
same floorplan, pins, taps, grid, clocks and budgets (3,336.96 x 2,033.64 um), and adds decap
cells and spare cell clusters (plan, sections Spare cells and Decoupling). A clean clone of
commit 7eb0982, built from synthesis at 8 threads, gave the same final DEF, netlist and SPEF
at both levels as the working tree whose figures were recorded.

.. image:: lpm_top-08.png
   :width: 480

.. image:: lpm_top-08-cells.png
   :width: 480

The second picture is the final layout's cells (``make cells-lpm_top``): the four partitions
and the route stores in grey, the top's logic in tan, decaps in blue and the spare clusters'
cells in red, drawn at least three pixels wide.

Spare cells
-----------

All of the top's 4,394 registers stand in its north band, so the 43 clusters lie there, in
rows from 1,690 to 1,865 um::

   spare cells: 43 clusters, 0 of gates only, 473 cells, 6241.5 um2, 4394 registers within 95 um, 0 off the rows
   4394 registers, mean distance 51.8 um, worst 99.1 um (u_engine.g_channel[2].u_channel.capture_word[63], cluster 32)

The floorplan check passes its spare items (22 passed). The flow's check counts the 43 spare
flops' tied clock pins apart from the unclocked pins that fail it, and the flat timing
counts the 2,654 spare outputs on no net (four partitions and the top) apart from the
drivers without parasitics.

Decaps
------

``reports/4_route_decaps.rpt``::

   free sites 122,442: decaps 96,742, spares 8,253, rest 17,447 (too short)
   region             sg13g2_decap_8  sg13g2_decap_4  capacitance pF
   port strip                  2,088             653        115.9
   north band                  8,562           4,895        528.5
   store band, east margin and between partitions: no free row
   total                      10,650           5,548        644.4

The shift ECO takes out 1,390 decaps where its cells need sites and the service ECO 31. The
route stage's detailed routing, whose antenna repair placed 26 diodes, left 21 fewer decaps
than were inserted, so 14,756 decaps (586.1 pF) stay in the final layout. Against one
cycle's charge at peak of the top's own cells (43.43 mW, 241.3 pC) they give an estimated
droop of 412 mV, 34% of VDD.

The route stage and both ECOs ran again from this run's clock tree database without the
decaps::

   figure                                    without decaps        with decaps
   global-route overflow, route stage        59 tracks             59 tracks
   router violations, route stage            434 ... 2, 0          the same sequence
   router violations, shift ECO              367 ... 7, 0          365 ... 7, 0
   router violations, service ECO            15, 0                 17, 0
   antenna diodes (global route, router)     2 + 35 + 3            2 + 12 + 26
   check_antennas after routing              0                     0
   router DRC reports (three stages)         empty                 empty
   final setup / hold, slow                  +0.548 / +0.296       +0.549 / +0.295
   final setup / hold, fast                  +2.411 / +0.100       +2.411 / +0.100

Both runs need 40 antenna diodes. With the decaps more of them are placed by the detailed
router than by the global route's repair, since the decaps fill the sites beside the pins.

Hold cells
----------

The top's clock tree stage inserts 1,157 delay cells (1,091 in release 2.1). Read path by
path on release 2.1's placement, 542 of those 1,091 sit on the response outputs, where the
partitions' result registers are clocked 0.11 to 0.15 ns before the top's own registers at
the fast corner and the outputs' minimum budget is 0, 546 before the route stores' SRAM pins
and 3 before top registers. The partition no longer pads its ``rsp`` outputs, since its hold
margin fell from 0.15 to 0.05 ns in release 2.1: its fast view's clock-to-output fell from
1.071 to 0.839 ns on average. The same placement with release 2.0's views took 529 cells, and
a repair margin of 0 still took 1,064, so every cell serves the func mode's hold check at the
fast corner, which sign-off makes, and none was removed (plan, section Port budgets).

Recording sign-off
------------------

The figures were recorded in the working tree on these layouts, the partition's first
(``signoff run -j 7 --record signoff/lpm_domain.toml``, 2,012 s, beside the top's layout
and the own checks), then the top's (``-j 10``, 3,699 s), and committed as a3cffec. The
top's run took the final testbench, whose command-length check catches top mutant 96. This
is the recording run, not the release.

Top::

   PASS  lock, design, size, placement, structure, antenna, grid, equiv, bench (16 of 16),
         macros, parasitics, crossings (14), electrical (28), corners, slack (69), coverage,
         routing, power, ir, gatesim (22), rtl, lvs, mutants, exceptions, clocks,
         constrained, sdc, drc (3,690 s), levels, goals
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   mutants: survivor 101 and 106 (control), as before; 96 caught (test=latency)

Partition::

   SIGNOFF PASS lpm_domain: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   mutants: survivor 96 and 109 (control), as before

The own checks on the same layouts all passed: static IR at 1.25 times peak 0.175% in the
partition and 1.111% at the top (limits 0.6% and 1.35%), current density at most 44.0% and
69.5% of the budget (VSS TopVia1 of the north band at the top), TopMetal2 spacing 0 places,
flat timing in all six sessions (setup +0.247 ns, hold +0.098 ns), the stricter antenna deck
0 markers, and the netlist tests with their fault cases.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (lpm_top-07, signoff-07)
     - release 2.2 (this run)
   * - cells after synthesis
     - 24,349
     - 24,349
   * - placed cells, sign-off (no fill, decap or tap)
     - 34,275
     - 34,964
   * - their area
     - 568,551 um2
     - 576,286 um2
   * - decap cells, final
     - 0
     - 14,756 (9,666 of 8 sites, 5,090 of 4), 586.1 pF
   * - spare clusters
     - 0
     - 43, 473 cells, 6,241.5 um2
   * - largest distance, register to cluster
     - none
     - 99.1 um
   * - delay cells, clock tree stage (service) / shift ECO / service ECO
     - 1,091 / 308 / 24
     - 1,157 / 396 / 30
   * - clock buffers
     - 796
     - 847
   * - scan enable, port to latest pin, final
     - 1.966 / 0.885 ns (slow / fast)
     - 1.981 / 0.892 ns
   * - overflow after placement / at the route stage
     - 11 / 16
     - 24 / 59
   * - router violations
     - 0
     - 0
   * - sign-off setup, func and mbist, slow / fast
     - +0.316 / +2.389
     - +0.342 / +2.453
   * - sign-off setup, shift, slow / fast
     - +4.931 / +7.993
     - +5.136 / +8.080
   * - sign-off hold, func and mbist, slow / fast
     - +0.352 / +0.121
     - +0.368 / +0.141
   * - sign-off hold, shift, slow / fast
     - +0.359 / +0.121
     - +0.373 / +0.141
   * - flat timing, setup / hold
     - +0.208 / +0.052
     - +0.247 / +0.098
   * - power at peak, block
     - 285.63 mW
     - 284.66 mW (leakage 17.8 uW, 8.1 before)
   * - IR drop at 1.25 x peak, own check
     - 1.143% (VSS); 1.39% over both levels
     - 1.111% (VSS); 1.29% over both levels
   * - current density, own check
     - 70.4% of the budget
     - 69.5% (VSS TopVia1, north band)
   * - recording sign-off run time
     - 3,895 s
     - 3,699 s

Worst paths of the recording sign-off (``flow/checks/worst_paths.py``); none keeps less
than 20 ps::

   func, mbist  setup slow +0.342  u_engine.armed_second[3] -> u_engine.g_channel[3].u_channel.u_sender.upd_data[63]
   every mode   hold  fast +0.141  u_engine.g_channel[3].u_channel.access_decode -> ...capture_decode
   shift        setup slow +5.136  rst_core_n (port) -> u_engine.g_channel[3].u_channel.default_result[15]

Not met and not run
-------------------

The droop figure is an estimate without the rails' own capacitance, the macros and the
package, and no transient analysis was run. No metal-only change was made with the spare
cells. The top's hold margin of 0.1 ns applies to every end, so the shift ECO also pads the
top's inner ends, which the plan's reason for the margin does not cover; the repair takes one
margin for the whole design, and this was left as it is.
