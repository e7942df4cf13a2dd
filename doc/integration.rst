Integration notes
=================

``lpm_top`` is delivered as a hard block for the switch's top level. It
contains the four lookup partitions and all 28 SRAMs, and needs nothing from
the chip but its clocks, resets, supplies, the neighbor port interfaces, APB
and the test controller.

Hand-off views
--------------

``make views`` builds every view into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``lpm_top.gds``, ``lpm_domain.gds``
   * - abstract
     - ``lpm_top.lef``, ``lpm_domain.lef``
   * - timing
     - ``lpm_top_<corner>.lib``, ``lpm_domain_<corner>.lib`` for the slow,
       typical and fast corners
   * - netlist
     - ``lpm_top.v``, ``lpm_domain.v`` (after routing, with scan)
   * - parasitics
     - ``lpm_top_<corner>.spef``, ``lpm_domain_<corner>.spef``
   * - constraints
     - ``lpm_top_<mode>.sdc`` for the modes func, shift and mbist

The partition's views are needed only for flat timing across the hierarchy.
Figures in the reports rest on the kit's SRAM Liberty models, which are
characterized by the kit.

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
