lpm_top-07: release 2.1 top, planned scan enable tree
=====================================================

This run lays release 2.0's top out again on the partition of run lpm_domain-10, with the
same floorplan, pins, taps and grid (3,336.96 x 2,033.64 um). Only the scan enable changes:
the repairs of release 2.0 had buffered ``test_scan_en`` by ``repair_design -case_ports``,
and its tree took 4.2 ns after the port in the flat timing of run lpm_domain-09.

.. image:: lpm_top-07.png
   :width: 480

Scan enable
-----------

The planned tree is built in the placement stage, after ``repair_design -case_ports``, which
now leaves the scan enable alone, in place of the 747 repeaters that the earlier repairs had
put on it::

   scan enable tree: 4396 pins, 11 stages, 649 buffers (port 1, spine 6, trunk 8, leaf 551,
   branch 71, limb 12), worst fanout 8, 0 pins outside the regions

The port buffer stands at the port on the west edge, and a spine of six repeaters at most
450 um apart runs along the north band to the farthest trunk. A trunk stands beside each
partition pin and in each quarter of the band, where the top's own 4,392 scan flops sit. A
first build without the spine had one net of about 3 mm from the port buffer to the trunks,
which took 2.43 ns of the tree's 3.33 ns. The shift-mode report after each stage::

   stage        tree slow  tree fast  longest net  slew      setup     hold
   placement    2.380      1.303      800 um       0.165 ns  17.056    +0.525
   clock tree   2.381      1.304      800 um       0.164 ns  16.712    +0.335
   route        2.138      1.086      745 um       0.148 ns  16.924    +0.228
   shift ECO    1.993      0.898      745 um       0.151 ns  17.093    +0.255
   service ECO  1.992      0.898      745 um       0.151 ns  17.094    +0.255
   final        1.966      0.885      745 um       0.146 ns  17.108    +0.262

On the final layout with its extracted parasitics, the scan enable reaches the partition pins
at the slow corner 0.95, 1.35, 1.53 and 1.81 ns (domains 0 to 3) after the flat timing's
shift reference (2.643 ns), so the partition's budget of 24 ns for ``test_scan_en`` keeps
2.19 ns in hand.

Hold at the top's inputs
------------------------

The top keeps its hold margin of 0.1 ns and its minimum budgets of 0 (plan, section Port
budgets). On this run's layouts the top's registers behind its inputs are up to 0.262 ns late
against the flat reference at the fast corner (``test_scan_en`` into
``u_engine.g_channel[1].u_channel.stack_map``), with a flat hold slack of +0.146 ns there. In
release 2.0 the same figures were 0.341 ns and +0.007 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (lpm_top-06)
     - release 2.1 (this run)
   * - cells after synthesis
     - 24,349
     - 24,349
   * - placed cells, without fill, taps and diodes
     - 33,265
     - 33,714
   * - their area
     - 547,611 um2
     - 565,498 um2
   * - delay cells, hold repair of the clock tree stage (service)
     - 548
     - 1,091
   * - delay cells, shift ECO / service ECO
     - 270 / 104
     - 308 / 24
   * - clock buffers
     - 804
     - 796
   * - scan enable, port to latest pin
     - 4.2 ns (flat timing), repair buffers
     - 1.97 ns, 11 stages, 649 buffers
   * - overflow after placement / at the route stage
     - 29 / 34
     - 11 / 16
   * - router violations
     - 0
     - 0
   * - setup, slow / fast
     - +0.225 / not read
     - +0.333 / +2.443
   * - hold, slow / fast
     - +0.363 / +0.100
     - +0.297 / +0.107

The flat timing of both levels passes all six sessions: setup +0.208 ns (func, slow) and hold
+0.052 ns (func and shift, fast), where release 2.0 had +0.204 ns and +0.007 ns. The worst hold
end is inside the partitions, level 4's SRAM data pin ``A_DIN[59]``, at the partition's own
hold margin. Sign-off's timing of the final top (``--only slack,electrical``) reads setup
+0.316 ns and hold +0.121 ns, with every electrical item passed.

Hold cells at the response outputs
----------------------------------

The hold repair of the clock tree stage put 1,091 delay cells into the top against 548 in
release 2.0, 17,887 um2 more cell area. In the clock tree stage's database 388 of them drive
the top's ``rsp*_data`` and ``rsp*_valid`` ports, and 542 stand in the chains before those
ports; in release 2.0 no delay cell drove a port. These ports pass the partitions' response
outputs through the port strip, and the top's hold repair keeps 0.1 ns at them against a
minimum budget of 0. The likely cause, not checked path by path, is the partition's hold
margin: release 2.0's partition padded its own output paths to 0.15 ns of hold, and with its
margin at 0.05 ns that padding moves from the partitions to the top. The rest of the delay cells stand before the
route stores' data pins, as in release 2.0.
