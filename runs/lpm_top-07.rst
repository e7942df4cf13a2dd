lpm_top-07: release 2.1 top, planned scan enable tree
=====================================================

This run lays release 2.0's top out again on the partition of run lpm_domain-10, with the
same floorplan, pins, taps and grid (3,336.96 x 2,033.64 um). Only the scan enable changes:
the repairs of release 2.0 had buffered ``test_scan_en`` by ``repair_design -case_ports``,
and its tree took 4.2 ns after the port in the flat timing of run lpm_domain-09.

.. image:: lpm_top-07.png
   :width: 480

Scan enable
-----------

The planned tree is built in the placement stage, after ``repair_design -case_ports``, which
now leaves the scan enable alone, in place of the 747 repeaters that the earlier repairs had
put on it::

   scan enable tree: 4396 pins, 11 stages, 649 buffers (port 1, spine 6, trunk 8, leaf 551,
   branch 71, limb 12), worst fanout 8, 0 pins outside the regions

The port buffer stands at the port on the west edge, and a spine of six repeaters at most
450 um apart runs along the north band to the farthest trunk. A trunk stands beside each
partition pin and in each quarter of the band, where the top's own 4,392 scan flops sit. A
first build without the spine had one net of about 3 mm from the port buffer to the trunks,
which took 2.43 ns of the tree's 3.33 ns. The shift-mode report after each stage::

   stage        tree slow  tree fast  longest net  slew      setup     hold
   placement    2.380      1.303      800 um       0.165 ns  17.056    +0.525
   clock tree   2.381      1.304      800 um       0.164 ns  16.712    +0.335
   route        2.138      1.086      745 um       0.148 ns  16.924    +0.228
   shift ECO    1.993      0.898      745 um       0.151 ns  17.093    +0.255
   service ECO  1.992      0.898      745 um       0.151 ns  17.094    +0.255
   final        1.966      0.885      745 um       0.146 ns  17.108    +0.262

On the final layout with its extracted parasitics, the scan enable reaches the partition pins
at the slow corner 0.95, 1.35, 1.53 and 1.81 ns (domains 0 to 3) after the flat timing's
shift reference (2.643 ns), so the partition's budget of 24 ns for ``test_scan_en`` keeps
2.19 ns in hand.

Hold at the top's inputs
------------------------

The top keeps its hold margin of 0.1 ns and its minimum budgets of 0 (plan, section Port
budgets). On this run's layouts the top's registers behind its inputs are up to 0.262 ns late
against the flat reference at the fast corner (``test_scan_en`` into
``u_engine.g_channel[1].u_channel.stack_map``), with a flat hold slack of +0.146 ns there. In
release 2.0 the same figures were 0.341 ns and +0.007 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (lpm_top-06)
     - release 2.1 (this run)
   * - cells after synthesis
     - 24,349
     - 24,349
   * - placed cells, without fill, taps and diodes
     - 33,265
     - 33,714
   * - their area
     - 547,611 um2
     - 565,498 um2
   * - delay cells, hold repair of the clock tree stage (service)
     - 548
     - 1,091
   * - delay cells, shift ECO / service ECO
     - 270 / 104
     - 308 / 24
   * - clock buffers
     - 804
     - 796
   * - scan enable, port to latest pin
     - 4.2 ns (flat timing), repair buffers
     - 1.97 ns, 11 stages, 649 buffers
   * - overflow after placement / at the route stage
     - 29 / 34
     - 11 / 16
   * - router violations
     - 0
     - 0
   * - setup, slow / fast
     - +0.225 / not read
     - +0.333 / +2.443
   * - hold, slow / fast
     - +0.363 / +0.100
     - +0.297 / +0.107

The flat timing of both levels passes all six sessions: setup +0.208 ns (func, slow) and hold
+0.052 ns (func and shift, fast), where release 2.0 had +0.204 ns and +0.007 ns. The worst hold
end is inside the partitions, level 4's SRAM data pin ``A_DIN[59]``, at the partition's own
hold margin. Sign-off's timing of the final top (``--only slack,electrical``) reads setup
+0.316 ns and hold +0.121 ns, with every electrical item passed.

Hold cells at the response outputs
----------------------------------

The hold repair of the clock tree stage put 1,091 delay cells into the top against 548 in
release 2.0, 17,887 um2 more cell area. In the clock tree stage's database 388 of them drive
the top's ``rsp*_data`` and ``rsp*_valid`` ports, and 542 stand in the chains before those
ports; in release 2.0 no delay cell drove a port. These ports pass the partitions' response
outputs through the port strip, and the top's hold repair keeps 0.1 ns at them against a
minimum budget of 0. The likely cause, not checked path by path, is the partition's hold
margin: release 2.0's partition padded its own output paths to 0.15 ns of hold, and with its
margin at 0.05 ns that padding moves from the partitions to the top. The rest of the delay
cells stand before the route stores' data pins, as in release 2.0.

Recording sign-off
------------------

The figures of both release 2.1 layouts were recorded at commit de6fd5d, on the layouts that
this run and run lpm_domain-10 made, in their build folder, by ``signoff run --record`` of
the partition and then of the top, each as ``make signoff SIGNOFF_RECORD=--record`` runs it,
followed by the own checks and netlist tests of ``make signoff``. They took 1,783 s and
3,895 s; the antenna deck and the netlist tests ran beside the partition's run. A first run
of the top beside the partition's was stopped after 283 s, before any figure was written,
since the top's power and levels checks read the partition's finished run. This is the
recording run, not the release: the release of 2.1 is a plain ``make signoff`` from a clean
clone of the commit that holds these figures, which has not been made yet.

Partition::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  placement    3 of 3 items passed, 68 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  bench        10 of 10 items passed, 77 s
   PASS  antenna      1 of 1 items passed, 113 s
   PASS  crossings    8 of 8 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 238 s
   PASS  parasitics   3 of 3 items passed, 319 s
   PASS  corners      15 of 15 items passed, 320 s
   PASS  electrical   28 of 28 items passed, 320 s
   PASS  slack        60 of 60 items passed, 326 s
   PASS  rtl          7 of 7 items passed, 508 s
   PASS  routing      6 of 6 items passed, 566 s
   PASS  macros       11 of 11 items passed, 633 s
   PASS  lvs          11 of 11 items passed, 634 s
   PASS  gatesim      14 of 14 items passed, 640 s
   PASS  power        3 of 3 items passed, 672 s
   PASS  exceptions   3 of 3 items passed, 675 s
   PASS  clocks       15 of 15 items passed, 676 s
   PASS  constrained  26 of 26 items passed, 676 s
   PASS  sdc          29 of 29 items passed, 681 s
   PASS  ir           2 of 2 items passed, 728 s
   PASS  mutants      2 of 2 items passed, 802 s
   PASS  drc          3 of 3 items passed, 1777 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS lpm_domain: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 18 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  antenna      1 of 1 items passed, 83 s
   PASS  bench        16 of 16 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  macros       11 of 11 items passed, 257 s
   PASS  parasitics   3 of 3 items passed, 265 s
   PASS  electrical   28 of 28 items passed, 270 s
   PASS  corners      15 of 15 items passed, 272 s
   PASS  slack        69 of 69 items passed, 275 s
   PASS  crossings    14 of 14 items passed, 284 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  gatesim      22 of 22 items passed, 727 s
   PASS  routing      6 of 6 items passed, 749 s
   PASS  power        5 of 5 items passed, 964 s
   PASS  ir           2 of 2 items passed, 1076 s
   PASS  rtl          7 of 7 items passed, 1261 s
   PASS  exceptions   3 of 3 items passed, 1279 s
   PASS  clocks       21 of 21 items passed, 1280 s
   PASS  constrained  26 of 26 items passed, 1283 s
   PASS  sdc          31 of 31 items passed, 1293 s
   PASS  mutants      2 of 2 items passed, 1356 s
   PASS  lvs          11 of 11 items passed, 1369 s
   PASS  drc          3 of 3 items passed, 3887 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures, against release 2.0's release run (signoff-06):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (signoff-06)
     - release 2.1 (recorded)
   * - partition cell area (sign-off)
     - 626,766 um2
     - 601,305 um2
   * - top cell area (sign-off)
     - 550,611 um2
     - 568,551 um2
   * - partition setup / hold, worst over modes and corners
     - +0.135 / +0.138 ns
     - +0.286 / +0.058 ns
   * - top setup / hold
     - +0.162 / +0.107 ns
     - +0.316 / +0.121 ns
   * - flat timing, worst setup / hold
     - +0.204 / +0.007 ns
     - +0.208 / +0.052 ns
   * - power at peak, partition / block
     - 61.23 / 287.65 mW
     - 60.55 / 285.77 mW
   * - static drop at 1.25 x peak, partition / top / both
     - 0.255% / 1.117% / 1.37%
     - 0.245% / 1.144% / 1.39%
   * - current density, share of the budget, partition / top
     - 44.6% / 69.0%
     - 54.3% / 70.4%
   * - coverage, lines and branches, partition / top
     - 99.4%, 98.3% / 98.6%, 98.1%
     - 99.4%, 98.3% / 98.6%, 98.1%
   * - mutants, partition / top
     - 30 of 30 and 18 of 20 / 30 of 30 and 17 of 20
     - 30 of 30 and 18 of 20 / 30 of 30 and 17 of 20

The own checks after both runs passed on the same files::

   pass ir lpm_domain: 0 of 2 rails over 0.60%     (VDD 0.204%, VSS 0.245% at 1.25 x)
   pass ir lpm_top: 0 of 2 rails over 1.35%        (VDD 0.802%, VSS 1.144% at 1.25 x)
   pass current lpm_domain: 0 of 18 net and layer pairs over the limit   (at most 54.3%)
   pass current lpm_top: 0 of 26 net and layer pairs over the limit      (at most 70.4%)
   pass tm2: 0 places under 5 um beside a line wider than 5 um over more than 50 um
   pass flat timing: 6 sessions
   pass antenna: 0 markers in 31 rules (build/checks/antenna/lpm_top.lyrdb)

The netlist tests passed: scan through all 20 chains with 0 bits wrong (1,506 or 1,507
flops in each partition chain, 1,098 in each of the top's), four-state reset and memory
BIST at both levels, and each of the ten fault cases failed as it must.

The partition's current density rose from 44.6% to 54.3% of the budget, on VDD Metal1 at
(472.13, 1054.62) um in channel B. The top's is 70.4% of the budget at the VSS TopVia1 cuts
of the north band (572.64, 1906.12) um, against 69.0% in release 2.0, still under the
limit with little room.

Worst paths
-----------

From the recording run's timing reports (``flow/checks/worst_paths.py``). No path keeps
less than 20 ps.

.. list-table::
   :header-rows: 1

   * - level, mode
     - check, corner
     - slack (ns)
     - start
     - end
   * - partition, func and mbist
     - setup, slow
     - +0.286
     - ``u_level4_stage.captured[40]``
     - ``u_result_stage.macro_address[6]``
   * - partition, func, mbist and shift
     - hold, fast
     - +0.058
     - ``u_issue.far_data[123]``
     - level 4's SRAM (``u_level4.g_wide.u_macro``)
   * - partition, shift
     - setup, slow
     - +3.934
     - ``rst_n`` (port)
     - ``u_result_stage.macro_address[4]``
   * - top, func and mbist
     - setup, slow
     - +0.316
     - ``u_engine.armed_second[4]``
     - ``u_engine.g_channel[3].u_channel.u_sender.upd_data[59]``
   * - top, func, mbist and shift
     - hold, fast
     - +0.121
     - ``u_store_bist.u_march.select[2]``
     - route store 2's SRAM (``u_store2.g_wide.u_macro``)
   * - top, shift
     - setup, slow
     - +4.931
     - ``rst_core_n`` (port)
     - ``u_engine.g_channel[3].u_channel.pending[21]``

