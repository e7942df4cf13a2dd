Runs
====

Each row is a run that decided something. Figures are at the slow corner with ideal
clocks, 5% derates and 0.2 ns of setup uncertainty. WNS and TNS are setup figures
after placement, unless the stage reached says otherwise. Hold is the worst hold slack
at the same stage. Overflow is the global router's total overflow in tracks, from a trial
route after placement. The DRC count is what the detailed router left.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC count
     - die area (um2)
   * - `lpm_domain-01 <lpm_domain-01.rst>`_ first floorplan
     - 2026-12-24
     - placement
     - +0.012
     - 0
     - not read
     - 20,491
     - none yet
     - 1,397,000
   * - `lpm_domain-01 <lpm_domain-01.rst>`_ lower channels, denser placement
     - 2026-12-24
     - placement
     - +0.217
     - 0
     - not read
     - 11,571
     - none yet
     - 1,397,000
   * - `lpm_domain-02 <lpm_domain-02.rst>`_ corridor of 60 um
     - 2026-12-24
     - placement
     - +0.216
     - 0
     - -0.698
     - 8,337
     - none yet
     - 1,399,000
   * - `lpm_domain-03 <lpm_domain-03.rst>`_ stages fenced under their strips (depth 4)
     - 2026-12-24
     - placement
     - -0.281
     - -7.79
     - not read
     - 11,916
     - none yet
     - 1,285,000
   * - `lpm_domain-04 <lpm_domain-04.rst>`_ denser TopMetal1 straps
     - 2026-12-24
     - placement
     - +0.282
     - 0
     - not read
     - 9,588
     - none yet
     - 1,399,000
   * - `lpm_domain-05 <lpm_domain-05.rst>`_ clock tree trial
     - 2026-12-24
     - clock tree (trial)
     - +0.069
     - 0
     - +0.050
     - not read
     - none yet
     - 1,399,000
   * - `lpm_top-01 <lpm_top-01.rst>`_ first top placement, Metal2 rail feeds
     - 2026-12-24
     - placement
     - -17.54 (+0.55 without the scan data ports)
     - -626.7 (0 without them)
     - -0.649
     - 0
     - none yet
     - 6,975,000
   * - `lpm_domain-06 <lpm_domain-06.rst>`_ crossings per strip, no change kept
     - 2026-12-24
     - placement
     - +0.216
     - 0
     - not read
     - 8,337
     - none yet
     - 1,399,000
   * - `lpm_domain-07 <lpm_domain-07.rst>`_ strips in pairs, root at the port region
     - 2026-12-24
     - GDS, sign-off
     - +0.029 (final, slow)
     - 0
     - +0.152 (slow), +0.065 (fast)
     - 3,115
     - 0
     - 1,379,370
   * - `lpm_top-02 <lpm_top-02.rst>`_ clock from the north, first routed top
     - 2026-12-24
     - GDS, sign-off
     - +0.264 (final, slow)
     - 0
     - +0.183 (slow), +0.073 (fast)
     - 10
     - 0
     - 6,895,000
   * - `lpm_top-03 <lpm_top-03.rst>`_ headers bridged, rows off the east rails
     - 2026-12-24
     - GDS, sign-off
     - +0.357 (final, slow)
     - 0
     - +0.168 (slow), +0.060 (fast)
     - 1
     - 0
     - 6,895,000
   * - `lpm_domain-08 <lpm_domain-08.rst>`_ input diodes, rst_n timed, power at peak
     - 2026-12-25
     - GDS, sign-off
     - +0.264 (final, slow)
     - 0
     - +0.242 (slow), +0.059 (fast)
     - 2,915
     - 0
     - 1,379,370
   * - `lpm_top-04 <lpm_top-04.rst>`_ grid for peak power, slotted
     - 2026-12-25
     - GDS, sign-off before the slits
     - +0.111 (sign-off, slow)
     - 0
     - +0.189 (slow), +0.062 (fast)
     - 1
     - 0
     - 6,895,000
   * - `lpm_top-05 <lpm_top-05.rst>`_ VSS straps end inside the header under the taps
     - 2026-12-25
     - GDS, sign-off a check group at a time
     - +0.013 (sign-off, slow)
     - 0
     - +0.179 (slow), +0.061 (fast)
     - 1
     - 0
     - 6,895,000
   * - `signoff-04 <signoff-04.rst>`_ release 1.0, both levels signed off
     - 2026-12-25
     - sign-off from a clean clone
     - +0.013 (top), +0.264 (partition), sign-off, slow
     - 0
     - +0.061 (top), +0.059 (partition), fast
     - 1
     - 0
     - 6,895,010
   * - `lpm_domain-09 <lpm_domain-09.rst>`_ turned columns, release 2.0's partition
     - 2026-12-25
     - GDS
     - +0.204 (final, slow)
     - 0
     - +0.405 (slow), +0.152 (fast)
     - 1,470
     - 0
     - 1,357,829
   * - `lpm_top-06 <lpm_top-06.rst>`_ the top on the turned partitions, 1.64:1
     - 2026-12-25
     - GDS
     - +0.225 (final, slow)
     - 0
     - +0.363 (slow), +0.100 (fast)
     - 29
     - 0
     - 6,786,175
   * - `signoff-05 <signoff-05.rst>`_ release 2.0 candidate, figures recorded
     - 2026-12-25
     - sign-off from a clean clone, with --record
     - +0.162 (top), +0.135 (partition), sign-off, slow
     - 0
     - +0.107 (top), +0.138 (partition), fast
     - 34 at the top's route stage
     - 0
     - 6,786,175
   * - `signoff-06 <signoff-06.rst>`_ release 2.0 (commit 644a630), both levels signed off
     - 2026-12-25
     - plain sign-off from a clean clone, record compared
     - +0.162 (top), +0.135 (partition), sign-off, slow
     - 0
     - +0.107 (top), +0.138 (partition), fast
     - 34 at the top's route stage, 2,235 at the partition's
     - 0
     - 6,786,175
   * - `lpm_domain-10 <lpm_domain-10.rst>`_ release 2.1's partition: inputs' hold budget, scan enable tree, 81-um clock leaves, allowance off
     - 2026-12-26
     - GDS
     - +0.208 (final, slow)
     - 0
     - +0.097 (slow), +0.052 (fast)
     - 324 (433 at the route stage, allowance off)
     - 0
     - 1,357,829
   * - `lpm_top-07 <lpm_top-07.rst>`_ release 2.1's top with its planned scan enable tree
     - 2026-12-26
     - GDS
     - +0.333 (final, slow)
     - 0
     - +0.297 (slow), +0.107 (fast)
     - 11
     - 0
     - 6,786,175
   * - `lpm_top-07 <lpm_top-07.rst>`_ release 2.1 candidate, figures recorded (section Recording sign-off)
     - 2026-12-26
     - sign-off with --record, in the working tree
     - +0.316 (top), +0.286 (partition), sign-off, slow
     - 0
     - +0.121 (top), +0.058 (partition), fast
     - 16 at the top's route stage, 433 at the partition's
     - 0
     - 6,786,175
   * - `signoff-07 <signoff-07.rst>`_ release 2.1 (commit ec54b34), both levels signed off
     - 2026-12-26
     - plain sign-off from a clean clone, record compared
     - +0.316 (top), +0.286 (partition), sign-off, slow
     - 0
     - +0.121 (top), +0.058 (partition), fast
     - 16 at the top's route stage, 433 at the partition's
     - 0
     - 6,786,175
   * - `lpm_domain-11 <lpm_domain-11.rst>`_ release 2.2's partition with decaps and spare
       clusters
     - 2026-12-26
     - GDS, sign-off with --record
     - +0.342 (sign-off)
     - 0
     - +0.282 (slow), +0.085 (fast), sign-off
     - 62 (255 at the route stage, allowance off)
     - 0
     - 1,357,829
   * - `lpm_top-08 <lpm_top-08.rst>`_ release 2.2's top with decaps and spare clusters,
       figures of both levels recorded
     - 2026-12-26
     - GDS, sign-off with --record
     - +0.342 (sign-off)
     - 0
     - +0.368 (slow), +0.141 (fast), sign-off
     - 24 (59 at the route stage)
     - 0
     - 6,786,175
   * - `signoff-08 <signoff-08.rst>`_ release 2.2 (commit a3cffec), both levels signed off
     - 2026-12-26
     - plain sign-off from a clean clone, record compared
     - +0.342 (top), +0.342 (partition), sign-off, slow
     - 0
     - +0.141 (top), +0.085 (partition), fast
     - 59 at the top's route stage, 255 at the partition's
     - 0
     - 6,786,175
   * - `lpm_domain-12 <lpm_domain-12.rst>`_ a metal-only change with two spare inverters on
       release 2.2's partition, signed off against the released layout
     - 2026-12-26
     - GDS, sign-off of the variant lpm_domain-metal_eco, recorded, then compared
     - +0.342 (sign-off)
     - 0
     - +0.085 (fast), sign-off
     - none (incremental route of 5 nets)
     - 0
     - 1,357,829
   * - `lpm_domain-13 <lpm_domain-13.rst>`_ release 2.2's partition signed off with the
       top's real input drivers (sg13g2_buf_1)
     - 2026-12-27
     - sign-off of the released layout
     - +0.341 (sign-off)
     - 0
     - +0.085 (fast), sign-off
     - 255 at the route stage (released layout)
     - 0
     - 1,357,829
   * - `lpm_domain-14 <lpm_domain-14.rst>`_ release 2.3's partition, laid out with the real
       input drivers, routed stages on sign-off's corner parasitics
     - 2026-12-27
     - GDS, sign-off with --record
     - +0.091 (sign-off)
     - 0
     - +0.062 (fast), sign-off
     - 467 (543 at the route stage)
     - 0
     - 1,357,829
   * - `lpm_top-09 <lpm_top-09.rst>`_ release 2.3's top on the partition of lpm_domain-14,
       figures of both levels recorded
     - 2026-12-27
     - GDS, sign-off with --record
     - +0.324 (sign-off)
     - 0
     - +0.134 (fast), sign-off
     - 40 (43 at the route stage)
     - 0
     - 6,786,175
   * - `signoff-09 <signoff-09.rst>`_ release 2.3 (commit c63f98d), both levels signed off
     - 2026-12-27
     - plain sign-off from a clean clone, record compared
     - +0.324 (top), +0.091 (partition), sign-off, slow
     - 0
     - +0.134 (top), +0.062 (partition), fast
     - 43 at the top's route stage, 543 at the partition's
     - 0
     - 6,786,175
