Layout checks
=============

Sign-off judges the static drop of each level at the peak workload's power and
times each level alone. The plan (doc/plan.rst, section Power) asks for more:
the drop at 1.25 times peak power with the levels' shares of the 2% limit, and
TopMetal2 wide spacing at the top. The current density of the grid and the
timing of paths through both levels at once are checked here as well. The
checks are small scripts in ``flow/checks/``, run by ``flow/checks.mk`` after
sign-off. Each prints one line per item that begins with ``pass`` or ``FAIL``
and exits non-zero on a failure. A missing file, a column or word that the
script does not know, or a line that cannot be parsed is a failure too.

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - limit
   * - ``check-ir-lpm_domain``, ``check-ir-lpm_top``
     - ``build/signoff/LEVEL/ir/NET.voltage.csv``,
       ``signoff/LEVEL.limits.toml``
     - 0.6% (partition) and 1.35% (top) of the supply at 1.25 x peak
   * - ``check-current-lpm_domain``, ``check-current-lpm_top``
     - ``build/signoff/LEVEL/ir/NET.current.csv``, ``build/LEVEL/5_final.def``,
       the technology LEF and the macros' LEF
     - 70% of the LEF's ``DCCURRENTDENSITY`` at 1.25 x peak
   * - ``check-tm2``
     - ``build/lpm_top/final.gds``
     - TM2.bR, 5 um
   * - ``flat-timing``
     - ``build/LEVEL/5_final.v`` and ``build/LEVEL/5_final.spef`` of both levels,
       ``constraints/lpm_top_MODE.sdc``
     - setup and hold slack at least 0 in every mode and corner

``make checks`` runs all of them. Results go to ``build/checks/``
(``CHECKS_DIR``).

``make checks-faults`` runs the IR, current, TopMetal2 and floorplan checks on the
cases in ``tests/cases/`` and on a GDS that ``tm2_sample.py`` draws. The good
cases must pass, and each bad one must fail with its message.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - message
   * - ``ir_over``
     - VDD drop of 6.5 mV, 0.68% at 1.25 x
     - ``1 of 2 rails over``
   * - ``ir_line``
     - a voltage that is no number
     - ``is no number``
   * - ``ir_column``
     - an unknown column
     - ``unknown column``
   * - ``ir_missing``
     - no ``VSS.voltage.csv``
     - ``No such file``
   * - ``ir_supply``
     - VDD solved at 1.32 V without a ``Supply`` column
     - ``beyond the rail``
   * - ``ir_good`` with a share of 1.0%
     - share and ``ir_drop_pct`` disagree
     - ``is not the share``
   * - ``current_over``
     - 1.56 mA/um on Metal5 and 0.3 mA per cut on Via4 at 1.25 x
     - ``2 of 5 net``
   * - ``current_hole``
     - a Metal5 piece beside the DEF's stripe
     - ``no wire on Metal5``
   * - ``current_stray``
     - a TopVia1 piece 47 um from the only TopVia1 via of ``current_via``
     - ``no TopVia1 via``
   * - ``tm2_sample.gds``
     - 6 um lines 4 um apart over 100 um, and a 10 um line 4.9 um from a
       2 um line over 60 um
     - ``2 places under 5 um``
   * - ``floorplan/wide.def`` with ``wide.tcl``
     - a die of 960 x 500 um (1.92:1), frozen at that size
     - ``FAIL aspect_ratio``
   * - ``floorplan/channel.def``
     - 60 um between the third and fourth partitions
     - ``FAIL partition_channel``
   * - ``floorplan/outline.def``
     - a die one database unit (0.001 um) taller than frozen
     - ``FAIL outline``
   * - ``floorplan/good.def`` with ``nogoal.toml``
     - limits without the aspect-ratio goal
     - ``FAIL aspect_ratio``
   * - ``floorplan/domain_turned.def``
     - a column in R270 where the settings plan R90
     - ``FAIL macro_orientation``
   * - ``floorplan/domain_symmetry.def``
     - a column turned whose LEF allows no R90
     - ``FAIL macro_symmetry``
   * - ``floorplan/domain_order.def``
     - two columns swapped
     - ``FAIL macro_columns``
   * - ``floorplan/domain_sparse.def``
     - cells under the target utilization
     - ``FAIL utilization``
   * - ``floorplan/domain_stray.def``
     - a cell inside a turned column's pin-side keep-out
     - ``FAIL keep_out_cells``
   * - ``floorplan/domain_unturned.def``
     - a blockage drawn for the column unturned
     - ``FAIL keep_out_blockages``
   * - ``floorplan/domain.def`` with ``domain_spares.tcl``, ``FAULT=far``
     - the spare cluster moved 75.7 um from the only register, against a radius of 30 um
     - ``FAIL spare_reach``

The other four pairs of the drawing keep the rule (a common run of 40 um, two
4 um lines, two lines of exactly 5 um, and a space of exactly 5 um), so the
count of two also shows that they raise no marker.

Static IR drop
--------------

Sign-off's ir step solves each supply net at the peak workload's power and
writes the voltage of every node to ``NET.voltage.csv``. A static drop is
linear in the load currents, so the drop at 1.25 times peak power is 1.25
times the drop in the file. For each rail the script takes the worst node
(the lowest voltage of VDD, the highest of VSS) and reports its drop in mV and
in percent of the supply, at peak and at 1.25 x.

The limit at 1.25 x is the level's share of the 2% budget, 0.6% in the
partition and 1.35% at the top. The locked limits give the same bound at peak
power as ``ir_drop_pct`` (0.48% and 1.08%). The check reads ``ir_drop_pct`` and
fails if it is not the share divided by 1.25, so the plan and the locked
limits cannot drift apart unnoticed.

The supply is 1.2 V unless the file has a ``Supply`` column, whose value must
be the same on every line. A VDD node above the supply, or a VSS node below
0 V, by more than 0.5 mV means that the file was solved at another corner, and
the check fails rather than use the wrong base.

Columns are found by their header names, with an optional unit in parentheses
(``Voltage (mV)``). Any other column fails the check.

.. list-table::
   :header-rows: 1

   * - column
     - use
   * - ``Voltage``
     - node voltage, V unless a unit is given (required)
   * - ``Instance``, ``Terminal``, ``Layer``, ``X location``, ``Y location``
     - place of the worst node in the report
   * - ``Supply``
     - the corner's supply

The check does not cover dynamic drop, the drop in the chip's ring and
package outside the five taps, or the 0.05% left spare between the shares.
It judges the drop only as far as sign-off's solution is right.

Current density
---------------

``NET.current.csv`` gives the current of every piece of the grid between two
nodes. The script multiplies each current by 1.25 and compares it with 70% of
the DC limit of its layer, as the technology LEF gives it:

.. list-table::
   :header-rows: 1

   * - layer
     - ``DCCURRENTDENSITY``
     - limit at 70%
   * - Metal1
     - 1 mA/um
     - 0.7 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.4 mA/um
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
   * - TopMetal2
     - 16 mA/um
     - 11.2 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.28 mA per cut
   * - TopVia1
     - 1.4 mA per cut
     - 0.98 mA per cut
   * - TopVia2
     - 10 mA per cut
     - 7 mA per cut

A piece whose two nodes are on one layer is a wire. Its current is divided by
the width of the metal that holds it. A piece between two layers is a via, and
its current is shared among the via's cuts. Width and cuts come from ``Width``
and ``Cuts`` columns where the file has them, and otherwise from the level's
final DEF. The DEF's special wires of the net, the metal of its vias and the
supply pins of the placed macros (the SRAMs, and the partition's abstract at the
top) are read as rectangles. Wires that abut or overlap along a piece are
joined, and the narrowest stretch counts. A piece that runs diagonally inside a
wide wire takes that wire's width. A solver may split one via into several
pieces and join it to the nearest node of a wire beside it, so the pieces that
have an end on a via's metal are summed over that via. It may also join a via
to nodes on both sides that lie just outside its metal (at the ends of the
top's long TopVia2 arrays, and at some Via1 cuts in cell pins). Such a piece
goes to the nearest via of its layer within 3 um, and the report counts these
pieces for each net and layer.

A piece that no metal of the DEF holds, or a via piece with no via within
3 um, fails the check, since either means that the DEF and the solution
disagree.

The check does not cover AC (RMS and peak) limits of signal wires, the metal
inside the SRAMs and standard cells beyond their pins, or temperatures other
than the one for which the LEF's values hold. Current is taken as evenly shared
among the cuts of a via, which understates the load of the end cuts of a long
via array.

TopMetal2 wide spacing
----------------------

TM2.bR asks for 5 um between two TopMetal2 lines where one of them is wider
than 5 um and they run side by side for more than 50 um. At the top this
concerns the power straps over the partitions, the headers and the taps,
whose width is 10 um and more.

The script reads the drawn TopMetal2 shapes, whose GDS layer it takes from the
kit's layer map (134/0), and merges them. Shrinking every shape by 2.5 um and
growing it back keeps only the parts wider than 5 um. Every edge of such a part
that faces another TopMetal2 edge at less than 5 um over a projected length of
more than 50 um is a marker. The markers are listed in ``tm2_markers.txt``.

The input is ``TM2_LAYOUT``. A DEF is read with the LEFs of ``TM2_LEFS``, so the
check can run on the top's grid before there is a GDS::

    make check-tm2 TM2_LAYOUT=build/lpm_top/1_floorplan.def

The check does not read fill (134/22) or pins drawn only on the pin layer,
and it does not cover the other TopMetal2 rules, which are left to sign-off's
DRC.

Flat timing
-----------

Sign-off times each level with the partition as its timing view. The flat
check links the top's final netlist with the partition's final netlist, keeps
the hierarchy, and reads the top's SPEF once and the partition's SPEF once for
each of ``u_domain0`` to ``u_domain3``. Every path through a partition
boundary is then timed on its real cells and wires at both ends.

Each mode (func, shift, mbist) and corner (slow, fast) has a session of its
own with the kit's standard cell and SRAM Liberty of that corner (slow at
1.08 V and 125 C, fast at 1.32 V and -40 C, with the SRAMs' fast view at
-55 C), the mode's SDC and propagated clocks. A session passes when every driver has parasitics
from a SPEF and the worst setup and hold slacks are at least 0. An output on no net, such as
a spare cell's, drives no wire and is counted apart (2,654 of them on release 2.2's layouts).
With one partition's SPEF left out, the session fails with 26,586 drivers without
parasitics. A session
without a constrained path, a Tcl error or a SPEF that cannot be read fails
it, unless signoff/pending lists the miss as ``lpm_top_flat_MODE_CORNER_CHECK``,
which is then printed as open. ``flat-timing``
runs all six sessions even after one fails, and fails if any did.
``flat-timing-MODE-CORNER`` runs one.

The SPEF is read ahead of the SDC, as sign-off reads them, because the port
budgets count from the register whose clock arrival is nearest the mean, and
that register is chosen when the SDC is read. Read the other way round, the
choice was made on clock trees without wires, and on the slotted top of run
lpm_top-04 the session failed shift-mode hold at the fast corner by 0.013 ns at
the scan-enable pin of ``u_engine.g_channel[0].u_channel.stack_map[0][3]``; read
as sign-off reads them, the same end has +0.023 ns on the layout of run
lpm_top-05. In the flat session the partitions' registers count into the mean,
while the top's sign-off and its timing view count the top's registers alone,
so the flat session's port paths read about 0.12 ns tighter than sign-off's
(that end: +0.143 ns in sign-off's shift-mode timing at the fast corner, runs
lpm_top-04 and lpm_top-05).

.. list-table::
   :header-rows: 1

   * - result
     - file under ``build/checks/flat_timing/``
   * - pass and FAIL lines, the ten worst setup and hold ends
     - ``MODE-CORNER.log``
   * - ten worst paths of each path group, setup and hold
     - ``MODE-CORNER/setup.rpt``, ``MODE-CORNER/hold.rpt``
   * - drivers without parasitics
     - ``MODE-CORNER/annotation.rpt``

Before routing, ``make flat-views-placed`` writes each level's placed database
as a netlist and a SPEF estimated from the placement into
``build/checks/placed/``, and the sessions can run on them with
``FLAT_CLOCKS=ideal`` and the ``FLAT_*`` file variables set to these files.
The placement estimate leaves some nets without parasitics, so such a run
fails the parasitics item and serves only to develop the check.

Note that ``set_max_delay -to [get_pins u_domain*/rst_n]`` has no endpoint in
a flat session, because a hierarchical pin ends no path. The reset paths stay
bounded by the constraint from the reset ports. The check covers setup, hold,
recovery and removal. Pulse width, slew, capacitance and fanout limits, the
typical corner and crosstalk are left to sign-off.

Port lateness
-------------

``make port-lateness`` runs the same six flat sessions with ``flow/checks/port_lateness.tcl``
and reports how late registers are clocked against the reference of the top's port budgets.
The reference is the register clock pin that ``at_mean_arrival`` picks in the session, and
lateness is the latest late clock arrival at the registers of a group minus the reference's
early arrival, with the session's derates and without common-path credit. The groups are the
registers inside each partition instance that its inputs reach (clock aside), the top's
registers that capture the partitions' outputs, and the top's registers behind its own
inputs on the mode's clock. For each group the report names the latest register, the port
that reaches it and the worst hold slack at those ends. The partition's lowered minimum input
budget is derived from it (Plan, section Port budgets).

It is a report, not a pass or fail on a limit. A session fails when the session has no
reference pin (ideal clocks), when a partition instance named in ``FLAT_INSTANCES`` does not
exist (``make port-lateness-func-fast FLAT_INSTANCES="u_domain0 u_domain9"`` stops at the
partition's SPEF), when a group reaches no register, or when an arrival cannot be read.

.. list-table::
   :header-rows: 1

   * - result
     - file under ``build/checks/port_lateness/``
   * - the reference and one line for each group
     - ``MODE-CORNER.log``
   * - the group table
     - ``MODE-CORNER/lateness.rpt``
   * - one row for each port: registers reached, lateness, worst hold slack
     - ``MODE-CORNER/ports.rpt``
   * - each group's largest lateness over the sessions
     - ``summary.txt``

Floorplan outline
-----------------

The floorplan check of each level (``make check-lpm_domain``, ``make check-lpm_top``),
which CI runs on the placed database, also measures the outline and the macros. Every item
of the check fails unless signoff/pending lists it under the key ``LEVEL_ITEM``
(``lpm_top_aspect_ratio``). A listed item is printed as ``open`` and does not fail the
check.

.. list-table::
   :header-rows: 1

   * - item
     - level
     - measure
     - limit
   * - ``outline``
     - both
     - width and height of the die
     - equal to the frozen outline in database units, 822.00 x 1,651.86 um (partition)
       and 3,336.96 x 2,033.64 um (top)
   * - ``aspect_ratio``
     - top
     - width of the die over its height
     - the bounds of the limits' goal ``die_aspect_ratio``, 1.55 to 1.65
   * - ``partition_channel``
     - top
     - widest space between neighbouring partitions, from west to east
     - 40 um
   * - ``utilization``
     - both
     - cell area over the core less the macros and their keep-outs
     - the settings' target less one point, up to their maximum (63% and 75% in the
       partition, 57% and 64% at the top by this measure)
   * - ``macro_orientation``
     - both
     - each macro's orientation
     - as the settings plan it: ``macro_columns`` and ``root_strip`` in the partition,
       ``macro_orientation`` at the top
   * - ``macro_symmetry``
     - both
     - each macro's orientation against its master's symmetry in the LEF
     - R0 always, MX with X, MY with Y, R180 with X and Y, R90 with R90, MXR90 and MYR90
       with R90 and X or Y, R270 with X, Y and R90
   * - ``macro_columns``
     - partition
     - the columns' order and row, and the root's place
     - the listed order from west to east on one row, the root from the west edge of the
       column that ``root_strip`` names, its top below the columns' foot
   * - ``spare_clusters``
     - both
     - the cells of each spare cluster, found by the prefix ``spare_N_`` of their names
     - at least one cluster, each with exactly the cells of ``spare_cluster`` or of
       ``spare_gate_cluster``
   * - ``spare_reach``
     - both
     - distance from each register's centre to the nearest cluster's centre
     - ``spare_radius``, 100 um at both levels
   * - ``spare_ties``
     - both
     - inputs, outputs and dont_touch of the clusters' gates and tie cells
     - every input on the cluster's own tie net, which nothing else reads, no output but
       the tie cell's on a net with a load, and every gate and tie cell dont_touch
   * - ``spare_flops``
     - both
     - inputs, output and dont_touch of the clusters' flops
     - as the gates, but not dont_touch, and the tie cell a tie-low, so that the reset is
       held
   * - ``spare_band``
     - partition
     - where the clusters of gates only stand
     - their centres, and no other cluster's, in the channels between ``busy_band``
       (1,100 to 1,300 um)

The aspect ratio's bounds are read from the goal in the level's limits file, so that the
check and sign-off judge the same figure. A limits file without that goal, or a goal
without both bounds, fails the item. Keep-outs are turned with each macro, so that a
column's pin side keeps the depth that the settings give to the south side of a macro in
R0. Channels are measured between the placed boxes of the instances that match the
partition pattern, and fewer than two such instances fail the item. At the top the
channels are 4.92 um, not the 5.04 um between two partition outlines, because the
partition's die starts 0.12 um east of its origin and its abstract reaches back to the
origin.

The good floorplan case (``good.def``) is a die of 960 x 600 um with four partitions of
200 x 100 um (``partition.lef``) 10 um apart, one scan flop and its pins. It passes every
item of the check, and each bad case fails only its own item. ``wide.def`` is also run with
the case folder's pending list, which lists its ratio as ``floorplan_case_aspect_ratio``,
and must then pass with the ratio open. The partition cases (``domain.def`` with
``domain.tcl``) stand three columns and a root of the test masters in ``macros.lef`` on a
die of 120 x 90 um. Their bad cases turn a column against the plan
(``domain_turned.def``), turn a master whose LEF allows no R90 (``domain_symmetry.def``),
swap two columns (``domain_order.def``), leave the cells under the target utilization
(``domain_sparse.def``), put a cell inside a turned column's pin-side keep-out
(``domain_stray.def``) and draw a blockage as if the column were not turned
(``domain_unturned.def``). ``good.def`` is also run against a limits file without the
aspect goal (``nogoal.toml``), which must fail.

Each level holds clusters of spare cells for metal-only changes, which the placement stage
places after its last global placement. A register is a cell whose master matches
``spare_registers`` (the flops and latches, not the clock gates), and a cluster's centre is the
middle of its cells' bounding box. The spare flops join no chain and are tied off the scan
enable, so ``scan_flops``, ``scan_chains`` and ``scan_enable`` leave out every scan flop whose
name starts with ``spare_N_`` and count them apart. The channels of ``spare_band`` are found
as in the partition's channel count: the gaps wider than 20 um east of each turned macro.
A DEF carries no dont_touch, so the spare cases are databases. ``spares.tcl`` in the case
folder reads ``domain.def``, places the cluster by the flow's own procedure with
``domain_spares.tcl`` (a radius of 30 um) and writes the database into ``build/checks/faults/``,
which passes every item. With ``FAULT=far`` it moves the cluster into the north row, and only
``spare_reach`` fails.

Hand-off views
--------------

Three checks read the views that ``make handoff`` writes into
``build/handoff/`` and are run by that target, each with its report under
``build/handoff/reports/``.

.. list-table::
   :header-rows: 1

   * - report
     - reads
     - passes when
   * - ``lef_LEVEL.txt``
     - ``LEVEL.lef``
     - every shape of every signal pin touches one of the level's pin edges
       (south and west at the top, south and north in the partition), and
       ``VDD`` and ``VSS`` are the only supply pins, with shapes on the supply
       layer alone (TopMetal2 at the top, TopMetal1 in the partition)
   * - ``netlist_LEVEL.txt``
     - ``LEVEL.v``, the kit's cell and SRAM Liberty
     - every module and cell that the netlist instantiates is found in the file
       or in the kit
   * - ``views_lpm_top_CORNER.txt``
     - ``lpm_top_CORNER.lib``, the top's final database and the flow's
       extraction, the partition's view of the corner
     - every figure of the view is within 2% or 10 ps of the layout's

The timing check times the top twice at each corner, with the same constraints
as the view writer and propagated clocks: once on the final database with the
flow's extraction and the partition's view, and once on the view alone as the
one instance of a shell whose ports take the view's pins. For every output and
every clock that launches it, each session takes the late and early arrival at
the port for a rising and a falling output. For every input and edge, it takes
the worst setup and hold path to the input's own clock and turns it into the
port's requirement: the period less the arrival at the port and the slack for
setup, the arrival less the slack for hold. Both sessions count the clock's
uncertainty into these requirements, so it cancels in the comparison, and the
second applies the constraints' derates to the view's arcs as a chip's timer
would. Ports without a clocked path of their own (the clocks, the two resets,
the test pins held by case analysis and the two unread address bits) are listed
but not compared. A figure that one session has and the other lacks fails the
check, as does a file that cannot be read.

The tolerance is 2% of the layout's figure, or 10 ps where that is more. The
view should give the layout's figures, apart from the interpolation of its
tables (the output load of 10 fF lies between their index points) and its
rounding to 10 fs. The check found at most 0.35% or 11 ps at the three corners.
2% is six times as much, and keeps the longest clock-to-output (6.25 ns at the
slow corner) within 125 ps, under the setup uncertainty of 0.2 ns, while the
typical view against the slow layout is 35% off. Setup and hold requirements
pass through zero at some ports, where a share of the figure means nothing, so
the bound never falls below 10 ps, a fifth of the hold uncertainty.

``make handoff-faults`` runs each check on a bad input, which must fail with its
message. The two views are copies of the top's slow view that
``tests/cases/scale_arc.py`` writes with the tables of one arc scaled.

.. list-table::
   :header-rows: 1

   * - bad input
     - fault
     - message
   * - ``tests/cases/lpm_top_pins.lef``
     - ``clk_core`` on the north edge
     - ``clk_core lies off the south and west edges``
   * - ``tests/cases/lpm_top_pins.lef``
     - a ``VSS`` shape on Metal1 beside its TopMetal2 tap
     - ``VSS has shapes on Metal1``
   * - the slow view, clock to ``rsp0_valid`` times 1.05
     - a clock-to-output arc 5% long
     - ``clock_to_output rsp0_valid clk_core rise``
   * - the slow view, setup of ``req5_data[17]`` times 1.2
     - a setup arc 20% off
     - ``setup req5_data[17] clk_core``
   * - the top's final netlist alone
     - no ``lpm_domain`` module
     - ``is not part of the design``
