Moers-LPM plan
==============

The plan derives the main sizes and margins of Moers-LPM from the
requirements and the specification (doc/specification.rst).

Rate and latency
----------------

Each domain issues 7 lookups in every 8 cycles of ``clk_core``, which is
7/8 x 150 MHz = 131.25 million lookups per second, against the worst case of
60 million from eight ports at 2.5 Gb/s. The eighth cycle is the write slot,
so at peak a domain takes one table write every 8 cycles while it serves
lookups at the full rate.

The latency of an uncontended lookup is 22 cycles against the limit of 24:
two cycles to the issue register, three for each of the six memories, one to
format the result, and one for the output register, either after the
compensation register or instead of it. The two spare cycles are kept for
registered wire stages, should the layout need them.

Update cost
-----------

A rebuild pass writes the default, the 256 root entries, every node and every
result that it allocates, from 257 to about 1,024 words, one in each write slot
of 8 cycles, and scans the route store once for each root entry and each node.
A command makes two passes. The engine's own measurements give about 4,200
cycles (28 us) for an empty table, 8,000 to 11,000 for ten routes and up to
about 180,000 (1.2 ms) for a full table. Loading a full table with 128 loads
and one refresh costs one command.

Floorplan
---------

Partition
~~~~~~~~~

The partition is 822.00 x 1,651.86 um. The five 256x64 macros (levels 1 to 4 and the
result) stand turned as columns, 118.78 um wide and 784.48 um tall, in one row under a
north band of 41.58 um. The root (256x32) stays an R0 strip under the columns, and the port
region fills the south. From west to east:

.. list-table::
   :header-rows: 1

   * - column
     - orientation
     - pins face
     - space to the east
   * - level 1
     - R90
     - east
     - channel A, 72.26 um between the macros
   * - level 2
     - R270
     - west, channel A
     - 3.14 um, backs
   * - level 3
     - R90
     - east
     - channel B, 80.90 um
   * - level 4
     - R270
     - west, channel B
     - 3.14 um, backs
   * - result
     - R90
     - east
     - channel C, 53.54 um to the core's east edge

Levels 1 and 2 face channel A, levels 3 and 4 channel B, and the result channel C. Each
channel holds the address, capture, correction and write stages of the macros that face
it, so the walk passes from level 1 to level 2 and from level 3 to level 4 inside a
channel. It passes from level 2 to level 3 and from level 4 to the result over the backs of
two columns on Metal5, which the macros leave free, since their grid is on TopMetal1. The
macros block Metal1 to Metal4, so every north-south wire of the partition runs in a
channel or in the 3.14-um gaps between backs.

The root stands under the columns from the west edge of level 2 (198.72 to 615.36 um),
with its pins facing south into the port region, so that the issue register drives its
address without crossing a macro. Channels A and C then open into the port region west
and east of it: channel A carries the root's result up to level 1, and channel C carries
the result's read data down to the port region. Channel B needs nothing from the south.
With the root at the west end of its row instead, channel A ended on the root's back and
its nets ran down the 7.56-um margin west of the partition (run lpm_domain-09).

The columns and the root keep 5.76 um on their pin sides, 3.78 um at their ends and
1.44 um at their backs. A pin side's keep-out is twelve sites, room for the router to reach
the macro's Metal2 pins from the side on Metal3. The channels are sized from what they
hold (section Channels). The partition's width follows from the columns and channels,
1,678 sites of 0.48 um and two margins of 7.56 um, 822.00 um, inside the 816 to 829 um that
keeps the die near 1.6:1.

The flops that capture a macro's read data and those that hold its write data are placed
in rows beside the macro's pins, each at the height of its pin, before placement and stay
there. The update buffer and the near copy of the write stand in the north band next to
the update pins, and the write goes down each channel from its north end.

The port region lies at the south, 674.64 um high. Its 944 pins are on the south edge in
port and bit order, port l's pins, input registers and FIFO in the l-th eighth of the
width. The update bus, status, BIST, test and reset pins are on the north edge, and so is
the clock pin, at the middle of the edge next to the top's clock tree in the north band.

Channels
~~~~~~~~

Every flop at a macro's pins is a scan flop of 16.8 um, and those of one macro side stand
in a column of rows beside its pins: 64 capture flops for each of levels 1 and 2, 128
capture and write flops for each of levels 3 and 4, and 96 for the result, at most
128 x 3.78 = 484 um of the column's 784 um. Each macro side takes one such column, 16.8 um, and the correction and
address logic of the level stands beside it. The read data of a macro comes from pins along
its whole height and meets at the correction logic, so up to 64 wires of each macro pass
one height of the channel, beside up to 64 bits of the write bus that comes down from the
north band. Each channel carries a VDD and a VSS TopMetal1 strap over its rows (section
Power), whose vias to the Metal1 rails take about five of each vertical layer's tracks.

.. list-table::
   :header-rows: 1

   * - channel
     - macros
     - flops at pins
     - rows
     - tracks between the macros, each of Metal2 and Metal4
     - vertical track budget
     - nets at the busiest height, release 2.0 / 2.1
   * - A
     - levels 1 and 2
     - 128
     - 60.74 um
     - 150
     - 207
     - 260 / 243
   * - B
     - levels 3 and 4
     - 256
     - 69.38 um
     - 168
     - 233
     - 303 / 288
   * - C
     - result
     - 96
     - 47.78 um
     - 111
     - 151
     - 212 / 209

The budget is what global routing may use across the channel at one height: 60% of the
Metal2 tracks and 85% of the Metal4 tracks, less five tracks of each for the vias of the
channel's supply straps. Those shares are what the detailed router filled in the busiest
band of release 2.0's channels with no violation (56.9% of Metal2 in channel A and 85.0% of
Metal4 in channel B), so the global router's adjustments are 0.4 on Metal2 and 0.15 on
Metal4. Release 2.0 adjusted them by 0.5 and 0.2, which left 195, 218 and 144 tracks before
the straps' vias.

The last column counts, on the placed databases of runs lpm_domain-09 and lpm_domain-10
(``flow/channel_nets.tcl``), the nets with a pin in the channel that pass its busiest height,
with the nets that leave the channel counted from their pins in it to where they leave.
Every channel is busiest at 1,230 to 1,285 um, the middle of the columns, where each
macro's address, control and BIST pins stand and where the walk passes from one level's
correction to the next level's address. Every channel needs more tracks there than its
budget, by 36, 55 and 58 in release 2.1, and no placement tried brought the count under it
(run lpm_domain-10): the global route ends with overflow in that band, and the detailed
router, which fills the tracks beyond the budget, routes it with no violation. An earlier
version of this table counted only the nets with every pin in the channel and claimed 1.3
times that in tracks, which its own figures did not give.

The channels take 206.70 um of the width, the five columns 593.90 um and the two gaps
between backs 6.28 um. Channel B is the widest, because both its macros have a far copy
of the write at their pins.

Top
~~~

The four partitions stand abreast along the south edge, domain 0 at the west,
all R0, abutted or at most 10 um apart. A port buffer strip about 25 um high
runs along the south edge, and every top port pin lies directly under its
partition pin. A north band holds the four route stores in a row, route store
d above partition d, R0 with pins facing south, and between them and the
partitions the update engine, APB block, BIST sequencer and clock muxes. APB
and test pins and ``clk_core`` are at the north end of the west edge. The core
clock mux stands at the west end of the north band, so the top's tree reaches
its own registers and the four partition clock pins within the band's rows.

Clocking
--------

``clk_core`` enters at the north end of the west edge. The top's core tree
runs along the north band to the top's own registers and to the four
partition clock pins, which lie on the partitions' north edges. The timing
view of each partition carries its insertion delay, and the tree reaches the
partition pins ahead of the top's own registers by that delay, so that the
registers inside the partitions and the top's registers share one mean
arrival. The port budgets count from that arrival, so the insertion does not
come off them. In each partition the tree runs down the channels and reaches
all registers, the port registers at the south edge among them, within its
skew limit. Four in five of the partition's registers sit behind its 92 clock gates, each
with leaves of its own, so the leaves may be 81 um across, the width of channel B, to hold
about five registers each. With 60-um leaves they held 3.7, and the tree took 2,062
buffers where it now takes about 1,520 (run lpm_domain-10).

A first layout had the partition pins on their south edges, fed along the
port buffer strip. There are no rows between that strip and the north band,
so the branch to the top's own registers ran 1.9 mm without a buffer, with
1.7 ns of slew and thousands of hold buffers on the port paths (run record
lpm_top-02).

With ``test_mode`` at 1, the clock muxes at the top feed ``scan_clk`` to the
core tree and the pclk tree, so every flop shifts on ``scan_clk``. Lockup
latches join chain segments that pass from one tree to another.

Scan enable
-----------

``test_scan_en`` reaches 6,117 scan enable pins in each partition and 4,392 scan flops and
the four partition pins at the top. Each level distributes it by a planned buffer tree,
built in the placement stage after the design repairs, so that the setup repair and
legalization take it in, and before the clock tree. A port buffer (sg13g2_buf_16) drives a
spine of sg13g2_buf_16 repeaters at most 450 um apart, from which hangs one trunk buffer
(sg13g2_buf_16) for each region of the floorplan. Below each trunk, limbs and branches
(sg13g2_buf_8) and leaves (sg13g2_buf_4) drive at most eight loads each, placed at their
loads' centroid, with only as many levels as keep the trunk at eight loads or fewer.

.. list-table::
   :header-rows: 1

   * - level
     - regions
     - buffers
     - stages, port to pin
     - delay, slow / fast
   * - partition
     - north band, channels A, B and C, the port region in three parts
     - 889 (port 1, spine 3, trunk 7, limb 12, branch 98, leaf 768)
     - 8
     - 2.35 / 1.07 ns
   * - top
     - north band in four parts, one for each partition pin
     - 649 (port 1, spine 6, trunk 8, limb 12, branch 71, leaf 551)
     - 11
     - 1.97 / 0.89 ns

The delays are those of the final layouts (runs lpm_domain-10 and lpm_top-07). The tree's
buffers and inner nets are dont_touch, so that the repairs, which time the service mode with
the scan enable held at 0, neither remove nor resize them. Only the port's own net and the
nets into the partitions' pins stay open, since the boundary diodes join them and the shift
repair may pad the port's net for hold. Each stage reports the tree in the shift mode after
writing its database. On the routed top the tree reaches the four partition pins 0.95 to
1.81 ns after the flat timing's shift reference at the slow corner (section Port budgets).

Spare cells
-----------

Each level carries clusters of spare cells, so that a logic fix after tapeout can be made in
the metal layers alone. A full cluster holds two inverters (sg13g2_inv_1), two NAND2
(sg13g2_nand2_1), two NOR2 (sg13g2_nor2_1), one AOI21 (sg13g2_a21oi_1), one MUX2
(sg13g2_mux2_1), one buffer (sg13g2_buf_1), one scan flip-flop with reset
(sg13g2_sdfrbpq_1) and one tie-low cell (sg13g2_tielo), 11 cells and 145.2 um2. In the
channels' busiest band (1,100 to 1,300 um), whose rows are 80 to 95% full, a cluster holds
the gates and the tie cell only (81.6 um2).

The count follows from a radius: every register of the level lies within 100 um of a
cluster's centre on the final layout. The placement stage plans the cover 5 um closer, on a
hexagonal lattice fitted to the registers after the last global placement, snaps each
cluster to a free row run near the middle of its registers, adds clusters for registers that
the snapped ones miss and drops those that no register needs. The clusters are placed
before the design repairs, so that legalization takes them in, and are fixed after the
stage's last legalization, since the clock tree stage would otherwise move the spare flop
towards its tree.

Every input of a cluster is tied to its tie cell, which holds the flop's reset active and
its clock, data and scan inputs low, so that its state is defined in every simulation. The
outputs are left open. The gates, the tie cells and their nets are dont_touch. The flops are
not, because the clock tree builder stops on a dont_touch flop, and they join no scan
chain. Every instance and net of a cluster is named ``spare_<cluster>_<kind>``.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - of gates only
     - cells
     - area
     - largest distance, register to cluster
   * - partition
     - 53
     - 3
     - 580
     - 7,502.5 um2 (1.2% of the cell area)
     - 96.4 um (``g_port[5].u_key_fifo.g_slot[4].held[48]``)
   * - top
     - 42
     - 0
     - 462
     - 6,096.4 um2 (1.1% of the cell area)
     - 98.9 um (``u_engine.g_channel[1].u_channel.next_node[2][4]``)

The partition's port region (822 x 675 um) holds the 3,072 key FIFO flops and takes about
24 clusters, at one for each hexagon of 23,400 um2 that a circle of 95 um holds. The three
channels and the north band take about 20 more, and the registers at the regions' edges
bring the cover to 53. Every register of the top stands in its north band, where the 42
clusters lie in rows from 1,690 to 1,865 um.
The distances are measured on the final layouts (runs lpm_domain-14 and lpm_top-09), and
their places are listed in each layout's spare report (``reports/5_final_spares.rpt``).

A metal-only change is a stage of its own on the final database (``flow/metal_eco.tcl``):
it takes a cluster's gates off the tie net, connects them into the nets of the fix, takes up
the wires of every net whose pins changed, and routes them again by an incremental global
route and a detailed route, with no cell added, moved or removed. The changed layout is
signed off as a variant of the partition's configuration whose frozen check compares it with
the released layout. ``make metal-eco`` ran it on release 2.2's partition as a demonstration
that keeps the function (run lpm_domain-12); its cluster, register and window were chosen on
that layout, so it runs as recorded at commit 9ab231e and is outside CI.

Power
-----

The static drop limit is 2% per rail at 1.25 times the peak-workload power,
and the drops of the two levels add. It is shared out as 0.6% in the
partition and 1.35% at the top, which leaves 0.05% spare. The sign-off
command measures the drop at the workload's own power, so the limits that it
applies are 0.6/1.25 = 0.48% for the partition and 1.35/1.25 = 1.08% for the
top. The project's own IR script reports both at 1.25 times peak. A first
estimate of peak power is about 255 mW for the whole block, of which the SRAM
reads take about 37 mW per partition, which is about 265 mA at 1.25 times.

The partition grid is Metal1 rails and TopMetal1 vertical straps of 2.2 um, which are the
partition's supply pins and run its full height. In the turned columns the macros' Metal4
supply pins run east-west, so the straps cross them and join them with stacked vias. The
array supply pins (VDDARRAY!) cover the back three fifths of a column and the short VDD!
pins its pin side, so each column takes a VDD strap over each and a VSS strap between them.
Each channel takes a VDD and a VSS strap over its rows, at a third and two thirds of their
width, because the columns' Metal1 obstructions cut the channel's rails off from every other
strap. The root's Metal4 supply pins run north-south and are crossed by Metal5 straps of a
macro grid. These 21 straps also feed the rails of the port region and the north band, at
most 77 um apart. The top uses TopMetal2 for power only. Over each partition it lays TopMetal2
straps directly on the partition's TopMetal1 pins, net on net, with vias
along their length, so that the current coming south is carried in the top's
own metal. The north band and the east margin hold headers that join these
straps to the taps, with the top's own Metal5 and TopMetal1 straps over its
own logic. Supply enters at five taps per rail where the chip's TopMetal2 ring
meets the block: three on the north edge at 1/6, 1/2 and 5/6 of the width and
two on the east edge at 1/3 and 2/3 of the height, VDD and VSS taps side by
side. Wide TopMetal2 lines keep 5 um between them wherever they run side by
side for more than 50 um (TM2.bR).

The headers are 50 um wide over the route stores, each laid as two strips of 22.5 um with a
5-um slit, since the kit allows top metal no wider than 30 um without a slit (Slt.c); every
wider shape of the grid is slotted the same way. The VDD header lies north of the VSS header
and opens where each VSS tap passes through it, and TopMetal1 joins it across each opening, so
that every tap feeds it in both directions. Each north tap is 60 um wide, and each VSS tap is
centred on the nearest VSS strap of the partitions, so that the tap, the header and the strap
meet on one line. The TopMetal2 straps over the partitions are as wide as the 5-um spacing to their neighbours
allows, up to 30 um (10.82 to 24.76 um over release 2.0's partition straps, run lpm_top-06). Under them the top's
TopMetal1 is 10 um wide where it leaves the partition's pin and where it crosses the store band,
since a partition's whole current enters its pins at their north ends. VDD passes under the VSS
header on that TopMetal1. The rows of the north band are fed by 1-um Metal2 straps, joined to
TopMetal1 over the band's first three rows and in the stores' keep-out. The full-width rows take
no supply from the east rails. The via stacks there are removed, because each row otherwise
carried the current of up to 100 um of cells over Metal1 from its east end (run lpm_top-03).

Power at peak
~~~~~~~~~~~~~

At the peak workload every port issues at the full rate and every write slot carries a table
write, 18.75 million a second in each partition. Sign-off measures power over the workload
run's window of that load, whose bounds both benches print as ``peak_from_ns`` and
``peak_to_ns``. The partition's window is 512 cycles in which the bench offers a write for
every slot, and ``peak_write_slots_permille`` is 1000 (``lpm_domain_tb +test=workload``).

At the top the update engine decides how often a write is ready. Before it writes a root entry
or a node it reads every stored route, one a cycle, and the last read is decoded and judged four
cycles later. A root entry costs r + 6 cycles with r routes stored, so the engine keeps pace
with the 8-cycle slot only up to two routes. The top's workload therefore rebuilds two routes in
each domain (10.1.136.201/32 and 10.99.1.0/24) in all four domains at once, 532 table words a
refresh. Its 2,400-cycle window opens inside the second refresh of every domain and holds one
flip. The memory models count the writes of each partition's macros, and 976 to 980 of every
1,000 write slots in the window carry a write (``FIGURE peak_write_slots_permille_domainN``,
``lpm_top_tb +test=workload``). The bench fails below 950.

The slots without a write are the engine's, not the partition's, so a write in every slot is
an estimate. A write costs the macro 63.4 pJ (256x64) or 33.4 pJ (256x32) of clock energy at the
typical corner and up to 10.7 pJ more for its data pins, 74.3 pJ at most. The 2.4% of slots
that the top's window leaves empty would add 0.03 mW to each partition, 0.1 mW to the block's
288 mW, so the drop and the current density would rise by 0.04% of their values. Both margins
hold there as they do at the measured load.

The earlier sign-off runs averaged power over the whole workload run, most of which loads the
tables, and so counted 8.6% of the partition's full issue rate: 19.22 mW a partition and
121 mW for the block (run signoff-02). Over the peak window the partition takes 61.13 mW, two
thirds of it SRAM reads, and the block 288 mW. The top's grid was widened for that load
(run lpm_top-04).

Decoupling
~~~~~~~~~~

The decap cells take the free rows, not a capacitance target, because no target worth the
name fits. The partition's standard cells draw about 23.5 mW at peak (60.55 mW less about
37 mW of SRAM reads and writes, run signoff-07), 131 pC a cycle at 1.2 V and 150 MHz.
Holding the droop from a whole cycle's charge to 10% of VDD would take about 1.1 nF, and the
free rows hold about half of that. At the top only the top's own power counts, 285.6 mW less
four partitions at 60.55 mW, 43.4 mW or 241 pC a cycle.

The route stage places ``sg13g2_decap_8``, then ``sg13g2_decap_4``, in every free site after
its global route and before detailed routing, so that the router sees their Metal1 supply
shapes. Two places keep plain fill: the partition's channels from 1,100 to 1,300 um, where
the router needs the Metal1 room, and each spare cluster's cells grown by 5 um, which a
metal-only change needs. Filler placement after routing, in the ECO stages, uses plain fill
cells only, because a decap placed after routing can break Metal1 spacing to the wires. The
ECOs put back every decap whose sites their cells leave free, at its old place.

A cell's capacitance follows from its thin-oxide gate area in the kit's cell netlist and the
oxide thickness of the kit's low-voltage MOS models at the typical corner (2.2404 nm for
NMOS and 1.9704 nm for PMOS, with a relative permittivity of 3.9). ``sg13g2_decap_8`` has
0.84 um2 of NMOS and 2.00 um2 of PMOS gate, 48.0 fF, and ``sg13g2_decap_4`` half of that,
24.0 fF. The route stage computes the figures from the kit's files
(``flow/decap_capacitance.py``) and reports them with the decaps by region.

.. list-table::
   :header-rows: 1

   * - level, region
     - sg13g2_decap_8
     - sg13g2_decap_4
     - capacitance
   * - partition, port region
     - 6,921
     - 2,000
     - 380.2 pF
   * - partition, beside the root
     - 1,228
     - 191
     - 63.5 pF
   * - partition, channels A, B and C
     - 399, 60, 261
     - 160, 63, 96
     - 23.0, 4.4, 14.8 pF
   * - partition, north band
     - 284
     - 50
     - 14.8 pF
   * - partition, route stage
     - 9,153
     - 2,560
     - 500.8 pF
   * - partition, final layout
     - 8,835
     - 2,424
     - 482.3 pF
   * - top, north band
     - 8,570
     - 4,869
     - 528.2 pF
   * - top, port strip
     - 2,179
     - 746
     - 122.5 pF
   * - top, route stage
     - 10,749
     - 5,615
     - 650.7 pF
   * - top, final layout
     - 9,951
     - 5,157
     - 601.4 pF

The droop that this capacitance gives against one cycle's charge at peak, as an estimate
that leaves out the rails' own capacitance, the macros and the package: the partition's
131 pC on 482 pF is about 270 mV (22.6% of VDD), and the top's 241 pC on 601 pF about
400 mV (33.4%). The ECOs take out the decaps whose sites their cells need: 439 and 15 in
the partition's shift and service ECOs, 1,194 and 42 at the top, where the router's antenna
repair also took the places of 20 (runs lpm_domain-14 and lpm_top-09).

Port budgets
------------

Every port budget counts from the mean clock arrival at the registers of its own level.
The top's clock tree brings each partition's clock pin ahead of the top's registers by the
partition's insertion delay, so that both levels count from the same edge. A path that
crosses the partition's boundary therefore shares one cycle between the two levels: of the
6.667 ns period, 0.2 ns is setup uncertainty and 6.467 ns is left for both sides together.
Long wires are reckoned at 0.84 ns per mm, the delay at the slow corner of a line repeated
by sg13g2_buf_4 every 250 um with the kit's signal wire capacitance (0.173 fF/um).

Each top pin of a neighbor interface lies directly under its partition pin, with one
buffer of the port strip (sg13g2_buf_2 as placed) and about 30 um of wire between them. The
buffer takes 0.13 ns at the slow corner between the neighbor's driver and a 10 fF load. The
top keeps 0.3 ns for the buffer, its wire, the derates and later repair, so the partition's
port interfaces have 3.0 ns outside, in and out, and 3.467 ns inside for the input and
output registers at the pins. The top's repair sizes most of these buffers down to
sg13g2_buf_1 (2,072 of the 2,080 on ``req`` pins in run lpm_top-09), and the north-edge
inputs come from flops of the top's north band (sg13g2_sdfrbpq_1 at the weakest) and from
small buffers and inverters (sg13g2_inv_1 at the weakest). The partition's constraints and
its sign-off configuration therefore drive every input with sg13g2_buf_1, whose drive
resistance is the highest of these, the clock and the scan enable too, which come from
buffers of the top's trees (sg13g2_buf_4 or stronger).

The update bus, the status outputs and the BIST control run between flops in the top's
north band and flops of the partition. The core registers and the BIST sequencer serve
all four partitions, so they reach the far one over up to 2 mm of wire (1.7 ns) after a
clock-to-output of about 0.45 ns, with a little logic on the status inputs. The partition
takes each update entry into a buffer at its north pins, but its status flops may lie at
the south end of a channel, 1.7 mm below them. The top therefore takes 3.4 ns of the
cycle and the partition 3.067 ns.

In scan shift every port of the top has half the scan period, 20 ns, outside. The test
pins lie at the north end of the top's west edge, up to 3.9 mm of wire (3.3 ns) from the
north pins of the last partition, so each partition port has 24 ns outside and 15.8 ns
inside. The scan enable reaches every scan flop of the top and of the four partitions
through the planned trees of section Scan enable. The top's tree reaches the farthest
partition pin 1.7 ns after the port at the slow corner (placement estimate), and the
partition takes ``test_scan_en`` at 24 ns: the top's 20 ns, its tree's 1.7 ns and 2.3 ns
for the routed wires of the top's spine, which the estimate leaves out. The routed top
reaches the farthest partition pin 1.81 ns after the reference, 2.19 ns inside the budget
(run lpm_top-07). The partition's own tree then has 16 ns.

In the functional and BIST modes the scan pins carry no data, since ``test_scan_en`` is
0, but their paths exist and are timed: at the top against ``scan_clk`` like the other
test pins, in the partition against ``clk_core`` with the budget of its other north pins.
The partition's reset is timed into its synchronizer against ``clk`` with the north
budget, so that its timing views check it. At the top the resets are bounded instead, with
no hold check, and so are the paths between the asynchronous clocks. ``rst_core_n`` takes a
clocked start at the core clock's source, so that the top times the partitions' reset pins
within that bound. In shift mode the resets clear
every flop directly and keep a looser bound.

Every minimum delay at a port is 0, except at the partition's inputs. The flat timing
counts each top port's budget from the mean clock arrival over both levels' registers, and
the partition's registers are clocked later than that reference in the instance that the
top's tree reaches last, with the derates on the clock paths that the two ends do not share.
The port lateness of the flat sessions (``make port-lateness``) reads that lateness at the
registers behind each partition input, in every mode and at both corners. On release 2.0's
layouts it was at most 0.249 ns at the fast corner (u_domain2, shift) and 0.499 ns at the
slow corner. Every input of the partition that the top drives therefore takes its minimum
budget 0.25 ns before the partition's own reference, in every mode, and the partition's
hold repair keeps 0.05 ns elsewhere. The slow corner's figure is not taken, because one
budget serves both corners, and at the fast corner twice the lateness padded the inputs'
hold until setup from ``sts_clear`` missed by 0.44 ns (run lpm_domain-10). Release 2.0
kept 0.15 ns of hold margin on every path of the partition instead, which put 3,139 delay
cells on scan hops that have nothing to do with the ports. With the lowered minimum the
clock tree stage's hold repair puts 1,511 delay cells into the partition instead of 625,
most of them on its 606 inputs in the port region and the north band, while the shift and
service repairs fall from 3,139 and 694 cells to 725 and 34 (section Size).

The partition's outputs are captured at the top by registers clocked up to 0.331 ns after
the flat reference at the fast corner. Their minimum budget stays at 0, because the top
times those ends itself, against its own registers' clock arrival, and its hold repair pads
them. The flat timing reads them at 0.212 ns or more in release 2.0. At the top the flat
reference also lies before the top's own registers (up to 0.341 ns at the fast corner), so
a top port into a late top register ends near the flat timing's worst hold whatever the
top's scan enable tree looks like. The top keeps its hold margin of 0.1 ns for that, as in
release 2.0, rather than lowering its own minimum budgets, which would have to be derived
anew from each partition layout that moves the top's reference. On release 2.1's layouts
the top's registers behind its inputs are at most 0.262 ns late at the fast corner, and
those ends keep +0.146 ns of hold in the flat timing (run lpm_top-07).

The response outputs (``rsp*``) leave the partitions' result registers through the top's port
buffers, and their hold at the top counts from the top's own registers, with a minimum budget
of 0. The top's tree clocks the partitions' registers 0.11 to 0.15 ns before its own at the
fast corner, so those paths need padding. In release 2.0 the partition's hold repair, at
0.15 ns, put delay cells into 399 of its 416 ``rsp`` port buffers, and its fast view's
clock-to-output was 1.071 ns on average. At 0.05 ns the partition meets its own ``rsp``
hold at +0.078 ns without them, the view reads 0.839 ns, and the padding moved to the top.
Of the 1,091 delay cells of the top's clock tree stage in release 2.1, 542 went onto the
``rsp`` paths, where 622 of 1,664 ends missed hold at the fast corner before the repair
(worst -0.053 ns), 546 onto the route stores' SRAM pins and 3 onto the top's registers.
The same placement with release 2.0's views took 529, and a repair margin of 0 still took
1,064, so every cell serves a hold check that sign-off makes in the func mode at the fast
corner and none was removed (1,157 in release 2.2, run lpm_top-08, and 1,459 in release 2.3,
run lpm_top-09, not read path by path). Balancing the two
levels' clock arrivals, as section Clocking intends, would remove most of the ``rsp``
cells, but it would also tighten hold at the partition's inputs, whose 0.25-ns budget was
measured with the present balance, and it is not part of release 2.3. The top's hold margin
of 0.1 ns applies to every end, because the repair takes one margin for the whole design,
so the shift ECO also pads the top's inner ends from 0.05 to 0.1 ns, where the flat timing
reads what the top reads.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - top, outside
     - partition, outside
   * - ``req{p}_*``, ``rsp{p}_*``
     - func, mbist
     - 2.7 ns
     - 3.0 ns
   * - ``upd_*``, ``sts_*``, ``bist_*``, ``test_scan_*``
     - func, mbist
     - none (inner pins)
     - 3.4 ns
   * - ``apb_*``
     - func, mbist
     - 9.0 ns
     - none
   * - ``test_mbist_*``, ``test_scan_*``
     - func, mbist
     - 20 ns on ``scan_clk``
     - see above
   * - every port but clocks, resets and ``test_mode``
     - shift
     - 20 ns
     - 24 ns
   * - resets; crossings from ``clk_core`` to ``pclk`` and between ``scan_clk``
       and ``clk_core``
     - func, mbist
     - bound of 6.0 ns
     - ``rst_n`` with the north input budget, 3.4 ns; no crossings
   * - crossing from ``pclk`` to ``clk_core``
     - func, mbist
     - bound of 6.667 ns
     - none
   * - bound on resets
     - shift
     - 10 ns
     - 10 ns

The APB command words cross from ``pclk`` to ``clk_core`` with a bound of one core period,
6.667 ns, because the core reads them two or more of its cycles after the request rises,
behind the request's two-flop synchronizer. The response words and the other crossings are
bounded by 6.0 ns. None of the top's bounded paths has a hold check.

Size
----

The partition's core holds the five columns (593.90 um), the three channels and the two
gaps between backs, 1,681 sites of 0.48 um, 806.88 um, and the 7.56-um margins make the
partition 822.00 um wide (section Floorplan). Its height follows from its area at a
utilization of 63%, counted as the standard-cell area after the scan swap over the core
less the macros and their keep-outs (552,347 um2 for the six macros), 1,651.86 um.

The top places the four partitions abreast at a pitch of 827.04 um, the width of the
partition's abstract and the top's 4.8-um gap rounded up to the site grid. The abstract is
822.12 um wide, because the partition's die starts 0.12 um east of its origin and the
abstract reaches back to the origin, so each channel between two partitions is 4.92 um
wide. The east margin of 33.6 um carries the east supply rails. The die is 3,336.96 um wide
(section Aspect ratio). Its height follows from the partitions and the four route stores
with their keep-outs and from the top's own cells at 64%. The top's own logic is 24,262
cells (397,884 um2), which grows by 63,584 um2 in the scan swap and by 35,417 um2 for the
3,904 port buffers.

``KEY_FIFO_DEPTH`` sets most of the partition's size. Synthesis at the slow corner gives the
following, with the partition and die sized on release 1.0's outline of six strips:

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - logic cells
     - flops
     - cell area after scan swap
     - partition
     - die
     - aspect ratio
   * - 4
     - 14,573
     - 14,108
     - 5,337
     - 432,425 um2
     - 864.72 x 1,496.88 um
     - 6.444 mm2
     - 1.91
   * - 5
     - 15,509
     - 15,103
     - 5,809
     - 466,290 um2
     - 864.72 x 1,561.14 um
     - 6.670 mm2
     - 1.84
   * - 6
     - 16,087
     - 15,654
     - 6,265
     - 496,346 um2
     - 864.72 x 1,617.84 um
     - 6.868 mm2
     - 1.79
   * - 7
     - 17,273
     - 16,802
     - 6,721
     - 532,163 um2
     - 864.72 x 1,685.88 um
     - 7.107 mm2
     - 1.73
   * - 8
     - 18,097
     - 17,481
     - 7,185
     - 566,363 um2
     - 864.72 x 1,750.14 um
     - 7.333 mm2
     - 1.68
   * - 12
     - 21,537
     - 20,895
     - 9,025
     - 701,051 um2
     - 864.72 x 1,999.62 um
     - 8.208 mm2
     - 1.50

No depth in the accepted range reaches the estimate of 28,000 cells per partition. The
deepest FIFO that keeps the die within 7 mm2 is 6 entries, with 16,087 cells per
partition and a die of 3,507.84 x 1,958.04 um (6.868 mm2, aspect ratio 1.79). Its margin
of 0.132 mm2 is used up by a growth of about 20,000 um2 (4%) in the partition's cells,
since each partition grows in height and the four stand abreast. A depth of 5 leaves
0.330 mm2. Clock tree synthesis and repair add cells after the outline is set and raise
the utilization, not the outline.

In release 2.1 the routed partition holds 26,525 cells of 597,995 um2 without fill, taps and
diodes, against 29,622 cells of 623,451 um2 in release 2.0. Its hold repairs add 2,270 delay
cells against 4,458, its clock tree takes 1,522 buffers against 2,062, and its scan enable
tree 889 buffers in place of 1,077 repeaters (runs lpm_domain-09 and lpm_domain-10).

Release 2.2 adds the spare clusters and the decaps on the same outline. Sign-off counts
27,863 placed cells of 608,947 um2 in the partition, without fill, decaps and taps, against
27,133 of 601,305 um2 in release 2.1. The 612 spare cells take 7,874.5 um2 of that, and the
10,748 decaps fill 72,454 of the 89,632 sites that were free after the global route (run
lpm_domain-11). Release 2.3, laid out again with the real input drivers, counts 27,196 placed
cells of 603,789 um2, of which 580 spare cells take 7,502.5 um2, and 11,259 decaps (run
lpm_domain-14).

Aspect ratio
~~~~~~~~~~~~

Within 7 mm2 a ratio of 1.6 allows a die at most 3,346.64 um wide, the square root of
7,000,000 x 1.6 um2. Release 1.0's partition stacked six 784.48-um strips and a 60-um
corridor and was 864.72 um wide, so its die (3,507.84 x 1,965.60 um) could not come below
1.76 within 7 mm2. The turned columns make the partition 822.00 um wide. The partition's
abstract is 822.12 um wide, and with the top's 4.8-um gap rounded up to sites the pitch is
827.04 um, so the die is 3 x 827.04 + 822.12 + 33.60 = 3,336.84 um, rounded up to 6,952
sites, 3,336.96 um. The partition's height follows from its area at 63%
(1,651.86 um), and the top adds its port strip, its channel at 64% and the store band,
2,033.64 um in all. The die is 6.786 mm2 at 1.64:1, inside the 1.55 to 1.65 that the
requirements' "about 1.6" allows. A narrower partition would bring the ratio nearer 1.6
(by the same sizing about 1.62 at 816 um, an estimate), but each channel would lose a few of its tracks, and channel A
already carries 204 nets at its busiest height (section Channels).

Release 1.0's die stays buildable from its own commit (759a004).
