signoff-02: both levels through one full sign-off run each
==========================================================

The partition ran first and the top after it, each in full, in the working tree. Every
level is built by ``make`` from the commit named for it; the stages rebuild only when the
content of their inputs changes.

Partition
---------

Commit 2a150df (the node and leaf stages folded into one walk stage, with byte-identical
netlists, so no layout stage reran). Its inputs have not changed since. Full run, 22 min
at ``-j 12``::

   PASS  slack        60 of 60 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 1324 s
   PASS  record       18 of 18 items passed
   SIGNOFF PASS lpm_domain: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup slack +0.029 ns, hold slack +0.025 ns (shift mode, fast corner), 19.22 mW,
16,191 cells at synthesis. The own checks on its files::

   VDD  1.52 mV at peak, 1.90 mV (0.159%) at 1.25 x against the share of 0.60%
   VSS  1.46 mV at peak, 1.82 mV (0.152%) at 1.25 x
   current: worst Metal1 38.0% (VSS), TopVia1 5.1%, of the 70% budget
   pass current lpm_domain: 0 of 18 net and layer pairs over the limit

The current-density check ran on the partition for the first time. It had stopped on
TopVia1 pieces that the solver joins to wire nodes beside the via on both sides.

Mutants: 30 of 30 and 17 of 20 in the control draw. Survivors, with their reasons:

* 92, ``lpm_mbist.sv:73``, the March state's read stuck at 0: the BIST then reads nothing,
  and with fault-free memory models it still reports a pass. A bench run that forced one
  read-data bit of the root macro during BIST caught it (18 of 20), but it reaches into
  the design through a bind on the kit's model, which sign-off's design check rejects, so
  it was not kept. The netlist BIST test (``make tests``) forces such a bit on the final
  netlist and sees the failure. A fault-injecting macro model for the bench is not written.
* 96 and 109, ``lpm_walk_stage.sv:117``, ``copy_b`` of level 2 and ``write_c`` of level 4
  without reset: each loads a register that the reset holds at 0, so the first clock edge
  in reset clears it, and the clock runs through every reset.

Top, first run
--------------

On the layout of lpm_top-02 (commit 5c5f51a), the whole run, 94 min at ``-j 12``. DRC
passed for the first time on the top (it ended 68 minutes into the run), and so did LVS,
with the partition's run found in the same tree. Two checks failed::

   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 1.1714 % (at most 1.08), 14.1 mV at clkbuf_12_3_0__00401_ (2057.04, 1730.73)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for lpm_top: run once with --record, and commit it
   SIGNOFF FAIL lpm_top (not signed off): 29 passed; failed: ir, record

The drop was the partitions' own power (19.22 mW each), which the top's earlier runs had
only as Liberty states. The grid was changed as run lpm_top-03 describes. The record row
is written by the next run's ``--record``. The own current-density check failed on the same
files on Metal1 (VDD 149.6%, VSS 121.1% of the budget), which lpm_top-03 also mends.

After the grid change the crossings check failed on the scan chains' last flops, whose
names follow the stitching by place. The memory BIST entry for the scan outputs now takes
every source.

Top, second run
---------------

On the layout of lpm_top-03 (commit 0f865bd, in a worktree of the same commit whose
partition files are those of the partition run above), the whole run with ``--record``,
68 min at ``-j 12``::

   PASS  crossings    15 of 15 items passed
   PASS  slack        69 of 69 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 4101 s
   PASS  levels       1 of 1 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup slack +0.142 ns, hold slack +0.065 ns (fast corner, in each mode), 121.09 mW,
drop 0.83% on VSS against 1.08%, coverage 99.1% of lines and 98.2% of branches, mutants
27 of 30 and 17 of 20. The top rebuilt by ``make`` in the main tree from the same commit
gives a final DEF and GDS byte for byte equal to those that were signed off.

The own checks on the same files all pass::

   ir lpm_top   VDD 11.55 mV (0.962%), VSS 12.44 mV (1.036%) at 1.25 x, share 1.35%
   current      worst VSS TopVia1 65.1%, VSS Metal1 50.4% of the 70% budget
   tm2          0 places under 5 um
   flat timing  6 sessions; worst setup +0.070 ns (func and mbist, slow),
                worst hold +0.027 ns (shift, fast)
   tests        scan shift through all chains, outputs known after reset from X and
                memory BIST on the final netlists of both levels, and each fault sample fails

With the partition's 0.159%, the drop at 1.25 times peak adds up to 1.12% on VDD and
1.19% on VSS against the requirements' 2%.

Top mutant survivors, with what is known of them:

* 19, ``lpm_bist_sequencer.sv:87``, and 22, ``lpm_sram.sv:23``: the fail flag with every
  domain taken as done, and the route stores' BIST address bit 0 inverted. With fault-free
  memory models BIST never fails and a march in another address order passes too, so
  neither shows. They need the fault-injecting macro model named above.
* 101, ``lpm_mbist.sv:92``: the settle count of the partition BIST changes the march's
  length by a few cycles, and no bench checks that length exactly.
* 8 (``lpm_update_engine.sv:106``, the end of BIST seen by the update channel), 96
  (``lpm_result_stage.sv:206``, ``copy_busy``) and 106 (``lpm_issue.sv:154``,
  ``issue_copy`` without reset) were not analysed in this round and stand as weaknesses
  of the top bench.
