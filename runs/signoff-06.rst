signoff-06: release 2.0
=======================

Release 2.0 is commit 644a630. A plain ``make signoff SIGNOFF_CORES=14`` (no
``SIGNOFF_RECORD``) ran once from a clean clone of that commit, with an empty home folder,
beside the locked limits, so the lock check ran at both levels. It rebuilt both layouts from
the sources, ran the full sign-off of the partition and then of the top, each with its record
check against the figures of run signoff-05 in runs/signoff.csv, and then the own checks, the
stricter antenna deck and the netlist tests. It took 8,138 s and ended with exit status 0:
SIGNOFF PASS at both levels, and every own check and netlist test passed. ``make handoff``
then ran in the same clone (section Hand-off).

The final GDS of both levels in the clone is byte for byte the same as the one in the
working tree from which the pictures of runs lpm_domain-09 and lpm_top-06 were drawn, so
those pictures show the released layout.

.. image:: lpm_top-06.png
   :width: 480

Partition
---------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        10 of 10 items passed, 102 s
   PASS  crossings    8 of 8 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  slack        60 of 60 items passed, 175 s
   PASS  gatesim      14 of 14 items passed, 222 s
   PASS  mutants      2 of 2 items passed, 291 s
   PASS  power        3 of 3 items passed, 349 s
   PASS  ir           2 of 2 items passed, 405 s
   PASS  rtl          7 of 7 items passed, 463 s
   PASS  routing      6 of 6 items passed, 467 s
   PASS  lvs          11 of 11 items passed, 572 s
   PASS  drc          3 of 3 items passed, 1660 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lpm_domain: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures: 16,191 cells after synthesis, 626,766 um2 of cells on 1,357,829 um2, 61.23 mW at
peak, drop 0.204% against 0.48% at peak, setup +0.135 ns and hold +0.138 ns, lines 99.4%
and branches 98.3% covered, mutants 30 of 30 and 18 of 20 (96 and 109 survive, walk-stage
flops without a reset, as in release 1.0).

Top
---

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  slack        69 of 69 items passed, 238 s
   PASS  crossings    14 of 14 items passed, 240 s
   PASS  coverage     3 of 3 items passed, 292 s
   PASS  gatesim      22 of 22 items passed, 657 s
   PASS  power        5 of 5 items passed, 814 s
   PASS  routing      6 of 6 items passed, 946 s
   PASS  ir           2 of 2 items passed, 1037 s
   PASS  mutants      2 of 2 items passed, 1359 s
   PASS  rtl          7 of 7 items passed, 1383 s
   PASS  lvs          11 of 11 items passed, 1401 s
   PASS  drc          3 of 3 items passed, 4223 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS lpm_top: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff exit 0, 8138 s, commit 644a630

Figures: 24,349 cells after synthesis, 287.65 mW at peak with each partition at its own
61.23 mW, drop 0.894% (VSS) against 1.08% at peak, setup +0.162 ns and hold +0.107 ns, lines
98.6% and branches 98.1% covered, mutants 30 of 30 and 17 of 20 (96, 101 and 106 survive as
in release 1.0; three mutants on the SRAMs' idle pins and scan mode were set aside by
sign-off). Die 3,336.96 x 2,033.64 um, 6,786,175 um2 (goal 7 mm2), aspect ratio 1.6409 (goal
1.55 to 1.65). The crossings check, which failed in run signoff-05, passes with the entry of
commit 1e36a6e.

Every figure of both levels equals that of run signoff-05, which the record check compared
item by item.

Own checks and netlist tests
----------------------------

The own checks after the two sign-off runs, on the same files::

   pass ir lpm_domain: 0 of 2 rails over 0.60%          (VDD 0.255%, VSS 0.166% at 1.25 x)
   pass ir lpm_top: 0 of 2 rails over 1.35%             (VDD 0.815%, VSS 1.117% at 1.25 x)
   pass current lpm_domain: 0 of 18 net and layer pairs over the limit   (at most 44.6%)
   pass current lpm_top: 0 of 26 net and layer pairs over the limit      (at most 69.0%)
   pass tm2: 0 places under 5 um beside a line wider than 5 um over more than 50 um
   pass flat timing: 6 sessions   (setup +0.204 ns func slow, hold +0.007 ns shift fast)
   pass antenna: 0 markers in 31 rules (build/checks/antenna/lpm_top.lyrdb)

The drop over both levels is at most 1.37% (0.255% in the partition and 1.117% at the top,
each the worst rail), against 2%.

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

Each of the tests' ten fault cases failed as it must (the chain trace and the shift of a cut
chain, a capture fault, a chain one flop longer than counted, an unreset flop and a stuck
SRAM bit in the partition; a capture fault, an unreset flop and a stuck SRAM bit in a
partition and in a route store at the top).

The flat timing's worst hold end, +0.007 ns in shift at the fast corner, is
``test_scan_en`` into the scan enable of the top's flop
``u_engine.g_channel[1].u_channel.eval_slot[3]``, through two inverters. The flat session
places the port's zero minimum budget at the mean clock arrival over the registers of both
levels (1.273 ns), and this flop's clock arrives at 1.587 ns. Sign-off, which takes the
mean over the top's own registers, reads the same end at +0.107 ns. What limits it is the
spread of the top's scan clock tree at the fast corner (1.35 to 1.64 ns) against a port
budget of zero; the top's hold repair keeps 0.1 ns for this reason (run lpm_top-06).

Hand-off
--------

``make handoff`` ran in the same clone after ``make signoff`` (726 s, exit status 0). It
built the views of both levels into ``build/handoff/`` and checked them. The top's Liberty,
written in one session per corner from constraints without ``set_driving_cell``, agrees with
the top's own timing within 0.43% at every corner::

   views lpm_top slow: clock_to_output +0.13%, setup +0.29%, 15512 figures agree
   views lpm_top typ:  clock_to_output +0.14%, setup +0.43%, 15512 figures agree
   views lpm_top fast: clock_to_output +0.05%, setup +0.40%, 15512 figures agree
   lef lpm_domain: 0 of 1072 signal pins off the south and north edges (944 south, 128 north)
   lef lpm_domain: VDD has 39 shapes, VSS 24, all on TopMetal1
   lef lpm_top: 0 of 3907 signal pins off the south and west edges (3776 south, 131 west)
   lef lpm_top: VDD and VSS have 8 shapes each, all on TopMetal2
   netlist lpm_top: 2 modules: lpm_domain lpm_top

Its static drop and current-density reports, made from its own runs of sign-off's
parasitics and IR checks, give the same figures as the own checks above.

Worst paths
-----------

The worst path of each level and mode at its worst corner, from this run's timing reports
(``flow/checks/worst_paths.py``). No sign-off path keeps less than 20 ps.

.. list-table::
   :header-rows: 1

   * - level, mode
     - check, corner
     - slack (ns)
     - start
     - end
   * - partition, func and mbist
     - setup, slow
     - +0.135
     - ``u_level4_stage.key_c[0]``
     - ``u_result_stage.macro_address[4]``
   * - partition, func, mbist and shift
     - hold, fast
     - +0.138
     - ``upd_data[50]`` (port)
     - ``u_issue.buffer_data[50]``
   * - partition, shift
     - setup, slow
     - +1.698
     - ``test_scan_en`` (port)
     - a clock gate of the metadata line (``u_meta_line.g_entry[13].u_gate.u_icg``)
   * - top, func and mbist
     - setup, slow
     - +0.162
     - ``u_engine.g_channel[0].u_channel.state[1]``
     - ``u_engine.lost_address[7]``
   * - top, func and mbist
     - hold, fast
     - +0.148
     - ``u_engine.g_channel[1].u_channel.access_address[5]``
     - ``u_engine.g_channel[1].u_channel.capture_word[13]``
   * - top, shift
     - setup, slow
     - +6.071
     - ``rst_core_n`` (port)
     - ``u_engine.g_channel[3].u_channel.default_result[15]``
   * - top, shift
     - hold, fast
     - +0.107
     - ``test_scan_en`` (port)
     - ``u_engine.g_channel[1].u_channel.eval_slot[3]``

Clock insertion
---------------

Mean arrival of each clock at the level's registers after its pin, and the earliest and
latest register, from this run's timing tables (``flow/checks/clock_insertion.py``)::

   level       mode   clock     corner  registers  mean   earliest  latest  (ns)
   lpm_domain  func   clk_core  slow    6025       1.77   1.69      1.93
   lpm_domain  func   clk_core  typ     6025       1.13   1.07      1.23
   lpm_domain  func   clk_core  fast    6025       0.77   0.72      0.83
   lpm_top     func   clk_core  slow    4297       3.33   3.23      3.47
   lpm_top     func   clk_core  typ     4297       2.18   2.11      2.28
   lpm_top     func   clk_core  fast    4297       1.52   1.47      1.60
   lpm_top     func   pclk      slow    90         1.08   1.05      1.10
   lpm_top     func   scan_clk  slow    7          3.20   3.17      3.23
   lpm_top     shift  scan_clk  slow    4394       3.43   3.10      3.57
   lpm_top     shift  scan_clk  fast    4394       1.56   1.35      1.64

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-04)
     - release 2.0 (this run)
   * - die
     - 3,507.84 x 1,965.60 um, 6.895 mm2, 1.78:1
     - 3,336.96 x 2,033.64 um, 6.786 mm2, 1.64:1
   * - partition
     - 864.72 x 1,595.16 um, 1,379,370 um2
     - 822.00 x 1,651.86 um, 1,357,829 um2
   * - partition setup / hold, sign-off
     - +0.264 / +0.059 ns
     - +0.135 / +0.138 ns
   * - top setup / hold, sign-off
     - +0.013 / +0.061 ns
     - +0.162 / +0.107 ns
   * - power at peak, partition / block
     - 61.13 / 288.3 mW
     - 61.23 / 287.65 mW
   * - drop at 1.25 x peak, own check, partition / top / both
     - 0.163% / 0.912% / 1.08%
     - 0.255% / 1.117% / 1.37%
   * - current density, worst, share of the budget, partition / top
     - 44.2% / 54.9%
     - 44.6% / 69.0%
   * - global-route overflow of the partition, in tracks
     - 4,438
     - 2,235 (router violations 0 at both)
   * - make signoff from a clean clone
     - 7,137 s
     - 8,138 s

Not met
-------

The partition still routes with the global router's congestion allowed: 2,235 tracks of
overflow at the route stage (1,470 after placement), against 4,438 in release 1.0; the
detailed router leaves no violation (run lpm_domain-09, section Not met). The top's current
density uses 69.0% of its budget at the VSS TopVia1 cuts of the north band (572.64,
1906.12 um), under the limit but with little room.
