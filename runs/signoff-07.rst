signoff-07: release 2.1
=======================

Release 2.1 is commit ec54b34. A plain ``make signoff SIGNOFF_CORES=14`` (no
``SIGNOFF_RECORD``) ran once from a clean clone of that commit, with an empty home folder,
beside the locked limits, so the lock check ran at both levels. It rebuilt both layouts from
the sources, ran the full sign-off of the partition and then of the top, each with its record
check against the figures of the recording sign-off in runs/signoff.csv (run lpm_top-07,
section Recording sign-off), and then the own checks, the stricter antenna deck and the
netlist tests. It took 7,777 s and ended with exit status 0: SIGNOFF PASS at both
levels, and every own check and netlist test passed. ``make handoff`` then ran in the same
clone (960 s, exit status 0).

The layouts are those of runs lpm_domain-10 and lpm_top-07, rebuilt: the final DEF, netlist
and SPEF of both levels in the clone are byte for byte those from which those runs' pictures
and figures were taken.

.. image:: lpm_top-07.png
   :width: 480

Partition
---------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  placement    3 of 3 items passed, 12 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  grid         7 of 7 items passed, 37 s
   PASS  antenna      1 of 1 items passed, 39 s
   PASS  crossings    8 of 8 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  bench        10 of 10 items passed, 82 s
   PASS  parasitics   3 of 3 items passed, 88 s
   PASS  corners      15 of 15 items passed, 92 s
   PASS  electrical   28 of 28 items passed, 94 s
   PASS  slack        60 of 60 items passed, 100 s
   PASS  macros       11 of 11 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 123 s
   PASS  gatesim      14 of 14 items passed, 187 s
   PASS  mutants      2 of 2 items passed, 292 s
   PASS  power        3 of 3 items passed, 294 s
   PASS  exceptions   3 of 3 items passed, 324 s
   PASS  constrained  26 of 26 items passed, 325 s
   PASS  clocks       15 of 15 items passed, 325 s
   PASS  sdc          29 of 29 items passed, 328 s
   PASS  ir           2 of 2 items passed, 349 s
   PASS  routing      6 of 6 items passed, 386 s
   PASS  rtl          7 of 7 items passed, 464 s
   PASS  lvs          11 of 11 items passed, 490 s
   PASS  drc          3 of 3 items passed, 1265 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lpm_domain: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures: 16,191 cells after synthesis, 601,305 um2 of cells on 1,357,829 um2, 60.55 mW at
peak, setup +0.286 ns and hold +0.058 ns, lines 99.4% and branches 98.3% covered, mutants 30
of 30 and 18 of 20 (96 and 109 survive, as in release 2.0).

Top
---

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 11 s
   PASS  grid         7 of 7 items passed, 23 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  antenna      1 of 1 items passed, 80 s
   PASS  bench        16 of 16 items passed, 141 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  parasitics   3 of 3 items passed, 162 s
   PASS  corners      15 of 15 items passed, 166 s
   PASS  electrical   28 of 28 items passed, 167 s
   PASS  macros       11 of 11 items passed, 169 s
   PASS  slack        69 of 69 items passed, 172 s
   PASS  crossings    14 of 14 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  gatesim      22 of 22 items passed, 599 s
   PASS  routing      6 of 6 items passed, 765 s
   PASS  power        5 of 5 items passed, 781 s
   PASS  ir           2 of 2 items passed, 874 s
   PASS  clocks       21 of 21 items passed, 1110 s
   PASS  exceptions   3 of 3 items passed, 1110 s
   PASS  constrained  26 of 26 items passed, 1111 s
   PASS  sdc          31 of 31 items passed, 1123 s
   PASS  rtl          7 of 7 items passed, 1131 s
   PASS  lvs          11 of 11 items passed, 1146 s
   PASS  mutants      2 of 2 items passed, 1151 s
   PASS  drc          3 of 3 items passed, 3997 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS lpm_top: 31 passed; not applicable: frozen, rebuilt, faults

Figures: 24,349 cells after synthesis, 285.63 mW at peak with each partition at its own
60.55 mW, setup +0.316 ns and hold +0.121 ns, lines 98.6% and branches 98.1% covered, mutants
30 of 30 and 17 of 20 (96, 101 and 106 survive as in release 2.0). Die 3,336.96 x
2,033.64 um, 6,786,175 um2, aspect ratio 1.6409 (goal 1.55 to 1.65).

The record check compared 21 figures of the partition and 26 of the top with those of the
recording sign-off. They agree within its tolerances; only the top's power differs, 285.63 mW
against 285.77 mW recorded.

Own checks and netlist tests
----------------------------

::

   pass ir lpm_domain: 0 of 2 rails over 0.60%
   pass ir lpm_top: 0 of 2 rails over 1.35%
   pass current lpm_domain: 0 of 18 net and layer pairs over the limit
   pass current lpm_top: 0 of 26 net and layer pairs over the limit
   pass tm2: 0 places under 5 um beside a line wider than 5 um over more than 50 um
   pass flat timing: 6 sessions
   pass antenna: 0 markers in 31 rules (build/checks/antenna/lpm_top.lyrdb)
   pass lpm_domain scan
   pass lpm_top scan
   pass lpm_domain reset_x
   pass lpm_top reset_x
   pass lpm_domain bist
   pass lpm_top bist

The drop over both levels is at most 1.39% (0.245% in the partition and 1.143% at the top,
each the worst rail), against 2%. The netlist tests passed through all 20 chains with
0 bits wrong, four-state reset and memory BIST at both levels, and each of the ten fault
cases failed as it must.



Hand-off
--------

``make handoff`` built the views of both levels into ``build/handoff/`` and checked them. The
top's Liberty agrees with the top's own timing within 2% or 10 ps at every corner (15,512
figures at each corner), the LEF pins sit on the edges the plan gives (944 south and 128
north for the partition, 3,776 south and 131 west for the top), the supply pins are on
TopMetal1 (partition) and TopMetal2 (top), and the top's netlist holds the modules
``lpm_domain`` and ``lpm_top``. Its own runs of sign-off's parasitics and IR checks pass the
own drop and current-density checks as above.

Clock insertion
---------------

Mean arrival of each clock at the level's registers after its pin, and the earliest and
latest register, from this run's timing tables (``flow/checks/clock_insertion.py``)::

   level       mode   clock     corner  registers  mean   earliest  latest  (ns)
   lpm_domain  func   clk_core  slow    6025       1.60   1.53      1.74
   lpm_domain  func   clk_core  typ     6025       1.04   0.98      1.12
   lpm_domain  func   clk_core  fast    6025       0.72   0.67      0.78
   lpm_top     func   clk_core  slow    4297       3.13   3.06      3.22
   lpm_top     func   clk_core  typ     4297       2.01   1.97      2.07
   lpm_top     func   clk_core  fast    4297       1.38   1.35      1.42
   lpm_top     func   pclk      slow    90         1.18   1.17      1.18
   lpm_top     func   scan_clk  slow    7          2.95   2.95      2.96
   lpm_top     shift  scan_clk  slow    4394       3.23   2.86      3.33
   lpm_top     shift  scan_clk  fast    4394       1.43   1.25      1.47

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (signoff-06)
     - release 2.1 (this run)
   * - partition cells after placement and repair, without fill, taps and diodes
     - 29,622, 623,451 um2
     - 26,525, 597,995 um2
   * - partition delay cells: clock tree stage, shift ECO, service ECO
     - 625, 3,139, 694
     - 1,511, 725, 34
   * - partition clock buffers
     - 2,062
     - 1,522
   * - scan enable, port to latest pin, slow: partition / top
     - 17.24 ns (chain) / 4.2 ns
     - 2.35 ns (8 stages) / 1.97 ns (11 stages)
   * - partition overflow after placement / at the route stage
     - 1,470 / 2,235, congestion allowed
     - 324 / 433, allowance off
   * - partition setup / hold, sign-off
     - +0.135 / +0.138 ns
     - +0.286 / +0.058 ns
   * - top setup / hold, sign-off
     - +0.162 / +0.107 ns
     - +0.316 / +0.121 ns
   * - flat timing, worst setup / hold
     - +0.204 / +0.007 ns
     - +0.208 / +0.052 ns
   * - power at peak, partition / block
     - 61.23 / 287.65 mW
     - 60.55 / 285.63 mW
   * - drop at 1.25 x peak, partition / top / both
     - 0.255% / 1.117% / 1.37%
     - 0.245% / 1.143% / 1.39%
   * - current density, worst, share of the budget, partition / top
     - 44.6% / 69.0%
     - 54.3% / 70.4%
   * - top delay cells: clock tree stage, shift ECO, service ECO
     - 548, 270, 104
     - 1,091, 308, 24
   * - make signoff from a clean clone
     - 8,138 s
     - 7,777 s

The worst setup and hold path of each level and mode is given in run lpm_top-07, section
Worst paths; none keeps less than 20 ps.

Not met
-------

The partition routes with the global router's congestion allowance off, but its global route
still ends with 433 tracks of overflow against the adjusted capacity in the channels' middle
band, which the detailed router clears (run lpm_domain-10, section Not met). The top's current
density uses 70.4% of its budget at the VSS TopVia1 cuts of the north band, under the limit
with little room.
