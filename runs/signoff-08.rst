signoff-08: release 2.2
=======================

Release 2.2 is commit a3cffec. A plain ``make signoff SIGNOFF_CORES=14`` (no
``SIGNOFF_RECORD``) ran once from a clean clone of that commit, with an empty home folder,
beside the locked limits, so the lock check ran at both levels. It rebuilt both layouts from
the sources, ran the full sign-off of the partition and then of the top, each with its record
check against the figures of the recording sign-off in runs/signoff.csv (run lpm_top-08,
section Recording sign-off), and then the own checks, the stricter antenna deck and the
netlist tests. It took 8,222 s and ended with exit status 0: SIGNOFF PASS at both
levels, and every own check and netlist test passed. ``make handoff`` then ran in the same
clone, stopped in its view check, and passed after that check was mended (section Hand-off).

The layouts are those of runs lpm_domain-11 and lpm_top-08, rebuilt: the final DEF and
netlist of both levels in the clone are those from which those runs' pictures and figures
were taken, line for line.

.. image:: lpm_top-08-cells.png
   :width: 480

Partition
---------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  placement    3 of 3 items passed, 22 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 46 s
   PASS  crossings    8 of 8 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  bench        10 of 10 items passed, 94 s
   PASS  macros       11 of 11 items passed, 121 s
   PASS  parasitics   3 of 3 items passed, 134 s
   PASS  corners      15 of 15 items passed, 136 s
   PASS  electrical   28 of 28 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  slack        60 of 60 items passed, 140 s
   PASS  gatesim      14 of 14 items passed, 223 s
   PASS  mutants      2 of 2 items passed, 340 s
   PASS  power        3 of 3 items passed, 341 s
   PASS  exceptions   3 of 3 items passed, 404 s
   PASS  clocks       15 of 15 items passed, 405 s
   PASS  constrained  26 of 26 items passed, 405 s
   PASS  ir           2 of 2 items passed, 409 s
   PASS  sdc          29 of 29 items passed, 410 s
   PASS  rtl          7 of 7 items passed, 417 s
   PASS  routing      6 of 6 items passed, 575 s
   PASS  lvs          11 of 11 items passed, 579 s
   PASS  drc          3 of 3 items passed, 1502 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lpm_domain: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures: 16,191 cells after synthesis, 608,947 um2 of cells on 1,357,829 um2, 60.33 mW at
peak, setup +0.342 ns and hold +0.085 ns, lines 99.4% and branches 98.3% covered, mutants 30
of 30 and 18 of 20 (96 and 109 survive, as in releases 2.0 and 2.1).

Top
---

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  placement    3 of 3 items passed, 18 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  antenna      1 of 1 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  crossings    14 of 14 items passed, 222 s
   PASS  bench        16 of 16 items passed, 242 s
   PASS  parasitics   3 of 3 items passed, 277 s
   PASS  corners      15 of 15 items passed, 287 s
   PASS  electrical   28 of 28 items passed, 287 s
   PASS  slack        69 of 69 items passed, 290 s
   PASS  macros       11 of 11 items passed, 393 s
   PASS  coverage     3 of 3 items passed, 453 s
   PASS  gatesim      22 of 22 items passed, 701 s
   PASS  power        5 of 5 items passed, 882 s
   PASS  routing      6 of 6 items passed, 984 s
   PASS  ir           2 of 2 items passed, 1034 s
   PASS  lvs          11 of 11 items passed, 1185 s
   PASS  exceptions   3 of 3 items passed, 1208 s
   PASS  clocks       21 of 21 items passed, 1208 s
   PASS  constrained  26 of 26 items passed, 1209 s
   PASS  sdc          31 of 31 items passed, 1219 s
   PASS  rtl          7 of 7 items passed, 1283 s
   PASS  mutants      2 of 2 items passed, 1287 s
   PASS  drc          3 of 3 items passed, 3518 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS lpm_top: 31 passed; not applicable: frozen, rebuilt, faults

Figures: 24,349 cells after synthesis, 284.58 mW at peak with each partition at its own
60.33 mW, setup +0.342 ns and hold +0.141 ns, lines 98.6% and branches 98.1% covered,
mutants 30 of 30 and 18 of 20 (101 and 106 survive; 96 is caught by the command-length check
of ``test=latency``). Die 3,336.96 x 2,033.64 um, 6,786,175 um2, aspect ratio 1.6409 (goal
1.55 to 1.65).

The record check compared 21 figures of the partition and 26 of the top with those of the
recording sign-off. They agree within its tolerances; only the top's power differs, 284.58 mW
against 284.66 mW recorded.

Own checks and netlist tests
----------------------------

::

   pass ir lpm_domain: 0 of 2 rails over 0.60%   (VDD 0.154%, VSS 0.175% at 1.25 x peak)
   pass ir lpm_top: 0 of 2 rails over 1.35%      (VDD 0.827%, VSS 1.111%)
   pass current lpm_domain: 0 of 18 net and layer pairs over the limit   (at most 44.0%)
   pass current lpm_top: 0 of 26 net and layer pairs over the limit      (at most 69.5%)
   pass tm2: 0 places under 5 um beside a line wider than 5 um over more than 50 um
   pass flat timing: 6 sessions   (setup +0.247 ns func slow, hold +0.098 ns func and shift fast;
                                   2,654 spare outputs on no net left out of the parasitics count)
   pass antenna: 0 markers in 31 rules (build/checks/antenna/lpm_top.lyrdb)
   pass cells clock_tree
   pass lpm_domain scan, pass lpm_top scan (20 chains, 0 bits wrong)
   pass lpm_domain reset_x, pass lpm_top reset_x
   pass lpm_domain bist, pass lpm_top bist
   and the ten fault cases, each failing as it must

Hand-off
--------

``make handoff`` in the same clone ended with exit status 2 after 1,193 s. Its check of the
top's timing views against the layout stopped at the slow corner::

   Error: view_timing.tcl, 25 430 drivers without parasitics, 0 in part

The 430 drivers are the outputs of the top's spare cells (387 gates and 43 flops), which
stand on no net and drive no wire. Commit b14419f counts such outputs apart, with the same
procedure that the flat timing uses, and changes no layout script. Run again there on the
same build, the view check still failed, because a database gives an open pin the net NULL
where a netlist gives none. Commit 048b0c0 takes both, and ``make handoff`` at 048b0c0 in the
same clone, on the layouts of a3cffec, ended with exit status 0 (23 s, after the 1,193 s of
the first attempt had built the rest). The top's views agree with its timing within 2% or
10 ps at every corner::

   pass views lpm_top slow: 15512 figures agree
   pass views lpm_top typ: 15512 figures agree
   pass views lpm_top fast: 15512 figures agree

Without the SPEF the same count finds 38,241 drivers missing, so the check still fails where
parasitics are absent.

CI
--

``.ci/run`` on a clean clone of a3cffec, at low priority beside this run, passed with exit
status 0 in 2,264 s.

Rebuilt on a replaced machine
-----------------------------

The build machine was replaced after the release, and every result was rebuilt there from
committed files. A clean clone of commit 0478aa1, whose layout scripts, constraints, RTL and
sign-off settings are those of a3cffec, ran a plain ``make signoff SIGNOFF_CORES=14`` with an
empty home beside the locked limits (4,828 s, exit status 0) and then ``make handoff`` (620 s,
exit status 0). A clean clone of commit 57c28ff, in which the partition's sign-off
configuration reads its layout files from a file per variant (run lpm_domain-12), did the same
in 5,170 s and 671 s. Both gave::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lpm_domain: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS lpm_top: 31 passed; not applicable: frozen, rebuilt, faults

with every own check and netlist test passing as in the release run (flat timing setup
+0.247 ns and hold +0.098 ns, IR 0.175% and 1.111%, current density 44.0% and 69.5%), and
``pass views lpm_top`` with 15,512 figures agreeing at each corner. The cell maps drawn from
the rebuilt final DEFs (``flow/cell_map.py``) are byte for byte those committed as
lpm_domain-11-cells.png and lpm_top-08-cells.png, and the partition's final DEF was the same
file in both clones. The sign-off took about 60% of the release run's time on this machine.
``.ci/run`` on a clean clone of d336160 passed in 1,542 s.
