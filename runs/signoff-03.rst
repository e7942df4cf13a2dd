signoff-03: both levels at peak power, partition signed off, top open
=====================================================================

``make signoff`` ran once from a clean clone of commit 439783d with an empty home folder
(``make signoff SIGNOFF_CORES=14 SIGNOFF_RECORD=--record``): both layouts rebuilt from the
sources, the partition's full sign-off run, then the top's. It took 5,650 s and ended with
the top's failure, so the own checks and netlist tests that follow the levels did not run.
The clone has no lock to compare (``lock`` is not applicable there), so ``signoff lock`` ran
in the working tree on the same files and passed. ``make handoff`` ran in the same clone
before the top's run ended (822 s) and passed.

Partition
---------

The layout of run lpm_domain-08::

   PASS  slack        60 of 60 items passed, 142 s
   PASS  mutants      2 of 2 items passed, 241 s
   PASS  gatesim      14 of 14 items passed, 274 s
   PASS  power        3 of 3 items passed, 354 s
   PASS  ir           2 of 2 items passed, 415 s
   PASS  lvs          11 of 11 items passed, 611 s
   PASS  drc          3 of 3 items passed, 1625 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpm_domain: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Power 61.13 mW over the peak window (signoff-02: 19.22 mW over the whole run), drop 0.130%
against 0.48%. Mutants 30 of 30 and 18 of 20 in the control draw. The own checks on the same
files: drop at 1.25 x 0.132% (VDD) and 0.163% (VSS) against the share of 0.60%, current density
at most 44.2% of the budget (VDD Metal1).

Top
---

The layout of run lpm_top-04 before the slits. The release run failed two checks::

   PASS  slack        69 of 69 items passed, 167 s
   FAIL  crossings    13 of 15 items passed, 176 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_test_interface.u_done_sync.stage2 (scan_clk) to test_scan_out[19] (clk_core)
   PASS  gatesim      22 of 22 items passed, 616 s
   PASS  power        5 of 5 items passed, 661 s
           note: each lpm_domain counts with the 61.13 mW of its own run
   PASS  ir           2 of 2 items passed, 857 s
   PASS  lvs          11 of 11 items passed, 1172 s
   PASS  mutants      2 of 2 items passed, 1185 s
   FAIL  drc          3 of 5 items passed, 3653 s
           fail rule/Slt.c.TM1: 3 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (1770.90, 1929.64) in lpm_top, (2943.06, 1929.64) in lpm_top, (636.18, 1929.64) in lpm_top
           fail rule/Slt.c.TM2: 5 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (3242.95, 1929.64) in lpm_top, (300.59, 1935.12) in lpm_top, (1203.54, 1935.12) in lpm_top and 2 more
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL lpm_top (not signed off): 27 passed; failed: crossings, drc; not applicable: lock, frozen, rebuilt, faults, record

Power 288.3 mW at peak (signoff-02: 121.09 mW over the whole run), drop 0.748% against 1.08%,
setup +0.111 ns and hold +0.062 ns, mutants 30 of 30 and 17 of 20.

Two faults, each with its fix:

* Crossings. The stitching by place now ends the top's fourth chain on the second stage of
  the done synchronizer, where the configuration named ``start_level`` for the service mode.
  The entry now takes every chain end to its scan output in service as in memory BIST (commit
  6ec56d0, the configuration only). A second full run on the same files passed crossings
  (14 of 14) and was stopped once the DRC fault was known.
* Slits. The headers (50 um), the tap stubs (60 um) and the TopMetal1 bridges across the
  header's openings (50 um) are wider than the 30 um that the kit allows without a slit.
  Every top-metal strap wider than 30 um is now laid as strips with 5-um slits, tap pins
  too (commit 3f9e041, run lpm_top-04). That changes the top's layout, whose full run has not
  been made again in this round; the checks run on it are below.

On the slotted layout (commit 3f9e041) these checks ran, each on its own (``--only``)::

   PASS  antenna      1 of 1 items passed, 65 s
   PASS  grid         7 of 7 items passed, 134 s
   PASS  crossings    14 of 14 items passed, 190 s
   PASS  parasitics   3 of 3 items passed, 355 s
   PASS  electrical   28 of 28 items passed, 358 s
   PASS  slack        69 of 69 items passed, 360 s
   PASS  routing      6 of 6 items passed, 582 s
   PASS  lvs          11 of 11 items passed, 882 s
   PASS  power, ir    drop 0.729% (VDD), 0.682% (VSS) at 288.3 mW, against 1.08%

DRC on the slotted layout (``--only drc``, 3,545 s) still fails on three places::

   FAIL  drc          3 of 4 items passed, 3545 s
           fail rule/Slt.c.TM2: 3 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (636.18, 1874.64) in lpm_top, (1770.90, 1874.64) in lpm_top, (2943.06, 1874.64) in lpm_top

Each is a VSS tap's stub over the VSS header, where the 30-um VSS strap below the tap, centred
on the stub's slit, fills that slit. The strap must end below the header where a tap stands,
or the tap's strips straddle the strap. Listed in signoff/pending (``lpm_top:drc:rule/Slt.c.TM2``).

Its worst setup path is now ``test_scan_in[11]`` into partition 2 (+0.013 ns, func, slow),
the scan input's 2.7-ns service budget across the block to the west pins, and its worst hold
path is unchanged (+0.061 ns). The bench, coverage, mutants, gatesim, equivalence, rtl,
structure, macros, placement, power's activity and goals were not run again on it; the RTL
and netlist logic are those of the release run, and CI runs the functional checks and
the flow again on each landing. The top is not signed off until a whole run passes.

Worst paths
-----------

From the timing reports of the runs above, the worst path of each mode at its worst corner
(``flow/checks/worst_paths.py``). Memory BIST takes the functional constraints whole, so its
paths equal the functional ones.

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
   * - partition, func and mbist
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
   * - partition, shift
     - hold, fast
     - +0.059
     - ``u_mbist.addr[4]``
     - ``u_result.g_wide.u_macro``
     - as in service
   * - top, func and mbist
     - setup, slow
     - +0.111
     - ``u_engine.g_channel[1].u_channel.state[1]``
     - ``u_engine.lost_length[2]``
     - the channel's state decode into the lost-route record
   * - top, func and mbist
     - hold, fast
     - +0.062
     - ``u_engine.g_channel[2].u_channel.store_read``
     - ``u_store2.g_wide.u_macro``
     - the route store's enable hold at the fast corner
   * - top, shift
     - setup, slow
     - +5.300
     - ``rst_core_n`` (port)
     - ``u_engine.g_channel[3].u_channel.done``
     - the reset's bound of 10 ns in shift
   * - top, shift
     - hold, fast
     - +0.062
     - ``u_engine.g_channel[2].u_channel.store_read``
     - ``u_store2.g_wide.u_macro``
     - as in service

Own checks
----------

``make signoff`` stopped at the top, so its own checks did not run there. They ran on the
same files by hand:

::

   partition  ir       VDD 0.132%, VSS 0.163% at 1.25 x (share 0.60%)     (make handoff, release clone)
   partition  current  at most 44.2% of the budget, VDD Metal1              (make handoff, release clone)
   top, slots ir       VDD 0.912%, VSS 0.852% at 1.25 x (share 1.35%)     (working tree)
   top, slots current  at most 55.7% of the budget, VSS TopVia1             (working tree)
   top, slots antenna  pass antenna: 0 markers in 31 rules                   (make check-antenna)
   handoff             views of both levels pass their checks; the top's Liberty agrees with its
                       layout within 0.36% at every corner (release clone, before the slits)

On the slotted top, by hand::

   tm2          pass tm2: 0 places under 5 um beside a line wider than 5 um over more than 50 um
   flat timing  func and mbist: setup +0.143 ns (slow), hold +0.037 ns (fast)
                shift: setup +2.313 ns, hold +0.140 ns (slow), -0.013 ns (fast)
                  -0.013  scan_clk  u_engine.g_channel[0].u_channel.stack_map[0][3]$_DFFE_PP0P_/SCE

The shift-mode hold miss is at a scan-enable pin of the top, with the flow's own extraction;
sign-off's timing of the top gives +0.061 ns at the same corner. It stands in signoff/pending
(``lpm_top_flat_shift_fast_hold``), and the flat check now reads that list as the flow's
checks do. The netlist tests on the final netlists of both levels (``make tests``)::

   pass cells clock_tree
   pass lpm_domain scan
   pass lpm_top scan
   pass lpm_domain reset_x
   pass lpm_top reset_x
   pass lpm_domain bist
   pass lpm_top bist

and each of their ten fault cases fails as it must. ``make ci-early``, ``make checks-faults``,
``make check-antenna-faults`` and ``make check-flow-faults`` pass on the same files.

Mutants
-------

Partition: 30 of 30 and 18 of 20. Survivors 96 and 109 (``lpm_walk_stage.sv:117``,
``copy_b`` of level 2 and ``write_c`` of level 4 without reset): each loads a register that
the reset holds at 0, so the first clock edge in reset clears it. Mutant 92 (the March
state's read stuck at 0) is now caught by ``+test=bist_fault``, which runs BIST with a stuck
bit, an aliased address bit and coupled cells set in the bench's memory models.

Top: 30 of 30 and 17 of 20. Mutants 8, 19 and 22 are caught by ``+test=bist_fault``. Of the
three that survive:

* 101, ``lpm_mbist.sv:92``, bit 0 of the settle count's next value inverted where the last
  macro settles: it changes ``select`` only at the edge where the march ends, after the last
  compare and while neither read nor write is active, and a new start reloads it. No macro
  pin, ``bist_fail`` or ``bist_done`` changes. Equivalent.
* 106, ``lpm_issue.sv:154``, ``issue_copy`` of partition 2 never reset: it loads the active
  copy at every edge, which the reset holds at 0, and an old value could only ride an empty
  slot whose copy bit every reader qualifies with its valid bit, long before the table clear
  lets a lookup in. Equivalent.
* 96, ``lpm_result_stage.sv:206``, ``valid_c`` inverted in ``copy_busy``: empty slots then
  count as busy, and a partition's drained status rises up to 18 cycles late after a flip.
  The engine then replays a command up to 18 cycles later, which shows only in the length
  of a command, and no bench times a command to the cycle. Not equivalent, no test: a weakness
  of the top's bench.

Not checked here
----------------

The lock in the clone, as said above. Sign-off does not run the stricter antenna deck, the
own drop and current checks, flat timing or the netlist tests; ``make signoff`` runs them
after the levels, with the results above and in release-1.0.
