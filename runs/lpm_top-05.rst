lpm_top-05: VSS straps end inside the header under the north taps
==================================================================

The DRC of the slotted top (run lpm_top-04) left three markers of the kit's rule Slt.c, at
most 30 um of TopMetal2 without a slit::

   FAIL  drc          3 of 4 items passed, 3545 s
           fail rule/Slt.c.TM2: 3 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (636.18, 1874.64) in lpm_top, (1770.90, 1874.64) in lpm_top, (2943.06, 1874.64) in lpm_top

.. image:: lpm_top-05.png

Cause and fix
-------------

Each north VSS tap is centred on a VSS partition strap and laid as two strips of 27.5 um with
a 5-um slit between them. The 30-um strap below ran on through the VSS header to its north
edge, so inside the header it filled the tap's slit, and tap, header and strap made one plate
60 um wide. A strap under a tap now ends at the top of the header's southern strip (22.5 um
into the header), so the header's own slit and the tap's slit stay open where they cross. The
other straps are unchanged. Placement, routing and the netlist are the same as in run
lpm_top-04, and the flow's final slack is again +0.239 ns setup and +0.160 / +0.050 ns hold
(slow / fast) with no router violation.

Results
-------

Sign-off's checks on this layout, each group in a run of its own (``--only``)::

   PASS  antenna      1 of 1 items passed, 73 s
   PASS  grid         7 of 7 items passed, 127 s
   PASS  crossings    14 of 14 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 279 s
   PASS  electrical   28 of 28 items passed, 279 s
   PASS  slack        69 of 69 items passed, 280 s
   PASS  routing      6 of 6 items passed, 444 s
   PASS  lvs          11 of 11 items passed, 758 s
   PASS  power        5 of 5 items passed, 280 s
   PASS  ir           2 of 2 items passed, 383 s
   FAIL  drc          3 of 4 items passed, 3732 s
           fail pending/rule/Slt.c.TM2: nothing fails under the pending row lpm_top:drc:rule/Slt.c.TM2: remove the row

The DRC finds no marker. It failed only because signoff/pending still listed the three
markers, and that row is removed.

::

   run                  power    VDD      VSS      VDD x1.25  VSS x1.25  worst current
   lpm_top-04 slotted   288.3    0.729%   0.682%   0.912%     0.852%     55.7% VSS TopVia1
   lpm_top-05           288.3    0.730%   0.683%   0.912%     0.854%     54.9% VSS TopVia1

The drop limit is 1.08% at peak and the share 1.35% at 1.25 x. Timing is unchanged: setup
+0.013 ns (func, slow corner) and hold +0.061 ns (fast corner), the worst over the three modes.

Flat timing
-----------

Flat timing had failed shift-mode hold at the fast corner by 0.013 ns at the scan-enable pin
of ``u_engine.g_channel[0].u_channel.stack_map[0][3]``. Its session read the SDC before the
SPEF, so the register whose clock arrival sets the port budgets was chosen on clock trees
without wires. Read in sign-off's order, that end has +0.023 ns on this layout, and all six
sessions pass (hold +0.066 ns func, +0.023 ns shift, +0.067 ns mbist at the fast corner). The
old order on this layout still gives -0.013 ns.
