Integration notes
=================

``lpm_top`` is delivered as a hard block for the switch's top level. It
contains the four lookup partitions and all 28 SRAMs, and needs nothing from
the chip but its clocks, resets, supplies, the neighbor port interfaces, APB
and the test controller.

Hand-off views
--------------

``make handoff`` builds the views of both levels into ``build/handoff/`` from a
clean checkout, checks them, and collects the reports of those checks and of the
supply checks in ``build/handoff/reports/``. No view is committed. Every view
comes from the final database of its level, the one that sign-off passed, and
``LEVEL`` below stands for ``lpm_top`` or ``lpm_domain``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source
     - corners or modes
     - make target
   * - layout
     - ``LEVEL.gds``
     - final DEF merged with the cells' and SRAMs' GDS, the top's with the
       partition's GDS
     - none
     - ``lpm_domain-gds``, ``lpm_top-gds``
   * - abstract
     - ``lpm_top.lef``
     - final database of the top
     - none
     - ``build/handoff/lpm_top.lef``
   * -
     - ``lpm_domain.lef``
     - final database of the partition, the abstract that the top was laid out
       with
     - none
     - ``lpm_top-abstract``
   * - timing
     - ``lpm_top_CORNER.lib``
     - final database with the flow's extraction, service constraints, one
       session per corner
     - slow, typ, fast
     - ``build/handoff/lpm_top_CORNER.lib``
   * -
     - ``lpm_domain_CORNER.lib``
     - the same for the partition, the views that the top was timed with
     - slow, typ, fast
     - ``lpm_top-abstract``
   * - netlist
     - ``lpm_top.v``
     - final netlists of the top and of the partition in one file
     - none
     - ``lpm_top-final``, ``lpm_domain-final``
   * -
     - ``lpm_domain.v``
     - final netlist of the partition
     - none
     - ``lpm_domain-final``
   * - parasitics
     - ``LEVEL_CORNER.spef``
     - sign-off's extraction of the final DEF
     - slow, typ, fast
     - ``build/handoff-work/signoff/LEVEL/report.json``
   * - constraints
     - ``LEVEL_MODE.sdc``
     - each mode's constraints as read on the final database
     - func, shift, mbist
     - ``build/handoff/LEVEL_MODE.sdc``
   * - supply reports
     - ``reports/ir_LEVEL.txt``, ``reports/current_LEVEL.txt``
     - static IR and current density at 1.25 times peak power, from the IR
       files of the same sign-off run as the parasitics
     - typ
     - ``handoff``
   * - check reports
     - ``reports/lef_LEVEL.txt``, ``reports/netlist_LEVEL.txt``,
       ``reports/views_lpm_top_CORNER.txt``
     - the checks of the views (Layout checks, section Hand-off views)
     - slow, typ, fast
     - ``handoff``

The corners are those of the kit's Liberty. Sign-off's extraction scales one
RC model in capacitance, and the timing views read the flow's own extraction at
every corner.

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
     - parasitics in the timing views
     - parasitics in the SPEF
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - the flow's extraction
     - capacitance times 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - the flow's extraction
     - capacitance as extracted
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - the flow's extraction
     - capacitance times 0.88

``lpm_top.lef`` gives the top as one block of 3,507.84 x 1,965.60 um. Its
signal pins lie on the south and west edges, and its supply pins ``VDD`` and
``VSS`` are the five TopMetal2 taps of each rail, three on the north edge and
two on the east edge. The rails of the rows end on the east edge in Metal1,
where the layout marks them as supply pins too, and the abstract leaves them
out, because the chip must not connect there. Every layer from Metal1 to
TopMetal2 is blocked over the whole block.

The timing views describe the service mode (func) with propagated clocks, so
that the insertion delay of the block's clock trees is part of them. They are
written from the constraints without the driving cells of the inputs, so that no
arc holds the delay of a driver outside the block. The clock-to-output arcs
leave out the block's derates (0.95 early and 1.05 late on cells and wires) and
the timer applies them to the arcs again, while the setup and hold arcs include
them. Timed that way, the top's views agree with its layout at every port with a
clocked path (Layout checks, section Hand-off views). The view writer keeps no
exception that is given with ``-through`` or ``-to``. The reset inputs have no
input delay in the block's constraints, which bound their paths by a maximum
delay of 6 ns from the port instead. The views do not carry that bound, and
their arcs of the resets are not checked against the layout.

The flow extracts one corner, with the kit's only RC model, for its own timing
and for the timing views. Sign-off's extraction is the only source of slow and
fast parasitics: it reads the same model with the kit's via resistances, and
scales capacitance to 1.12 at the slow corner and to 0.88 at the fast one. All
three SPEF files come from that extraction, so that they differ in that scale
alone. For them the hand-off runs sign-off's parasitics and IR checks on their
own, one level after the other.

``lpm_top.v`` holds the modules ``lpm_top`` and ``lpm_domain``, so that the block
can be simulated and proved whole from that file and the kit's cell and SRAM
models. The netlists carry the scan chains and the fill cells. Each SDC is
written by the layout tool after it has read the mode's constraints on the
final database. The reference pins of the port budgets, which the constraints
find from the mean clock arrival at the slow and fast corners, are written
out, so the file sources nothing.

The chip needs the top's views only. The partition's views serve flat timing
across the hierarchy. Figures in the reports rest on the kit's SRAM Liberty
models, which are characterized by the kit.

Clocks and resets
-----------------

``clk_core``, ``pclk`` and ``scan_clk`` are independent. The block times
``clk_core`` at 150 MHz, ``pclk`` at 50 MHz and ``scan_clk`` at 25 MHz, with
0.2 ns of setup and 0.05 ns of hold uncertainty. ``scan_clk`` may be stopped
in service. ``test_mode`` must be held at 0 in service and is taken as static.

Both resets are asynchronous and are held low for at least 80 ns. After
``rst_core_n`` rises, the ports stay not ready for about 260 ``clk_core``
cycles while the tables are cleared, and ``STATUS`` bit 0 rises when the
block takes commands. Either reset may be applied alone at any time, and the
other domain keeps running.

Port timing
-----------

Each port of the neighbor interfaces is budgeted at 2.7 ns of outside delay
in and out, APB at 9 ns and the test pins at half the scan period. The port
pins of the 32 neighbor interfaces lie on the south edge in port and bit
order, port 0 at the west. APB and test pins and ``clk_core`` lie at the north
end of the west edge.

Power
-----

The block's grid ends on TopMetal2, which carries power only. The chip's
TopMetal2 core ring must meet it at the five taps per rail given in the plan,
three on the north edge and two on the east edge. The static drop limit of 2%
per rail at 1.25 times peak power is shared out between the block's levels as
the plan states.

Software start-up
-----------------

After reset, software waits for ``STATUS`` bit 0, then loads each domain's
routes with load commands, sets the default result, and ends with a refresh.
Later changes are made one command at a time per domain, polling
``DOM_STATUS`` for done. A route lost to a route-store error is reported in
``LOST_PREFIX`` and ``LOST_INFO`` and must be added again by software.
