signoff-01: first full sign-off runs of both levels
===================================================

Both levels were built by ``make`` in a fresh clone of commit 3ca53f1 (7 min 46 s on 8
threads for both layout flows) and signed off there, the partition first. The partition's
final DEF is byte for byte the one of the earlier run in the working tree; its GDS differs
only in the time stamps of the GDS header.

Partition
---------

The full run passes (30 min 51 s at ``-j 8`` in the working tree, and again in the clone)::

   PASS  slack        60 of 60 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS lpm_domain: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are recorded in ``runs/signoff.csv``, written by the sign-off command's
``--record``: setup slack +0.029 ns, hold slack +0.025 ns, 19.22 mW at the workload,
16,191 cells at synthesis, die 1,379,370 um2. The drop that the own IR script reports at
1.25 times that power is 1.90 mV on VDD (0.159%) and 1.82 mV on VSS (0.152%), against the
partition's share of 0.6% (``make check-ir-lpm_domain``).

A first partition run, before the hold ECO kept margin for the slow corner's extra
capacitance, failed on two items::

   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_issue.near_address[7]$_DFF_P_/Q 354.4 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -0.14884 ns (at least 0), u_level4_stage.valid_a$_DFF_PP0_/Q to mode[0]$_DFF_PP0_/D

Sign-off times the slow corner with 12% more capacitance than the flow's nominal
extraction. The ECO now repairs slew and capacitance with 15% in hand and setup with a
margin of 0.2 ns, and both items pass.

Top, first run
--------------

The first top run, in the working tree on the database of run lpm_top-02, failed on these
items; it was stopped during DRC::

   fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_test_interface.u_fail_sync.stage2 (scan_clk) to test_scan_out[19] (clk_core)
   fail slew/func/typ_1p20V_25C: 4 pins over; worst u_domain2/clk 1.741 ns (at most 0.476)
   fail capacitance/func/typ_1p20V_25C: 6 pins over; worst clkbuf_leaf_3__00401_/X 5522 fF (at most 4800)
   fail setup/func/slow_1p08V_125C: -0.065183 ns, u_cross_pclk.command_addr[1]$_DFFE_PP_/Q to u_cross_core.response_rdata[2]$_DFFE_PP_/D
   fail hold/func/typ_1p20V_25C: -0.1141 ns, req23_data[25] to u_domain2/req7_data[25]; 911 of 11763 endpoints miss
   fail drop/VDD: 1.4338 % (at most 1.08), 17.2 mV at clkbuf_leaf_2__00401_ (2171.28, 1632.45)
   fail input_delay/mbist: test_scan_in[0], test_scan_in[10], test_scan_in[11] and 17 more: [0, 2.7] ns

Causes and fixes, all in commit 3ca53f1:

* The typical timing view of the partition was left from an earlier partition, because
  the layout flow built only the slow and fast views. Its clock pin and port arcs were
  wrong, which gave the typical-corner slew, capacitance and hold misses and the drop at
  the leaf buffers of the partition clocks. The flow now builds all three views.
* The two low APB address bits are ignored by the interface, and are listed as unread.
* ``test_scan_out[19]`` is driven by the last flop of a scan chain that lies in the test
  interface. It carries shift data only and is listed as a crossing of no functional use.
* The APB command crossing is bounded by a core period instead of 6 ns. The core reads the
  command two or more of its cycles after the synchronized request rises.
* In memory BIST the scan data ports take half the scan period again, with a bound of the
  scan period.

Top, second run
---------------

The full run of the clone's top (commit 3ca53f1) passed every check that had ended when
this record was written, except LVS and the timing checks. The top rebuilt from commit
89a5616, with the corrected memory BIST constraints, gave a byte-identical final DEF, so
the results below hold for one layout.

::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   ERROR lvs          11 of 12 items passed
           error inside/lpm_domain: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

* The timing checks could not read the memory BIST constraints: the timer cannot take back
  an input delay that counts from a reference pin. The service constraints now stand in a
  file of their own, which the functional and memory BIST modes both source.
* LVS ran before the partition's own run in the clone had passed, because both were
  started together; the top must run after the partition, as ``make signoff`` does.
* DRC of the top had run for more than 70 minutes when this record was written, and its
  result is not known here.

The timing checks were then run alone on the rebuilt top (``--only``, with their own out
folder)::

   PASS  structure    7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  corners      15 of 15 items passed
   PASS  slack        69 of 69 items passed
   PASS  clocks       24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          31 of 31 items passed

The crossings check then failed on the scan data ports in memory BIST, now on the scan
clock, on the partitions' reset pins, which the top's reset reaches directly, and on the
last flop of the fourth top chain. Each is listed with its reason in the top's
configuration, and the check passes (15 of 15 items). ``signoff run --early`` passes on
the final DEF of both levels.

Every check of the top has now passed in one run or another on this layout except DRC,
whose run had not ended, and LVS, which stopped for the reason above. A single full run
of the top after the partition's is still to be made.

The own checks on the top's final files: static drop at 1.25 times the sign-off power
10.66 mV (0.889%) on VDD and 8.37 mV (0.697%) on VSS against the top's share of 1.35%;
TopMetal2 wide spacing clean on the GDS (51 shapes); flat timing over both levels in all
six mode and corner sessions, worst setup +0.070 ns and worst hold +0.005 ns (shift mode,
fast corner). Sign-off notes that the partition's power at the top is taken from its
Liberty, so the top's drop is an estimate.
