signoff-05: release 2.0 candidate, figures recorded
===================================================

``make signoff SIGNOFF_CORES=14 SIGNOFF_RECORD=--record`` ran once from a clean clone of commit
6480140, with an empty home folder. It rebuilt both layouts of the outline with turned
macros from the sources (runs lpm_domain-09 and lpm_top-06), ran the full sign-off of the
partition and then of the top, and then the own checks, the stricter antenna deck and the
netlist tests. The clone stood beside the locked limits, so the lock check ran at both
levels. Because the run wrote runs/signoff.csv, its record check did not compare, so this
run is not the release. Later commits change documents only, and one procedure of the
partition's placement script that leaves the placed DEF byte for byte the same.

Partition
---------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   28 of 28 items passed, 159 s
   PASS  slack        60 of 60 items passed, 172 s
   PASS  gatesim      14 of 14 items passed, 259 s
   PASS  mutants      2 of 2 items passed, 298 s
   PASS  power        3 of 3 items passed, 376 s
   PASS  ir           2 of 2 items passed, 465 s
   PASS  lvs          11 of 11 items passed, 677 s
   PASS  drc          3 of 3 items passed, 1966 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpm_domain: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-04)
     - this run
   * - outline
     - 864.72 x 1,595.16 um
     - 822.00 x 1,651.86 um
   * - die area
     - 1,379,370 um2
     - 1,357,829 um2
   * - cells after synthesis
     - 16,191
     - 16,191
   * - cell area, routed
     - 583,535 um2
     - 626,766 um2
   * - setup, worst of modes and corners
     - +0.264 ns
     - +0.135 ns
   * - hold, worst of modes and corners
     - +0.059 ns
     - +0.138 ns
   * - power at peak
     - 61.13 mW
     - 61.23 mW
   * - drop at peak, against 0.48%
     - 0.130%
     - 0.204%
   * - wire length
     - 2.10 m
     - 2.14 m
   * - lines, branches, mutants
     - 99.4%, 98.3%, 30 of 30 and 18 of 20
     - 99.4%, 98.3%, 30 of 30 and 18 of 20

The cell area grew by 43,231 um2, most of it hold buffers: 3,139 in the shift ECO, which
keeps 0.15 ns of hold at the partition's inputs for the flat timing, and the repeaters of
the scan enable tree. The drop rose from 0.130% to 0.204%, still under half its share. The
partition's TopMetal1 straps now stand up to 76 um apart over the port region, where release
1.0's stood 37.8 um apart, which is the likely cause; the drop map was not analysed further.

Worst paths of the partition, from this run's timing reports (``flow/checks/worst_paths.py``):

.. list-table::
   :header-rows: 1

   * - mode
     - check, corner
     - slack (ns)
     - from
     - to
   * - func, mbist
     - setup, slow
     - +0.135
     - ``u_level4_stage.key_c[0]``
     - ``u_result_stage.macro_address[4]``
   * - func, mbist, shift
     - hold, fast
     - +0.138
     - ``upd_data[50]`` (port)
     - ``u_issue.buffer_data[50]``
   * - shift
     - setup, slow
     - +1.698
     - ``test_scan_en`` (port)
     - a clock gate of the metadata line

Top
---

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 186 s
   FAIL  crossings    13 of 14 items passed, 228 s
           fail unlisted/func: 16 crossings with no [[crossing]] entry: test_scan_in[15] (asynchronous) to u_domain3.test_scan_in[3] (clk_core)
   PASS  electrical   28 of 28 items passed, 268 s
   PASS  slack        69 of 69 items passed, 275 s
   PASS  gatesim      22 of 22 items passed, 524 s
   PASS  routing      6 of 6 items passed, 727 s
   PASS  power        5 of 5 items passed, 762 s
   PASS  ir           2 of 2 items passed, 1076 s
   PASS  mutants      2 of 2 items passed, 1375 s
   PASS  lvs          11 of 11 items passed, 1600 s
   PASS  sdc          31 of 31 items passed, 1834 s
   PASS  drc          3 of 3 items passed, 5254 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lpm_top (not signed off): 29 passed; failed: crossings; not applicable: frozen, rebuilt, faults, record
   make signoff exit 2, 7762 s, commit 6480140

The top is therefore not signed off by this run. Its figures: 24,349 cells after synthesis,
287.65 mW at peak, setup +0.162 ns and hold +0.107 ns, die aspect ratio 1.6409 (goal 1.55 to
1.65), die area 6,786,175 um2 (goal 7 mm2). runs/signoff.csv holds the figures that this run
wrote for both levels.

The crossings miss follows from the new constraint of the scan data ports in service: they
are now timed on the scan clock there, as in memory BIST, so their paths into the
partitions' scan inputs became crossings to ``clk_core``. The entry that listed them for
memory BIST now names the func mode too (commit 1e36a6e, with its reason). ``signoff run
--only crossings`` on the same layout in the working tree then passed 14 of 14 items.

Worst paths of the top, from this run's timing reports:

.. list-table::
   :header-rows: 1

   * - mode
     - check, corner
     - slack (ns)
     - from
     - to
   * - func, mbist
     - setup, slow
     - +0.162
     - ``u_engine.g_channel[0].u_channel.state[1]``
     - ``u_engine.lost_address[7]``
   * - func, mbist
     - hold, fast
     - +0.148
     - ``u_engine.g_channel[1].u_channel.access_address[5]``
     - ``u_engine.g_channel[1].u_channel.capture_word[13]``
   * - shift
     - setup, slow
     - +6.071
     - ``rst_core_n`` (port)
     - ``u_engine.g_channel[3].u_channel.default_result[15]``
   * - shift
     - hold, fast
     - +0.107
     - ``test_scan_en`` (port)
     - ``u_engine.g_channel[1].u_channel.eval_slot[3]``

No path keeps less than 20 ps at either level.

Own checks
----------

Because the top's run failed, make stopped before its own checks. They were run by hand in
the same clone on its sign-off files, with the current-density script of commit 4ef73d8,
which reads macros turned R90 and R270 (the script of 6480140 stops on them):

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - static IR at 1.25 x peak, worst rail, against the share
     - 0.255% (VDD) against 0.60%
     - 1.117% (VSS) against 1.35%
   * - both levels together
     - 
     - 1.37% against 2%
   * - current density at 1.25 x peak, worst, share of 70% of the DC limit
     - 44.6% (VDD Metal1)
     - 69.0% (VSS TopVia1)

The flat timing (6 sessions, worst setup +0.204 ns, hold +0.007 ns), the netlist tests
(scan through all 20 chains, four-state reset and memory BIST on the final netlists, with
their fault cases) and the TopMetal2 spacing check passed on the same layouts in the working
tree (runs lpm_domain-09, lpm_top-06). The stricter antenna deck (make check-antenna) found no marker in 31 rules on
this clone's top GDS, and the TopMetal2 spacing check no place under 5 um there.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-04)
     - this run
   * - die
     - 3,507.84 x 1,965.60 um, 6.895 mm2, 1.78:1
     - 3,336.96 x 2,033.64 um, 6.786 mm2, 1.64:1
   * - top setup / hold, sign-off
     - +0.013 / +0.061 ns
     - +0.162 / +0.107 ns
   * - top drop at 1.25 x peak, own check
     - 0.912%
     - 1.117%
   * - top current density, worst
     - 54.9% of the budget
     - 69.0% of the budget
   * - partition drop at 1.25 x peak
     - 0.163%
     - 0.255%

The top's current density rose from 54.9% to 69.0% of its budget at the VSS TopVia1 cuts of
the north band (572.64, 1906.12 um), and the top's drop from 0.912% to 1.117%, both inside
their limits but with less room than in release 1.0. The TopMetal2 straps over the
partitions are 10.82 to 24.76 um wide, against 30 um in release 1.0, since the partition's
straps now stand closer.

Not run
-------

``make handoff`` was not run in this clone. In the working tree it stopped at the
current-density report on the partition's turned macros, which commit 4ef73d8 mends, and was
not run again. The plain ``make signoff`` that makes a release was not run.
Run signoff-06 made it on commit 644a630, release 2.0.
