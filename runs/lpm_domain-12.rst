lpm_domain-12: a metal-only change with the partition's spare cells
=================================================================

This run makes a metal-only change on release 2.2's partition (the layout of run
lpm_domain-11, rebuilt by a clean clone of commit 0478aa1 whose final database the change
read) and signs the changed layout off against the released one. The change keeps the
function: the two inverters of spare cluster 22 go in series before the data pin of a
register 47.5 um from the cluster. It shows that the spares can be connected and routed on
the metal layers alone, with the base layers, pins and grid unchanged, and that the result
signs off. It is no fix of the design, and no change of function was made.

.. image:: lpm_domain-12-change.png
   :width: 480

The picture (``flow/eco_map.py``, built by ``make metal-eco``) shows the window from 305 to
365 um east and 275 to 375 um north, before the change on the left and after it on the
right: logic in tan, decaps in blue, the cluster's spare cells in red, fill white, and the
wires of the five nets that differ, each in its own colour. The register's old net (green)
ran south past the cluster; it now ends at the first inverter, and the new net
``metal_eco_2`` (cyan) takes the second inverter's output north to the register.

Change
------

``make metal-eco`` ran ``flow/metal_eco.tcl`` on ``build/lpm_domain/5_final.odb`` with
its parasitics, then the partition's final stage and the GDS merge into
``build/lpm_domain_metal_eco/`` (about 40 s in all). Its report::

   before: slow setup 0.247 hold 0.261
   before: fast setup 1.924 hold 0.072
   register g_port[3].u_key_fifo.g_slot[5].held[38]$_DFF_P_, 47.5 um from cluster 22,
     data pin setup slack 5.505698 ns (slow), net g_port[3].u_key_fifo.input_data[45]
   nets whose pins changed: g_port[3].u_key_fifo.input_data[45], spare_22_low, metal_eco_1, metal_eco_2

The register is the one within 60 um of the cluster whose data pin keeps the most setup
slack. The detailed router met 3 violations on Metal2 in its first pass (a spacing, a
non-sufficient metal and a short) and none after the second; its DRC report is empty. The
final stage's slack is that of the base layout (slow +0.247 / +0.261, fast +1.924 / +0.072).
A one-off query of the final stages' databases and parasitics gave the register's data pin
+5.506 ns of setup slack before the change and +5.292 ns after it, the two inverters taking
0.110 and 0.102 ns.

Sign-off
--------

The partition's configuration reads its layout files from a file per variant, and
``make signoff-metal-eco`` runs it with ``-D change=-metal_eco``, whose file adds the frozen
check against the released layout's DEF (``signoff/lpm_domain-metal_eco.layout.toml``). A
first run (5 cores, 1,214 s, beside the top's sign-off of a clean clone) passed every check
and failed only the record check, which had no figures for the new name. The recording run
(``signoff run -j 5 --record``, 1,121 s) then gave::

   PASS  frozen       8 of 8 items passed, 132 s
           base_layers, pins, outline, ports: 0 changes
           layer/TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5
   PASS  equiv, rtl, structure, crossings, gatesim, routing, antenna, lvs, drc, slack, ir, ...
   SIGNOFF PASS lpm_domain-metal_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The recorded figures were committed, and a plain ``make signoff-metal-eco
SIGNOFF_CORES=5`` then compared them (1,175 s, beside a clean clone's own checks)::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lpm_domain-metal_eco: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal those of the released partition in run signoff-08: setup +0.342 ns and hold
+0.085 ns over every mode and corner, 60.33 mW at peak, 608,947 um2 of cells. The five
rerouted nets are the four whose pins changed and ``net44051``, a neighbour whose wire the
router moved.

Not run
-------

No change of function was made, so no new RTL was synthesised and no patch was taken from
it. No spare flop was used: its clock, reset and scan enable would come off the tie net, and
its clock would join a leaf of the tree. No change was made at the top. The top's timing
views were not written from the changed partition, since its ports' timing is unchanged
in sign-off's figures but was not compared arc by arc.
