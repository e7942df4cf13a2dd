signoff-04: release 1.0
=======================

``make signoff`` ran once from a clean clone of commit 759a004, with an empty home folder
(``make signoff SIGNOFF_CORES=14 SIGNOFF_RECORD=--record``). It rebuilt both layouts from the
sources (runs lpm_domain-08 and lpm_top-05), ran the full sign-off of the partition and then
of the top, and then the own checks, the stricter antenna deck and the netlist tests.
It took 7,137 s and ended with exit status 0: SIGNOFF PASS at both levels, and every own
check and netlist test passed.
The clone stood beside the locked limits, so the lock check ran at both levels. ``make
handoff`` ran in the same clone once the partition had passed (784 s) and passed.

Partition
---------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        10 of 10 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 90 s
   PASS  slack        60 of 60 items passed, 118 s
   PASS  gatesim      14 of 14 items passed, 203 s
   PASS  mutants      2 of 2 items passed, 239 s
   PASS  power        3 of 3 items passed, 282 s
   PASS  ir           2 of 2 items passed, 345 s
   PASS  rtl          7 of 7 items passed, 377 s
   PASS  lvs          11 of 11 items passed, 482 s
   PASS  drc          3 of 3 items passed, 1172 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpm_domain: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures: 16,191 cells after synthesis, 61.13 mW at peak, drop 0.130% against 0.48%, setup
+0.264 ns and hold +0.059 ns, the same as run signoff-03, since the partition's sources are
unchanged.

Top
---

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 177 s
   PASS  slack        69 of 69 items passed, 227 s
   PASS  crossings    14 of 14 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 270 s
   PASS  gatesim      22 of 22 items passed, 472 s
   PASS  power        5 of 5 items passed, 781 s
   PASS  ir           2 of 2 items passed, 872 s
   PASS  rtl          7 of 7 items passed, 1104 s
   PASS  lvs          11 of 11 items passed, 1166 s
   PASS  mutants      2 of 2 items passed, 1204 s
   PASS  drc          3 of 3 items passed, 3779 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures: 24,346 cells after synthesis, 288.3 mW at peak with each partition at its own
61.13 mW, drop 0.730% (VDD) and 0.683% (VSS) against 1.08%, setup +0.013 ns and hold
+0.061 ns, lines 98.6% and branches 98.1% covered, mutants 30 of 30 and 17 of 20 (top 96,
101 and 106 survive as in run signoff-03; three mutants on the SRAMs' idle pins were set
aside by sign-off). The die is 6,895,010 um2 at 1.78:1, the one open row in
signoff/pending (``lpm_top_aspect_ratio``). Against signoff-03, the top's setup slack fell
from +0.111 ns to +0.013 ns. On the layouts with the new grid (runs lpm_top-04 and
lpm_top-05) the worst path is the long wire of ``test_scan_in[11]`` from the west pins to
partition 2, in the func mode.

Own checks and netlist tests
----------------------------

The own checks after the two sign-off runs, on the same files::

   pass ir lpm_domain: 0 of 2 rails over 0.60%          (VDD 0.132%, VSS 0.163% at 1.25 x)
   pass ir lpm_top: 0 of 2 rails over 1.35%             (VDD 0.912%, VSS 0.854% at 1.25 x)
   pass current lpm_domain: 0 of 18 net and layer pairs over the limit   (at most 44.2%)
   pass current lpm_top: 0 of 26 net and layer pairs over the limit      (at most 54.9%)
   pass tm2: 0 places under 5 um beside a line wider than 5 um over more than 50 um
   pass flat timing: 6 sessions   (setup +0.143 ns slow, hold +0.023 ns shift fast)
   pass antenna: 0 markers in 31 rules (build/checks/antenna/lpm_top.lyrdb)

The netlist tests on the final netlists of both levels::

   chain 0 to 15: 1506 or 1507 flops, 1515 or 1516 bits compared, 0 wrong (partitions)
   chain 16 to 19: 1098 flops each, 1924 bits compared, 0 wrong (top)
   pass lpm_domain scan
   pass lpm_top scan
   outputs known from the end of an 80 ns reset through 300 cycles
   pass lpm_domain reset_x
   outputs known from the end of an 80 ns reset through 400 core cycles
   pass lpm_top reset_x
   bist_done after 15639 cycles, bist_fail is 0
   pass lpm_domain bist
   test_mbist_done after 2612 scan_clk cycles, test_mbist_fail is 0
   pass lpm_top bist

Each of the tests' ten fault cases failed as it must: in the partition a cut chain (seen by
the chain trace and by the shift), a capture fault, a chain one flop longer than counted,
an unreset flop and a stuck SRAM bit; at the top a capture fault, an unreset flop and a
stuck SRAM bit in a partition and in a route store.

Hand-off
--------

``make handoff`` built the views of both levels into ``build/handoff/`` and checked them.
The top's Liberty, written in one session per corner from constraints without
``set_driving_cell``, agrees with the top's own timing within 0.41% at every corner::

   views lpm_top slow: clock_to_output +0.18%, setup +0.24%, 15592 figures agree
   views lpm_top typ:  clock_to_output +0.09%, setup +0.34%, 15592 figures agree
   views lpm_top fast: clock_to_output +0.13%, setup +0.41%, 15592 figures agree
   lef lpm_top: 0 of 3907 signal pins off the south and west edges (3776 south, 131 west)
   lef lpm_top: VDD and VSS have 8 shapes each, all on TopMetal2

Static drop at 1.25 times peak power, against each level's share of the 2% budget::

   rail   peak mV  peak %  x1.25 mV  x1.25 %  worst node
   lpm_domain (share 0.60%)
   VDD      1.27   0.106     1.59    0.132   clkbuf_5_4_0_clk/VDD Metal1 (486.00, 1418.01)
   VSS      1.56   0.130     1.96    0.163   FILLER_357_1708/VSS Metal1 (829.44, 1360.80)
   lpm_top (share 1.35%)
   VDD      8.75   0.729    10.94    0.912   FILLER_460_4814/VDD Metal1 (2311.20, 1746.36)
   VSS      8.20   0.683    10.25    0.854   clkbuf_leaf_8__00401_/VSS Metal1 (1070.76, 1742.20)

The drop over both levels is at most 1.08% (VDD), against 2%. Current density at 1.25 times
peak, the worst of each layer against 70% of the LEF's DC limit::

   net   layer      worst     limit         used %  place
   lpm_domain
   VDD   Metal1     0.3091    0.700 mA/um     44.2   (372.91, 1386.60)
   VDD   TopVia1    0.1081    0.980 mA/cut    11.0   (598.38, 1101.08)
   VSS   Via1-Via4  0.0187    0.280 mA/cut     6.7   (484.98, 1353.24)
   VDD   Metal5     0.0799    1.400 mA/um      5.7   (366.58, 1101.08)
   lpm_top
   VSS   TopVia1    0.5381    0.980 mA/cut    54.9   (1770.90, 1838.08)
   VSS   Metal2     0.6785    1.400 mA/um     48.5   (3396.66, 1636.74)
   VDD   Metal5     0.6168    1.400 mA/um     44.1   (1688.89, 1920.86)
   VSS   Metal1     0.2862    0.700 mA/um     40.9   (1434.28, 1651.86)
   VSS   Metal4     0.4595    1.400 mA/um     32.8   (633.67, 1890.86)
   VSS   Via2-Via4  0.0673    0.280 mA/cut    24.0   (1770.90, 1838.08)
   VSS   TopMetal2  1.8727   11.200 mA/um     16.7   (1748.40, 1884.64)
   VDD   Via1       0.0429    0.280 mA/cut    15.3   (1468.14, 1655.64)
   VDD   TopMetal1  1.3700   10.500 mA/um     13.0   (1694.94, 1895.86)
   VDD   TopVia2    0.6944    7.000 mA/cut     9.9   (1694.94, 1840.86)
   VSS   Metal3     0.0775    1.400 mA/um      5.5   (787.14, 1634.07)

Worst paths
-----------

The worst path of each level and mode at its worst corner, from this run's timing reports
(``flow/checks/worst_paths.py``).

.. list-table::
   :header-rows: 1

   * - level, mode
     - check, corner
     - slack (ns)
     - start
     - end
     - what limits it
   * - partition, func and mbist
     - setup, slow
     - +0.264
     - ``sts_clear`` (port, 3.4 ns outside)
     - ``u_error_log.err_address[6]``
     - the north port budget and the error log's clear across the partition
   * - partition, func, mbist and shift
     - hold, fast
     - +0.059
     - ``u_mbist.addr[4]``
     - ``u_result.g_wide.u_macro``
     - the SRAM's address hold at the fast corner
   * - partition, shift
     - setup, slow
     - +3.682
     - ``test_scan_en`` (port, 24 ns outside)
     - ``g_port[6].u_key_fifo.input_data[9]``
     - the scan enable's budget in shift
   * - top, func
     - setup, slow
     - +0.013
     - ``test_scan_in[11]`` (port, 2.7 ns outside)
     - ``u_domain2/test_scan_in[3]``
     - the scan input's service budget and the long wire from the west pins to
       partition 2
   * - top, mbist
     - setup, slow
     - +0.014
     - ``u_engine.armed_mem[1]``
     - ``u_engine.inject_armed``
     - the error-injection arming decode, 16 cells from flop to flop
   * - top, func, mbist and shift
     - hold, fast
     - +0.061
     - ``u_engine.g_channel[2].u_channel.store_read``
     - ``u_store2.g_wide.u_macro``
     - the route store's enable hold at the fast corner
   * - top, shift
     - setup, slow
     - +5.352
     - ``rst_core_n`` (port)
     - ``u_engine.g_channel[3].u_channel.done``
     - the reset's bound of 10 ns in shift

Record check
------------

This run wrote runs/signoff.csv with ``--record``, so the sign-off's record check, which
compares a run's figures with that file, did not run at either level (the ``N/A record``
lines above). At commit 759a004 the file still holds the top's figures from run signoff-03,
on the layout of run lpm_top-04 before the slits. This run's figures were committed in
5940880. The partition's rows are the same in both, and seven of the top's differ:

.. list-table::
   :header-rows: 1

   * - lpm_top figure
     - 759a004 (signoff-03)
     - 5940880 (this run)
   * - ``cell_area_um2``
     - 559942
     - 560590
   * - ``excepted_endpoints``
     - 3251
     - 3250
   * - ``hold_slack_ns``
     - 0.061587
     - 0.061407
   * - ``power_mw``
     - 288.285
     - 288.272
   * - ``setup_slack_ns``
     - 0.110815
     - 0.012537
   * - ``timed_endpoints``
     - 48542
     - 48541
   * - ``wire_length_um``
     - 2.34101e+06
     - 2.33415e+06

A later plain run from a clean clone of 759a004 (``make signoff`` without
``SIGNOFF_RECORD``) gave SIGNOFF PASS for lpm_domain and SIGNOFF FAIL for lpm_top at the
record check (``excepted_endpoints`` 3250, recorded as 3251). Make stopped at the top's
failure, so the own checks and the netlist tests did not run. A plain ``make signoff``
therefore does not pass at commit 759a004.
