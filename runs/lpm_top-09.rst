lpm_top-09: release 2.3 top on the partition of run lpm_domain-14
=================================================================

This run lays the top out again on the partition of run lpm_domain-14, whose abstract and
timing views changed with the partition's new layout. The top's RTL, floorplan, pins, taps,
grid, clocks, budgets and constraints are those of release 2.2 (3,336.96 x 2,033.64 um). Its
flow now also reads each corner's parasitics as sign-off scales them in the routed stages,
and its ECOs look for hold pads on paths that miss setup, of which they found none. A clean
clone of commit 2cb434d, built from synthesis at 8 threads, gave the same final DEF and GDS
at both levels as the working tree.

.. image:: lpm_top-09.png
   :width: 480

.. image:: lpm_top-09-cells.png
   :width: 480

The second picture is the final layout's cells: the partitions and the route stores in grey,
the top's logic in tan, decaps in blue and the spare clusters in red.

The same one-off script as in run lpm_domain-13 read the drivers of the partition pins in
this top's final netlist: sg13g2_buf_1 on all 2,048 ``req`` data pins and on 24 of the 32
``req`` valid pins (sg13g2_buf_2 on 8), sg13g2_sdfrbpq_1 or _2 on the update bus,
sg13g2_buf_1 or sg13g2_sdfrbpq_1 on ``sts_clear``, sg13g2_inv_1 at the weakest on
``test_mode``, and sg13g2_buf_4 on every clock pin and sg13g2_buf_16 on ``test_scan_en``.
None is weaker than sg13g2_buf_1, which the partition's constraints name.

The flow's own reading, now on sign-off's scaled parasitics::

   before eco slow: setup 0.086 hold 0.201        (service ECO)
   slack slow: setup 0.235 hold 0.201
   slack fast: setup 2.380 hold 0.106

Recording sign-off
------------------

``make signoff SIGNOFF_CORES=14 SIGNOFF_RECORD=--record`` on the clean clone of 2cb434d with
an empty home ran the partition's sign-off (1,276 s), then the top's (3,139 s), then the own
checks and netlist tests::

   SIGNOFF PASS lpm_domain: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   mutants: partition survivors 96 and 109, top 101 and 106 (control), as before

The own checks passed: static IR at 1.25 times peak 0.207% in the partition (VDD) and 1.158%
at the top (VSS), 1.37% over both levels (limits 0.6%, 1.35% and 2%); current density at most
47.9% of the budget in the partition (VSS Metal1) and 70.0% at the top (VSS TopVia1 of the
north band); TopMetal2 spacing 0 places; flat timing in all six sessions (setup +0.293 ns,
hold +0.085 ns). The recorded figures are those of release record signoff-09.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (lpm_top-08, signoff-08)
     - release 2.3 (this run)
   * - cells after synthesis
     - 24,349
     - 24,349
   * - placed cells, sign-off / their area
     - 34,964 / 576,286 um2
     - 35,153 / 572,772 um2
   * - decap cells, final
     - 14,756, 586.1 pF
     - 15,108 (9,951 of 8 sites, 5,157 of 4), 601.4 pF
   * - spare clusters, largest distance to a register
     - 43, 473 cells, 99.1 um
     - 42, 462 cells, 98.9 um
   * - delay cells, clock tree stage / shift ECO / service ECO
     - 1,157 / 396 / 30
     - 1,459 / 343 / 32
   * - clock buffers
     - 847
     - 805
   * - scan enable, port to latest pin, final (slow / fast)
     - 1.981 / 0.892 ns
     - 2.068 / 0.863 ns
   * - overflow after placement / at the route stage
     - 24 / 59 tracks
     - 40 / 43 tracks
   * - router violations, DRC in sign-off
     - 0, 0
     - 0, 0
   * - sign-off setup, func and mbist, slow / fast
     - +0.342 / +2.453 ns
     - +0.324 / +2.400 ns
   * - sign-off setup, shift, slow / fast
     - +5.136 / +8.080 ns
     - +5.106 / +8.048 ns
   * - sign-off hold, func and mbist, slow / fast
     - +0.368 / +0.141 ns
     - +0.345 / +0.134 ns
   * - sign-off hold, shift, slow / fast
     - +0.373 / +0.141 ns
     - +0.356 / +0.137 ns
   * - flat timing, setup / hold
     - +0.247 / +0.098 ns
     - +0.293 / +0.085 ns
   * - power at peak, block
     - 284.66 mW
     - 283.60 mW
   * - IR drop at 1.25 x peak, own check
     - 1.111% (VSS); 1.29% over both levels
     - 1.158% (VSS); 1.37% over both levels
   * - current density, own check
     - 69.5% of the budget
     - 70.0% (VSS TopVia1, north band)
   * - recording sign-off run time
     - 3,699 s
     - 3,139 s at 14 cores

Worst paths of the recording sign-off (``flow/checks/worst_paths.py``)::

   func, mbist  setup slow +0.324  u_engine.armed_first[5] -> u_engine.g_channel[0].u_channel.u_sender.upd_data[62]
   func, mbist  hold  fast +0.134  u_domain3 (its view)      -> rsp29_data[6]
   shift        setup slow +5.106  rst_core_n (port)        -> u_engine.g_channel[3].u_channel.count[7]
   shift        hold  fast +0.137  u_domain3 (its view)      -> rsp29_data[6]

Not met and not run
-------------------

The clock tree stage put 1,459 delay cells into the top, 302 more than in release 2.2; they
were not read path by path. The flat timing reads the nominal parasitics at both corners, as
do the partition's timing views. A one-off flat session on this run's layouts with the SPEFs'
capacitance scaled as sign-off scales it (1.12 slow, 0.88 fast) read setup +0.123 ns at the
slow corner and hold +0.086 ns at the fast one (func +0.091 ns), so the committed flat check
overstates the setup margin by about 0.17 ns. The droop figure is an estimate without the
rails' own capacitance, the macros and the package.
