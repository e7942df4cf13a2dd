signoff-09: release 2.3
=======================

Release 2.3 is commit c63f98d. A plain ``make signoff SIGNOFF_CORES=14`` (no
``SIGNOFF_RECORD``) ran once from a clean clone of that commit, with an empty home folder,
beside the locked limits, so the lock check ran at both levels. It rebuilt both layouts from
the sources, ran the full sign-off of the partition and then of the top, each with its record
check against the figures of the recording sign-off in runs/signoff.csv (run lpm_top-09),
and then the own checks, the stricter antenna deck and the netlist tests. It took
6,644 s and ended with exit status 0: SIGNOFF PASS at both levels, and every own
check and netlist test passed. ``make handoff`` then ran in the same clone (section
Hand-off).

The layouts are those of runs lpm_domain-14 and lpm_top-09: the final DEFs and the top's GDS
in the clone equal byte for byte those from which those runs' pictures and figures were
taken.

.. image:: lpm_top-09-cells.png
   :width: 480

Partition
---------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 16 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  antenna      1 of 1 items passed, 41 s
   PASS  bench        10 of 10 items passed, 54 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  macros       11 of 11 items passed, 100 s
   PASS  parasitics   3 of 3 items passed, 102 s
   PASS  crossings    8 of 8 items passed, 102 s
   PASS  electrical   28 of 28 items passed, 104 s
   PASS  corners      15 of 15 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  slack        60 of 60 items passed, 112 s
   PASS  gatesim      14 of 14 items passed, 186 s
   PASS  mutants      2 of 2 items passed, 231 s
   PASS  power        3 of 3 items passed, 253 s
   PASS  rtl          7 of 7 items passed, 316 s
   PASS  exceptions   3 of 3 items passed, 321 s
   PASS  clocks       15 of 15 items passed, 322 s
   PASS  constrained  26 of 26 items passed, 322 s
   PASS  sdc          29 of 29 items passed, 324 s
   PASS  ir           2 of 2 items passed, 327 s
   PASS  routing      6 of 6 items passed, 388 s
   PASS  lvs          11 of 11 items passed, 444 s
   PASS  drc          3 of 3 items passed, 1131 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lpm_domain: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures: 16,213 cells after synthesis, 603,789 um2 of cells on 1,357,829 um2, 60.05 mW at
peak, setup +0.091 ns and hold +0.062 ns, lines 99.4% and branches 98.3% covered, mutants 30
of 30 and 18 of 20 (96 and 109 survive, as in releases 2.0 to 2.2). The ``sdc`` check holds
every input's driver to sg13g2_buf_1 in every mode.

Top
---

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  placement    3 of 3 items passed, 18 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  antenna      1 of 1 items passed, 84 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  crossings    14 of 14 items passed, 213 s
   PASS  parasitics   3 of 3 items passed, 236 s
   PASS  electrical   28 of 28 items passed, 241 s
   PASS  corners      15 of 15 items passed, 242 s
   PASS  slack        69 of 69 items passed, 254 s
   PASS  macros       11 of 11 items passed, 255 s
   PASS  bench        16 of 16 items passed, 256 s
   PASS  coverage     3 of 3 items passed, 413 s
   PASS  routing      6 of 6 items passed, 633 s
   PASS  gatesim      22 of 22 items passed, 678 s
   PASS  power        5 of 5 items passed, 715 s
   PASS  ir           2 of 2 items passed, 836 s
   PASS  rtl          7 of 7 items passed, 934 s
   PASS  lvs          11 of 11 items passed, 984 s
   PASS  mutants      2 of 2 items passed, 1145 s
   PASS  exceptions   3 of 3 items passed, 1378 s
   PASS  clocks       21 of 21 items passed, 1378 s
   PASS  constrained  26 of 26 items passed, 1380 s
   PASS  sdc          31 of 31 items passed, 1388 s
   PASS  drc          3 of 3 items passed, 2841 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS lpm_top: 31 passed; not applicable: frozen, rebuilt, faults

Figures: 24,349 cells after synthesis, 572,772 um2 of cells, die 3,336.96 x 2,033.64 um
(6.786 mm2, 1.64:1), 283.60 mW at peak for the block, setup +0.324 ns and hold +0.134 ns,
mutants 30 of 30 and 18 of 20 (101 and 106 survive). The worst paths and the clock insertion
(``flow/checks/worst_paths.py``, ``flow/checks/clock_insertion.py``) equal those of the
recording run, given in run lpm_top-09 and the integration notes.

Own checks and netlist tests
----------------------------

::

   pass ir lpm_domain: 0 of 2 rails over 0.60%        (VDD 0.207%, VSS 0.203% at 1.25 x peak)
   pass ir lpm_top: 0 of 2 rails over 1.35%           (VDD 0.809%, VSS 1.158%)
   pass current lpm_domain: 0 of 18 net and layer pairs over the limit   (at most 47.9%)
   pass current lpm_top: 0 of 26 net and layer pairs over the limit      (at most 70.0%)
   pass tm2: 0 places under 5 um beside a line wider than 5 um over more than 50 um
   pass flat timing: 6 sessions                       (setup +0.293 ns, hold +0.085 ns)
   pass antenna: 0 markers in 31 rules
   pass lpm_domain scan, reset_x, bist; pass lpm_top scan, reset_x, bist; pass cells clock_tree
   pass ten fault cases, each failing as it must

The flat timing reads the nominal parasitics (integration notes, open items).

Hand-off
--------

``make handoff`` in the same clone passed in 925 s: the views of both levels, their LEF pin
and supply checks, the netlists, the IR and current-density reports at 1.25 times peak, and
the timing views of the top against its sign-off::

   pass views lpm_top slow: 15512 figures agree
   pass views lpm_top typ: 15512 figures agree
   pass views lpm_top fast: 15512 figures agree
