Integration notes
=================

``lpm_top`` is delivered as a hard block for the switch's top level. It contains the four
lookup partitions (``lpm_domain``, hardened once and placed four times), the update engine
with the four route stores, the APB register block, the memory BIST sequencer and the clock
muxes, 28 SRAMs in all. The chip supplies its clocks, resets and supply, the 32 neighbor port
interfaces, APB and the test controller, and nothing else. Figures of the outline, the pins
and the supply grid are read from the first routed layouts of release 2.0, run lpm_top-06 for
the top and run lpm_domain-09 for the partition, which releases 2.1 to 2.3 keep. Figures of
timing, power, drop and scan come from release 2.3's layouts (runs lpm_domain-14 and
lpm_top-09) and their release run, signoff-09.

Outline
-------

The die is 3,336.96 x 2,033.64 um (6.786 mm2, 1.64:1, run lpm_top-06). Its origin is the
south-west corner, x runs east and y north, and the abstract places the block's outline at
its origin with no offset. The outline of release 2.0 was frozen after its first routed pass
(runs lpm_domain-09 and lpm_top-06), and the floorplan check holds it to the database unit
(Layout checks, section Floorplan outline), so the chip can plan on it. The area goal of
sign-off is the specification's 7 mm2.

The four partitions stand abreast along the south edge, domain 0 at the west, at a pitch of
827.04 um. Partition d is placed R0 at x = 827.04 d um and y = 27.30 um. Its die is
822.00 x 1,651.86 um and starts 0.12 um east of the partition's origin (run lpm_domain-09).
The partition's abstract reaches back to that origin and is 822.12 um wide, so neighbouring
abstracts are 4.92 um apart. That space lies in the keep-outs of the partitions and holds no
cells.

The core begins one row (3.78 um) above the south edge. The six rows up to y = 26.46 um form
a strip under the partitions that holds the port buffers, one for each south pin. A north
band holds the route stores, each R0 with its pins facing south, route store d above
partition d with its origin at x = 18.72 + 827.04 d um and y = 1,908.90 um. The update
engine, the APB block, the BIST sequencer and the clock muxes stand in the rows between the
stores and the partitions, from y = 1,682.10 to 1,901.34 um. The east margin, 33.72 um
between the last partition and the east edge, carries supply rails only. Floorplan and sizes
are derived in the plan (Plan, sections Floorplan, Size and Aspect ratio).

Pins
----

Signal pins lie on the south and west edges only. The north and east edges carry the supply
taps (section Supply).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layers
     - order
   * - south
     - ``req{p}_*`` and ``rsp{p}_*`` of ports 0 to 31
     - 3,776
     - Metal2, Metal4
     - port order from west to east, each pin directly under the partition pin that it
       feeds or reads
   * - west
     - APB, test, clocks and resets
     - 131
     - Metal3
     - set by the router's pin placer within the north 30% of the edge

South edge
~~~~~~~~~~

The south edge follows the ingress block's port and bit order. Port p = 8d + l lies in the
l-th eighth (102.75 um) of partition d, so the ports follow one another from port 0 at the
west end to port 31 near the east margin. Within a port the pins follow the table below.
They take Metal2 and Metal4 in turn, starting with Metal2, and the pins of each layer are
spread evenly over that layer's free tracks in the port's eighth. Pins 2k and 2k + 1 of a
port therefore stand one above the other at the same x. No pin lies within 1 um of a
TopMetal1 supply strap of the partition, which leaves short gaps in the row of pins. Every
pin is 0.2 um wide and 0.72 um deep.

.. list-table::
   :header-rows: 1

   * - pins of port p, from west to east
     - count
     - layer of the first pin
   * - ``req{p}_valid``
     - 1
     - Metal2
   * - ``req{p}_data[0]`` to ``req{p}_data[63]``
     - 64
     - Metal4
   * - ``req{p}_ready``
     - 1
     - Metal4
   * - ``rsp{p}_valid``
     - 1
     - Metal2
   * - ``rsp{p}_data[0]`` to ``rsp{p}_data[50]``
     - 51
     - Metal4

The first and last pins of port 0 are at x = 0.60 and 100.92 um, those of port 31 at
3,201.24 and 3,302.52 um (pin centres, run lpm_top-06).

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - count
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - 81
   * - test
     - ``test_mode``, ``test_scan_en``, ``test_scan_in[19:0]``, ``test_scan_out[19:0]``,
       ``test_mbist_start``, ``test_mbist_done``, ``test_mbist_fail``
     - 45
   * - clocks
     - ``clk_core``, ``pclk``, ``scan_clk``
     - 3
   * - resets
     - ``rst_core_n``, ``presetn``
     - 2

The layout confines these pins to the edge above y = 1,423.55 um (the north 30%) and lets
the router's pin placer order them so as to shorten the wires to the cells that they serve.
In the layout of run lpm_top-06 their centres lie between y = 1,679.58 and 2,029.86 um.
The order follows the placement, so it is not fixed and changes with each layout. The chip
must take the west pin positions from the abstract of the signed-off layout (section
Hand-off views).

Supply
------

The block's grid ends on TopMetal2, which carries power only. Over each partition the top
lays a TopMetal2 strap on each of the partition's 21 TopMetal1 supply straps, from the south
edge to two headers in the north band, each 50 um wide, and two 10-um rails run down the east
margin. A strap is as wide as the 5-um spacing to its neighbours allows, up to 30 um, which
gives 10.82 to 24.76 um in run lpm_top-06. Every TopMetal2 or TopMetal1 shape wider than
30 um is laid as strips with 5-um slits (the kit's rule Slt.c), so each header is two strips
of 22.5 um and each north tap two of 27.5 um. Supply enters at five taps per rail, which are
the only supply pins of the abstract. The taps stand in pairs, VDD and VSS side by side and
5 um apart. Three pairs lie on the north edge near 1/6, 1/2 and 5/6 of the width, VDD to the
west, with each VSS tap centred on a VSS strap of the partitions. Two pairs lie on the east
edge at 1/3 and 2/3 of the height, VDD to the south, as wide as the rails that form the east
edge.

.. list-table::
   :header-rows: 1

   * - rail
     - edge
     - x (um)
     - y (um)
     - size (um)
   * - VDD
     - north
     - 477.64 to 537.64
     - 1,973.64 to 2,033.64
     - 60 x 60, two strips
   * - VSS
     - north
     - 542.64 to 602.64
     - 1,973.64 to 2,033.64
     - 60 x 60, two strips
   * - VDD
     - north
     - 1,633.00 to 1,693.00
     - 1,973.64 to 2,033.64
     - 60 x 60, two strips
   * - VSS
     - north
     - 1,698.00 to 1,758.00
     - 1,973.64 to 2,033.64
     - 60 x 60, two strips
   * - VDD
     - north
     - 2,773.00 to 2,833.00
     - 1,973.64 to 2,033.64
     - 60 x 60, two strips
   * - VSS
     - north
     - 2,838.00 to 2,898.00
     - 1,973.64 to 2,033.64
     - 60 x 60, two strips
   * - VDD
     - east
     - 3,326.96 to 3,336.96
     - 615.38 to 675.38
     - 10 x 60
   * - VSS
     - east
     - 3,326.96 to 3,336.96
     - 680.38 to 740.38
     - 10 x 60
   * - VDD
     - east
     - 3,326.96 to 3,336.96
     - 1,293.26 to 1,353.26
     - 10 x 60
   * - VSS
     - east
     - 3,326.96 to 3,336.96
     - 1,358.26 to 1,418.26
     - 10 x 60

The chip's TopMetal2 core ring must meet every one of the ten taps in TopMetal2, each with
metal of its own net. Sign-off solves the block's grid with the five taps of each rail held
at the supply, so its drop leaves out the ring and the package.

The block's TopMetal2 reaches its outline on every edge, and all of it is 10 um wide or more:

.. list-table::
   :header-rows: 1

   * - edge
     - block TopMetal2 at the outline
   * - south
     - the ends of 84 straps 10.82 to 24.76 um wide and of both east rails
   * - west
     - the ends of the VSS header (y = 1,917.68 to 1,967.68 um) and the VDD header
       (y = 1,972.68 to 2,022.68 um). The westmost strap (VDD) runs 31.79 um inside.
   * - north
     - the six tap stubs. The VDD header runs 10.96 um inside.
   * - east
     - the VDD rail along the whole edge up to y = 2,022.68 um, open only where the two VSS
       taps cross it, and the VSS rail 15 um inside

TM2.bR asks for 5 um between two TopMetal2 lines where one of them is wider than 5 um and
they run side by side for more than 50 um. Every TopMetal2 line of the chip that runs along
an edge of the block for more than 50 um must therefore keep 5 um from the outline. Chip
metal may touch the outline only at the taps. A feed to a tap pair must keep the 5 um
between the VDD and the VSS side as far as the two run side by side. The block's own
TopMetal2 keeps the rule (own check, 0 places under 5 um, run lpm_top-06), and the spacing
between the block's and the chip's TopMetal2 can only be checked on the chip.

The abstract blocks every layer over the whole outline, so the chip routes nothing across
the block, and it leaves out the ends of the Metal1 rails at the edges, where the chip must
not connect (section Hand-off views).

Clocks
------

The three clocks are asynchronous to each other. The block takes each clock at its pin and
has its own trees. The insertion delay is the mean arrival of the clock at the top's
registers after the pin, from sign-off's timing of the top in the release run of 2.3 (run
signoff-09, ``flow/checks/clock_insertion.py``). The range gives the earliest and latest
register at the slow corner.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
     - insertion slow (ns)
     - insertion typ (ns)
     - insertion fast (ns)
     - range slow (ns)
   * - ``clk_core``
     - 6.667 ns (150 MHz)
     - lookups, update engine, BIST
     - 3.44
     - 2.17
     - 1.45
     - 3.38 to 3.50
   * - ``pclk``
     - 20 ns (50 MHz)
     - APB block
     - 1.13
     - 0.74
     - 0.52
     - 1.10 to 1.14
   * - ``scan_clk``, ``test_mode`` at 0
     - 40 ns (25 MHz)
     - test interface only
     - 3.04
     - 1.91
     - 1.29
     - 3.04 to 3.05
   * - ``scan_clk``, ``test_mode`` at 1
     - 40 ns (25 MHz)
     - every flop
     - 3.53
     - 2.22
     - 1.49
     - 2.93 to 3.61

The corners are those of the kit (slow 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32
V and -40 C). The partition's own tree takes 1.81, 1.17 and 0.79 ns on average to its
registers from the edge at the driver of its clock pin, an sg13g2_buf_1 in the partition's
sign-off (run signoff-09, partition). The top's tree is built to reach
each partition's clock pin earlier by that amount, so that the registers inside the
partitions share the mean arrival of the top's registers (Plan, section Clocking). The block
was closed with 0.2 ns of setup and 0.05 ns of hold uncertainty on every clock and derates
of 0.95 and 1.05 on cells and wires.

Two clock muxes at the top (``u_core_clock_mux`` and ``u_apb_clock_mux``, each a kit
``sg13g2_mux2_2``) select the trees' source with ``test_mode``. At 0 the core tree, which
includes the four partitions, takes ``clk_core`` and the APB tree takes ``pclk``. At 1 both
take ``scan_clk``. The test interface is clocked by ``scan_clk`` in either case. The muxes
are plain gates without glitch protection, so ``test_mode`` should change only while the
clocks that it switches are stopped. It is timed as a constant, 0 in service and memory BIST
and 1 in scan test. ``scan_clk`` may be stopped in service.

Resets
------

Both resets are low active and asserted asynchronously. Each is released inside the block
through two-flop synchronizers of the domains that it resets, so the chip may release it at
any time. Either reset may be applied alone, and the other domain keeps running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low
     - clears
     - released through
   * - ``rst_core_n``
     - 80 ns (12 cycles of ``clk_core``)
     - the ``clk_core`` logic of the top and of the four partitions, the APB crossing and
       the test interface. The partitions then clear all six memories, both
       copies, in 256 cycles, and their ports stay not ready until the clear is done. The
       route stores are marked empty, every default result is 0 and copy 0 is active.
       ``STATUS`` bit 0 rises once the block takes commands.
     - a synchronizer on the core tree at the top, one in each partition, and one on
       ``scan_clk`` for the test interface
   * - ``presetn``
     - 80 ns (4 cycles of ``pclk``)
     - the APB block and the APB crossing. A command running in the core goes on.
     - a synchronizer on the APB tree

Either reset clears both halves of the APB crossing. The half in the domain that is not
being reset sees the reset through a synchronizer on its own clock and clears itself
synchronously, and the minimum length gives it time to do so. ``clk_core`` and ``pclk`` must
therefore run while either reset is low (Specification, section Reset). With ``scan_clk``
stopped the test interface stays in reset and holds the BIST start request at 0. With
``test_mode`` at 1 the synchronizers are bypassed and both resets act on the flops directly.

Inside the block every path from a reset pin is bounded to 6 ns (10 ns in scan test), and
none has a hold requirement. The chip drives the resets as asynchronous signals.

Port budgets
------------

Each budget is the time left outside the block for a path to or from a port, counted from
the mean clock arrival at the block's registers, that is the insertion delay of the clock
table after the clock pin, not from the pin itself. The flops of the chip that meet a port
must see their clock at that time, and the timing views carry the insertion delay for the
chip's own timing (section Hand-off views). Every minimum delay is 0. The block assumes that
each input is driven by a ``sg13g2_buf_4`` and each output loads 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - modes
     - outside, in and out
   * - ``req{p}_valid``, ``req{p}_data``, ``req{p}_ready``, ``rsp{p}_valid``, ``rsp{p}_data``
     - ``clk_core``
     - service, memory BIST
     - 2.7 ns
   * - ``apb_*``
     - ``pclk``
     - service, memory BIST
     - 9.0 ns
   * - ``test_mbist_start``, ``test_mbist_done``, ``test_mbist_fail``
     - ``scan_clk``
     - service, memory BIST
     - 20 ns
   * - ``test_scan_in``, ``test_scan_out``
     - ``scan_clk``
     - service, memory BIST
     - 20 ns
   * - every port but the clocks, the resets and ``test_mode``
     - ``scan_clk``
     - scan test
     - 20 ns
   * - ``rst_core_n``, ``presetn``
     - none
     - all
     - see Resets
   * - ``test_mode``, and ``test_scan_en`` outside scan test
     - none
     - all
     - held constant

The neighbor budget of 2.7 ns assumes that the ingress and egress blocks sit against the
south edge, with their flops close to the port pins. Inside, each port pin passes one buffer
of the port strip to the partition pin directly above it. The test pins have half the scan
period in every mode. Outside scan test the scan data ports meet scan flops on ``clk_core``
only at inputs that are not selected, so they are bounded by the scan period there.

APB
---

The APB slave has a 12-bit byte address, of which bits 1:0 are ignored, and 32-bit registers
at word offsets 0x000 to 0x074. The map, the fields and the command codes are given in the
interface manual (Interface, section APB registers). An access to an unlisted address ends
with ``apb_pslverr``, and so does every access but one to ``ID`` or ``STATUS`` while the core
is in reset. ``apb_pready`` comes from a flop that is low in reset.

After reset, software waits for ``STATUS`` bit 0, then loads each domain's routes with load
commands, sets the default result and ends with a refresh. Later changes are made one
command at a time per domain, polling ``DOM_STATUS`` for done. After a command ends with
code 4, software loads the domain's routes again and ends with one refresh. ``LOST_PREFIX``
and ``LOST_INFO`` hold only the last route lost, and where its key word was the
uncorrectable one they hold that word's data bits as read, which can name a route that was
never stored.

Scan
----

Every flop is a scan flop, and ``test_scan_in`` and ``test_scan_out`` carry 20 chains: four
in each partition and four of the top's own. Bit 4d + k is chain k of partition d, and bits
16 to 19 are the top's chains 0 to 3. The lengths below are counted in the final netlists of
run signoff-09.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
     - flops per chain
     - lockup latches
   * - 4d, 4d + 1, 4d + 2 (d = 0 to 3)
     - partition d, chains 0 to 2
     - 1,506
     - 0
   * - 4d + 3 (d = 0 to 3)
     - partition d, chain 3
     - 1,507
     - 0
   * - 16, 17, 18
     - top, chains 0 to 2
     - 1,098
     - 0
   * - 19
     - top, chain 3
     - 1,098
     - 2

The block holds 28,492 scan flops on its chains, and a full load takes 1,507 shift cycles.
The 242 spare flops (50 in each partition and 42 at the top, section Spare cells) are scan
flops on no chain. The layout
stitches each level's chains after placement. It orders the flops by clock tree, then along
a serpentine of 30.24-um bands, and cuts them into chains of equal count. A lockup latch
(``sg13g2_dllrq_1``) joins two flops on different trees, and a synchronizer's first stage
never ends a chain. The members and order of the chains therefore change with each layout,
and test patterns must be made from the final netlist of the signed-off layout.

In scan test ``test_mode`` is 1 throughout and ``scan_clk`` clocks every flop, ``clk_core``
and ``pclk`` being unused. ``test_scan_en`` is 1 to shift and 0 to capture, and it is also
the test enable of every clock gate. Both resets must stay high while the chains shift,
because they act on the flops directly. In service ``test_mode`` and ``test_scan_en`` are
held at 0.

``test_scan_en`` reaches every scan flop through planned buffer trees (Plan, section Scan
enable). At the slow corner the top's tree reaches its own flops within 2.07 ns of the pin
and the partitions' pins within 1.81 ns (release 2.1, run lpm_top-07), and each partition's
tree adds up to 2.16 ns, so the last scan flop sees the enable about 4.0 ns after the pin
(runs lpm_top-09 and lpm_domain-14). The port budget of 20 ns in scan test leaves the rest of the 40-ns period to
these trees.

Spare cells
-----------

Both levels carry clusters of spare cells for a metal-only change (Plan, section Spare
cells). A full cluster holds these cells, all inputs tied low by its own tie cell and all
outputs open:

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - function
   * - ``spare_<n>_inv_1``, ``spare_<n>_inv_2``
     - sg13g2_inv_1
     - inverter
   * - ``spare_<n>_nand2_1``, ``spare_<n>_nand2_2``
     - sg13g2_nand2_1
     - 2-input NAND
   * - ``spare_<n>_nor2_1``, ``spare_<n>_nor2_2``
     - sg13g2_nor2_1
     - 2-input NOR
   * - ``spare_<n>_aoi21``
     - sg13g2_a21oi_1
     - AND-OR-invert, 2-1
   * - ``spare_<n>_mux2``
     - sg13g2_mux2_1
     - 2-input multiplexer
   * - ``spare_<n>_buf``
     - sg13g2_buf_1
     - buffer
   * - ``spare_<n>_flop``
     - sg13g2_sdfrbpq_1
     - scan flip-flop with asynchronous reset, held in reset
   * - ``spare_<n>_tie``
     - sg13g2_tielo
     - drives net ``spare_<n>_low`` into every input of the cluster

The partition holds 53 clusters (cells numbered 0 to 52 from south to north), 3 of them in
the channels' busiest band without the flop, and the top 42, all in its north band. Every
register lies within 100 um of a cluster's centre: at most 96.4 um in the partition and
98.9 um at the top on the final layouts (runs lpm_domain-14 and lpm_top-09). Each layout's
``reports/5_final_spares.rpt`` lists every cluster's centre, cells and the registers nearest
to it. The spare cells are placed and fixed, the gates and tie cells are dont_touch, and the
flops are scan flops on no chain, so the scan chains' lengths do not count them. Decap cells
keep 5 um clear of each cluster, so the rows round a cluster hold plain fill that a change
may take out.

A metal-only change keeps the base layers: no cell is added, removed or moved, and fill
stays where it is. It connects spare cells in the routed database: the inputs of a spare
cell that is used are taken off the tie net and put on the nets of the fix, its output goes
onto the net that it drives, and the wires of every net whose pins changed are destroyed
and routed again by an incremental global route and a detailed route, after which the
layout is extracted, timed and signed off as usual. A spare flop that is used needs its
reset, clock and scan enable taken off the tie net as well, and its clock net joins the
clock tree's leaf nearby, with the skew that that gives checked in timing. Sign-off's frozen
check (base layers) then compares the changed layout with the released one.

One metal-only change has been run, on the partition of release 2.2 at commit 9ab231e, as a
demonstration that keeps the function (run lpm_domain-12). It was chosen on that layout and
is outside CI. ``make metal-eco`` puts the two inverters of cluster
22 in series before the data pin of the register ``g_port[3].u_key_fifo.g_slot[5].held[38]``,
47.5 um away, and routes the changed nets again (``flow/metal_eco.tcl``). ``make
signoff-metal-eco`` signs the result off as ``lpm_domain-metal_eco``, a variant of the
partition's configuration whose frozen check holds the base layers, pins, outline, ports and
the grid's layers (TopVia1 to TopMetal2) to the released DEF. It passed with no cell added,
removed, resized or moved and 5 nets rerouted: the four whose pins changed and one neighbour.
No change of function, no use of a spare flop and no change at the top has been run.

Memory BIST
-----------

BIST runs a March C- test on every SRAM at ``clk_core``, the six of each partition one after
another and the four route stores, with ``test_mode`` and ``test_scan_en`` at 0. It can be
started in two ways:

* Through APB, by a write to ``BIST_CTRL``. ``BIST_STATUS`` shows running, done and fail,
  with a fail bit for each domain and one for the route stores (Interface, section APB
  registers).
* Through the test controller, by a rising edge of ``test_mbist_start``, which is sampled on
  ``scan_clk``, so ``scan_clk`` must run. ``test_mbist_done`` rises when BIST has ended, and
  ``test_mbist_fail`` is valid while done is high. A start held high through a core reset,
  with ``scan_clk`` running, starts BIST once the reset ends.

A start while BIST runs is ignored. The engine ends its current command with code 5, and each
partition drops ready and serves every request that it has accepted before its memories are
tested. A run takes about 15,600 ``clk_core`` cycles, about 104 us at 150 MHz (Netlist tests,
section Memory BIST). Afterwards the tables are cleared as after reset, the route stores are
empty and the default results are 0, while the active copy of each partition is kept.
Software must load the routes again.

Power
-----

Sign-off measures power at the typical corner (1.20 V, 25 C) with the typical extraction of
the final layout. It simulates the level's workload test on the final netlist and counts the
switching of every net between the times that the bench prints as ``peak_from_ns`` and
``peak_to_ns``. In the partition's window, 512 cycles long, all eight ports issue at the
full rate and every write slot carries a table write. In the top's window, 2,400 cycles
long, all ports run at the full rate while every domain rebuilds its tables, and 976 to 980
of every 1,000 write slots carry a write (Plan, section Power at peak).
The top's run counts each partition at the power of the partition's own run, so its figure
is that of the whole block. Glitch power is left out, as the simulation has no cell delays.

.. list-table::
   :header-rows: 1

   * - level
     - power at peak
     - run
   * - ``lpm_domain``, each partition
     - 60.05 mW
     - signoff-09
   * - ``lpm_top``, the whole block with its four partitions
     - 283.60 mW
     - signoff-09

Earlier runs averaged power over the whole workload run, most of which builds the tables
with few lookups. Run signoff-02 gave 19.22 mW for a partition and 121.09 mW for the block in
that way, which is not the peak.

The static drop limit is 2% per rail at 1.25 times peak power, shared as 0.6% in the
partition and 1.35% at the top (Plan, section Power). At 1.25 times peak the partition drops
0.207% on VDD and 0.203% on VSS, and the top 0.809% and 1.158%, 1.37% over both levels at
most (run signoff-09, ``make signoff``). The supply current density is at most 47.9% of the
budget (70% of the LEF limit) in the partition, on the VSS Metal1 rails of the port region,
and 70.0% at the top, at a VSS TopVia1 cut at (572.64, 1906.12) um, just north of the north
band. The decap cells (Plan, section Decoupling) leak under 10 uW a level.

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

``lpm_top.lef`` gives the top as one block of 3,336.96 x 2,033.64 um. Its
signal pins lie on the south and west edges, and its supply pins ``VDD`` and
``VSS`` are the five TopMetal2 taps of each rail, three on the north edge and
two on the east edge. The rails of the rows end on the west and east edges in
Metal1, where the layout marks them as supply pins too, and the abstract leaves
them out, because the chip must not connect there. Every layer from Metal1 to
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

Not checked
-----------

These items were not checked, or stay open. The aspect ratio, open in release 1.0, is met
in release 2.0.

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - Aspect ratio of the die, 1.64:1 against about 1.6:1
     - Met. The ratio is 1.64, inside 1.55 to 1.65 (run lpm_top-06). The floorplan check
       judges it against the same goal as sign-off (Layout checks, section Floorplan outline).
   * - Dynamic drop, and drop in the chip's ring and package
     - Only the static drop inside the block is computed, with the taps held at the supply
       (Layout checks, section Static IR drop).
   * - AC current limits of signal wires, metal inside the cells and SRAMs, temperatures
       other than that of the LEF's limits
     - The current-density check reads only the DC supply currents of the grid (Layout
       checks, section Current density).
   * - Crosstalk
     - The flat timing leaves it to sign-off (Layout checks, section Flat timing), and none of
       sign-off's checks in run signoff-09 analyses it.
   * - Glitch power
     - The activity comes from a simulation without cell delays.
   * - TopMetal2 spacing between the block and the chip
     - The block's checks see only the block's own shapes.
   * - Scan test patterns and fault coverage
     - No patterns were generated. The netlist test shifts a stream through every chain of
       the final netlists, and the proofs against the RTL hold ``test_scan_en`` at 0 and
       leave out the scan outputs (run signoff-09).
   * - Some registers of the proof against the RTL
     - 154 of 20,099 compare points in the partition and 130 of 18,468 at the top rest on
       20,000 random cycles instead of a proof, as sign-off's rtl check reports them (run
       signoff-09).
   * - Mutants that survive the benches
     - Partition 96 and 109 (walk-stage flops without a reset, which the first clock inside
       the reset clears) and top 101 and 106, in run signoff-09 as in signoff-03. Top 101
       and 106 change no output (reasons in the record of run signoff-03). Top 96, which
       delays a partition's drained status after a flip, is caught since release 2.2 by the
       top's testbench, which checks every command's length at the APB (Specification,
       section Command length).
   * - Spare cells
     - One metal-only change, which keeps the function, has been run on release 2.2's
       partition (run lpm_domain-12, commit 9ab231e); no change of function, spare flop or
       change at the top has (section Spare cells).
   * - Parasitics of the flat timing and the timing views
     - Sign-off and the routed layout stages scale the extracted capacitance to 1.12 at the
       slow corner and 0.88 at the fast one. The flat timing and the partition's timing
       views read the nominal parasitics at both corners. With sign-off's scaling a one-off
       flat session read setup +0.123 ns and hold +0.086 ns, against +0.293 ns and +0.085 ns
       on the nominal ones (run lpm_top-09).
   * - Drivers of the partition's inputs
     - The partition's constraints name sg13g2_buf_1 from the top's final netlist as read
       once for each of releases 2.2 and 2.3 (runs lpm_domain-13 and lpm_top-09). No
       check compares them with a later top's netlist.
   * - Reset arcs of the timing views
     - The views do not carry the bound on the reset paths, and their reset arcs are not
       compared with the layout (section Hand-off views).
