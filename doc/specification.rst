Moers-LPM specification
=======================

Moers-LPM is the longest-prefix-match lookup of a 32-port avionics switch in
IHP SG13G2. The ports form four segregated domains of eight ports, and each
domain has its own lookup partition, ``lpm_domain``, with its own tables. The
partition is hardened once and placed four times. The top, ``lpm_top``, holds
the four partitions, the update engine with one route store per domain, the
APB register block, the memory BIST sequencer and the clock muxes. Ports and
registers are in the interface manual (doc/interface.rst); the derivation of
sizes and budgets is in the plan (doc/plan.rst).

Lookup
------

Each port presents 64-bit requests on valid/ready and receives a 51-bit result
for each, in request order. A request whose address lies inside 10.0.0.0/8 is
looked up on its low 24 bits. Any other address returns result entry 0, the
domain default, with default taken set. Every request passes through every
stage of the pipeline, whatever its address.

Trie format
~~~~~~~~~~~

Each table memory holds two copies, 0 and 1. Lookups read the active copy and
the update engine writes the other one, the shadow copy.

.. list-table::
   :header-rows: 1

   * - table
     - entries per copy
     - entry
     - code
     - placement of the copies
   * - root
     - 256, indexed by address bits 23:16
     - 11 data bits
     - (16,11)
     - bits 15:0 of macro word a hold copy 0 of entry a, bits 31:16 copy 1
   * - level k (1 to 4)
     - 128 nodes
     - 57 data bits
     - (64,57)
     - macro address {copy, node index}
   * - result
     - 256 results
     - 26 data bits
     - (32,26)
     - bits 31:0 of macro word a hold copy 0 of result a, bits 63:32 copy 1

A root entry is a leaf or a pointer. Bit 10 is 1 for a pointer, with the
level-1 node index in bits 6:0. A leaf holds a result index in bits 7:0, and
leaf 0 means that no route covers the /16. Other bits are 0.

A node at level k covers a prefix of length 16 + 4(k − 1) and looks at the
nibble n of address bits (15 − 4(k − 1)) down to (12 − 4(k − 1)).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - child bitmap: bit c set when the nibble c leads to a child node (levels
       1 to 3) or to a /32 route (level 4)
   * - 30:16
     - internal bitmap: a prefix of length j (0 to 3) below the node's own
       prefix, with value v (the top j bits of the nibble), is bit 2^j − 1 + v
   * - 37:31
     - child base: node index of the first child at level k + 1
   * - 45:38
     - result base: result index of the node's first result
   * - 56:46
     - 0

The results of a node are contiguous from its result base: its internal
prefixes in bitmap order (which is length order), then at level 4 its /32
routes in nibble order. Its children are contiguous from its child base in
nibble order.

Walk
~~~~

The walk starts at the root entry. A leaf ends it with that result index. A
pointer leads to a level-1 node. In a node, the longest set internal prefix
that matches the nibble (positions 7 + n[3:1], 3 + n[3:2], 1 + n[3], 0, in that
order) gives a result index, result base plus the number of set internal bits
below it, which replaces the best match so far. If child bit n is set, the
walk goes on to node child base plus the number of set child bits below n; at
level 4 the /32 route wins, at result base plus the count of internal bits
plus the number of set child bits below n. Otherwise the walk ends with the
best match so far. A walk that ends with result index 0, and a walk that
found no match, returns entry 0 with default taken.

Child bit c of a node at levels 1 to 3 is set when a route of length
20 + 4(k − 1) or longer lies under the node's prefix followed by c, whether or
not a longer route lies below it.

A pointer's level-1 node holds the best match for lengths of /16 and below
as its length-0 prefix, so the best match so far starts empty at level 1.

Every lookup reads each of the six memories exactly once, in fixed cycles of
its pipeline, whether or not its walk has ended. Error correction, checking
and counting act only on the reads that the walk uses.

Error correction
~~~~~~~~~~~~~~~~

Every code is an extended Hamming code of length n (16, 32 or 64). Bit 0 of
the code word is the overall parity of the word. Bits at positions 2^i hold
check bit i, which is the even parity of all positions that have bit i set in
their index. The data bits fill the other positions in ascending order, data
bit 0 at position 3. An all-zero word is a valid code word of data 0.

A read with a syndrome and odd overall parity has a single error, which is
corrected (a syndrome of 0 points to bit 0). A non-zero syndrome with even
overall parity is an uncorrectable error. An uncorrectable error on any used
read ends the walk with result entry 0, default taken and uncorrectable.
Result entry 0 of both copies is kept in a register in the partition as well,
so the default never needs another read. The register of a copy takes the
corrected data of each write of result 0 of that copy (a write whose code
word is uncorrectable loads its data bits as they stand).

Which reads are used:

* An address inside 10.0.0.0/8 uses its root read, the node reads down to
  the end of its walk, and its result read, also when the walk ends with
  index 0. An error in result word 0 is therefore seen and counted by such
  walks.
* An address outside 10.0.0.0/8 uses no read. It takes entry 0 of its copy
  from the register.
* After an uncorrectable error no later read of the walk is used, and the
  result takes entry 0 from the register.

The partition records the first error after reset or after ``sts_clear``:
memory, table address, copy, and whether it was uncorrectable. Two 8-bit
counters count corrected and uncorrectable errors and stop at 255. Errors
are taken in the order in which they are detected. Errors detected in one
cycle belong to different lookups, are all counted, and the one of the
lowest memory number is recorded. An error is taken at the edge after the
one that corrects its word (edges 6, 9, 12, 15, 18 and 21 for a lookup issued
at edge 2) and shows in the record and counters after that edge. An
``sts_clear`` sampled at that edge keeps it, and it is recorded after the
clear.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The pipeline is the same for every port. A request accepted at edge 0 is
handled as follows (each line is the edge that loads the stage).

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - port input register
   * - 1
     - key FIFO of the port
   * - 2
     - issue register (earliest); copy select latched
   * - 3, 4, 5
     - root: address into the macro, data captured at the pins, corrected and decoded
   * - 6 to 17
     - levels 1 to 4, three edges each
   * - 18, 19, 20
     - result: address, capture, correction
   * - 21
     - result formatted
   * - 22
     - ``rsp{l}_valid`` in the port's output register

A lookup issued at its earliest edge passes a one-cycle compensation register
after formatting. At most one result is formatted in a cycle, so one
compensation register serves all eight ports, ahead of the port output
registers. A lookup issued one or more cycles after its earliest edge,
for any reason, skips it. An uncontended lookup, one delayed at most by the
write slot, therefore has a latency of exactly 22 cycles. A lookup delayed by
d ≥ 1 cycles has a latency of 21 + d. Two results of one port never fall in
the same cycle, and results of one port come out in request order.

Issue
~~~~~

An 8-cycle slot counter runs from reset. Slots 0 to 6 issue a lookup from the
ports whose key FIFO is not empty, round-robin starting after the port last
served. Slot 7 is the write slot: it issues the entry of the update buffer if
there is one and no lookup. A domain therefore issues at most 7 lookups in 8
cycles, 875 per 1000 cycles.

The key FIFO of each port holds ``KEY_FIFO_DEPTH`` requests (a parameter of
``lpm_domain``, accepted range 2 to 12). A port holds at most
``KEY_FIFO_DEPTH`` requests accepted and not yet issued, its input register
included, and ``req{l}_ready`` is high after an edge at which it holds fewer.
``req{l}_ready`` is low while the partition is in reset, in its table clear or
in BIST. ``lpm_top`` uses ``KEY_FIFO_DEPTH`` = 6.

Table update
------------

Route store and commands
~~~~~~~~~~~~~~~~~~~~~~~~

The update engine at the top keeps each domain's routes in its route store,
a 256 x 64 macro in which route slot s uses words 2s and 2s + 1, each in the
(64,57) code. Routes occupy slots 0 to count − 1 without gaps.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 2s
     - 23:0
     - address bits 23:0 of the prefix, bits below the length 0
   * - 2s
     - 28:24
     - length − 8 (0 to 24)
   * - 2s + 1
     - 25:0
     - result entry
   * - both
     - other
     - 0

A command is written through APB and runs on one domain. The domain's
channel copies ``CMD_PREFIX``, ``CMD_LENGTH`` and ``CMD_RESULT`` when the
command starts, so software may write them for the next command while one
runs. Only add, delete and load check the prefix (code 3). A ``CMD`` write
refused with ``apb_pslverr`` changes nothing, ``CMD_STATUS`` included. The engine has one
channel for each domain, with that domain's route store and update bus, so the
four domains' commands run side by side, and each domain serves one command
at a time.

* Add: a route of the same prefix and length has its result replaced.
  Otherwise the route goes into slot count; at 128 routes it is refused.
* Delete: the route is removed and the route of the last slot is moved into
  its slot. A route that is not stored is refused.
* Set default: the domain's default result (a register of the engine, 0 from
  reset) is replaced.
* Refresh: nothing changes but the tables, which are rebuilt.
* Load: as add, but the tables are not rebuilt. The route reaches the tables
  with the next command of the domain that rebuilds them. A table is loaded
  at start-up by a series of loads and one refresh, which costs one rebuild
  instead of one for each route.

Every command that is not refused, except a load, rebuilds the whole
domain into the shadow copy (the copy that ``sts_active`` does not show),
flips the copies, waits until no lookup of the old copy is in flight, and
rebuilds the domain again into the new shadow copy (the replay). Both
copies are then equal, the command ends, and the domain can take the next. The rebuild
is deterministic, so a refresh repairs every word of both copies, entry 0 and
the results of short routes included.

Rebuild
~~~~~~~

The rebuild writes the tables of one copy from the route store, in this
order, allocating results and nodes from 0 upward on each level.

1. Result 0 takes the default result.
2. Each route of length 8 to 15, in slot order, takes the next result.
3. For each root entry r from 0 to 255: if no route longer than /16 lies in r,
   the entry is a leaf. Its result is that of the /16 route of r (which then
   takes the next result), else that of the longest route of length 8 to 15
   that covers r, else 0. If a longer route lies in r, the entry points to the
   next level-1 node, which is built as below.
4. A node at level k with prefix P takes the internal prefixes of lengths
   16 + 4(k − 1) to 19 + 4(k − 1) under P. At level 1 the length-0 prefix is
   the /16 route of r if present, else the longest covering route of length
   8 to 15, whose result is then copied into the node's results. Its children
   take the next free node indices of level k + 1 as one block, its results
   the next free result indices as one block. The node and its results are
   written, then its children are built in nibble order, depth first.

Any set of 128 routes fits: each level needs at most 128 nodes, and the
results need at most 256 (the default, the routes and a copy for each level-1
node whose length-0 prefix is a short route).

Rebuilding the whole domain, rather than only the /16 subtries that a
command changes, keeps every table compact, so no route set is refused for
want of a contiguous run of free nodes, and it repairs every word of both
copies. It costs time. A pass writes only the words that it allocates:
result 0, the 256 root entries, the nodes and their results, from 257 words
for an empty table to about 1,024 for a full one, one in each write slot of
8 cycles. The engine scans the route store once for each root entry and once
for each node, so a pass with r routes also takes about (256 + n) r reads,
where n is the number of nodes. A command takes about 4,200 cycles (28 us) on
an empty table, 8,000 to 11,000 with ten routes, and up to about 180,000
cycles (1.2 ms) on a full table. Route changes come from software at far lower rates, so this is
accepted. Words that a pass does not allocate keep their old contents and are
never read.

Update bus and write slot
~~~~~~~~~~~~~~~~~~~~~~~~~

The engine sends each write to the partition as one update entry (table,
copy, address and code word). The partition accepts an entry into a one-entry
buffer and issues it in the next write slot. The write then travels down the
pipeline as a lookup would, and writes memory m in the cycle in which a lookup
issued in that slot would have read memory m. A write therefore never meets a
lookup on a memory. A write of result 0 also writes the partition's default
register for that copy. ``upd_valid`` is held low while ``sts_ready`` is low,
and a flip names the copy that ``sts_active`` does not show.

A flip uses the same buffer, so it never overtakes a write. It takes effect
at the issue register in its write slot: every lookup issued before it reads
the old copy at every level, and every lookup issued after it reads the new
copy at every level. ``sts_active`` shows the new copy from the edge after the
flip issues, and ``sts_drained`` is low from that edge until no lookup of the
old copy is in flight. A lookup needs its copy up to the edge that
loads its corrected result, 18 edges after its issue, and ``sts_drained``
rises at the edge after that, 19 edges after the issue of the last lookup of
the old copy. The engine starts the replay only when ``sts_active``
shows the new copy and ``sts_drained`` is high. No lookup is stalled or
dropped by an update.

Command length
~~~~~~~~~~~~~~

A command's length is counted in clk_core edges from edge c, the edge at
which the core takes the ``CMD`` write. The core takes an APB transfer at the
third clk_core edge (two synchronizer flops, then the access) after the later
of two pclk edges: the first that samples ``apb_penable`` high, and the third
after the third clk_core edge that follows the pclk edge that raised
``apb_pready`` for the previous transfer that the core took (the handshake of
that transfer must first return). At 150 MHz and 50 MHz, where three clk_core
periods equal one pclk period, the second is the later only when a clk_core
edge falls at that pclk edge or so close to it that a synchronizer flop takes
the change one edge late; the transfer then waits one pclk cycle more. An edge
of one clock at the same instant as the edge of the other clock that it is
counted from does not count. A status read taken at an edge
shows the state after the edge before it. Below, a is the first edge at which a read of
``DOM_STATUS`` or ``CMD_STATUS`` would show the new active copy, and e the
first at which it would show the command ended (busy low). A command that
rebuilds is made of these parts.

.. list-table::
   :header-rows: 1

   * - part
     - length in edges
   * - start, from c to the first pass
     - 2 for set default and refresh, n + 6 to n + 18 for add and delete
       with n routes stored, and one more for each corrected route-store word
   * - first pass
     - at least one write slot for each word that it allocates, more where
       the scan of the route store leaves the update buffer empty
   * - flip
     - issued in the first write slot after the last write of the pass, with
       a 2 edges later
   * - drain wait
     - 0 with no lookup of the old copy in flight, else up to 17, because
       ``sts_drained`` rises 19 edges after the issue of the last lookup of
       the old copy and that lookup issues at most one edge before the flip
   * - replay
     - begins 3 edges after the flip issues, plus the drain wait, and
       rebuilds the same table as the first pass
   * - end
     - e follows the acceptance of the last write of the replay

The replay takes exactly as many edges as a first pass that begins in the
same phase of the slot counter, because the rebuild is the same sequence of
reads and writes. Passes that begin in different phases differ by less than
one slot period, because a pass that waits for a write slot keeps the phase
of the slot counter from then on. In simulation of the top's testbench runs
they differed by up to 6 edges, and (e − a) − (a − c) of a refresh whose
passes were equal, with no drain wait, lay between −17 and −10 edges. The
following rules hold for every command, and the top's testbench checks them
at its ports.

.. list-table::
   :header-rows: 1

   * - command
     - rule
   * - rebuilding, code 0
     - −24 − s ≤ (e − a) − (a − c) ≤ −3 + d
   * - rebuilding, code 0, with an empty route store and no lookup of the
       domain from the write to the end
     - a = c + 2,064 + ((2 − σ) mod 8) and e = a + 2,049
   * - load, or refused (codes 1 to 3)
     - the active copy stays, and e ≤ c + s + 8

Here s is 0 for set default and refresh and n + 24 for add, delete and load,
with 8 more when the command meets an injected route-store fault. d is 0
when no lookup of the domain is in flight at the write and none is accepted
until the end, else 17. σ is the value of the slot counter in the cycle after
edge c, and the counter is 0 in the cycle after the second clk_core edge
that follows the release of ``rst_core_n``. On an empty route store each pass
writes 257 words (result 0 and the 256 root entries), one in each write slot.
The first pass and the flip take 258 consecutive write slots (2,064 =
8 × 258), and (2 − σ) mod 8 places them on the slot counter. The replay
begins in time for the write slot after the flip, and the command ends when
its last word is accepted into the partition's update buffer, 3 edges after
the slot that issues the word before it (2,049 = 8 × 256 + 1, since a
follows the flip by 2 edges). Commands ended by a lost route (code 4) or by
BIST (code 5), and those that meet a core reset, are outside these rules.

Software sees a and e only as lying between the last read that shows the old
state and the first that shows the new one. With pclk at 50 MHz and clk_core
at 150 MHz, back-to-back reads of one domain's status from the testbench are
27 edges apart, and the first rule is checked over those intervals. The
second rule is exact: a read taken up to 4 edges after a or e shows the new
state, and one taken up to 5 edges before it the old. A drain wait longer by
2 edges or more makes the replay miss the write slot after the flip and moves
e by at least 8 edges, which breaks the second rule. A drain wait longer by
one edge leaves e where it is, so no read can show it.

Route-store errors
~~~~~~~~~~~~~~~~~~

The engine decodes every route-store read of a command's search and of each
rebuild pass. A read with a single error is corrected, and the channel writes
the corrected code word back to the same store word. The write-back takes the
store's port in the cycle in which the read is decoded, and the channel's
next store access waits one cycle for it. Each write-back adds one to the
corrected count in ``DOM_STORE``, which stops at 255. An upset is therefore
counted exactly once, by the first read that finds it, however often the
rebuild scans the word, and a second upset in the same word is again a single
error.

The move of a delete copies the last route's code words as they stand, and
an error in them is corrected and counted where the rebuild reads them in
their new slot. A read still in flight when BIST ends a command is neither
written back nor counted.

An uncorrectable route-store read,
in any command or pass, makes the engine remove that route slot as in a
delete, record it in ``LOST_*`` with the data bits of its key word as read,
uncorrected where that word was the uncorrectable one,
count it, and start the command's rebuild again from the first pass. The
command then ends with code 4. A lost route never stays in either copy.
A loss always makes the command rebuild both copies, a load or a command
that would otherwise be refused included. The command's own operation is
then made on the remaining routes as far as it can be, and its own outcome
is not reported. Software reads the route count in ``DOM_STATUS``.

Error injection
~~~~~~~~~~~~~~~

``INJECT`` arms a one-time fault for the test of error correction. The next
engine write to the named domain, memory, copy and address has the first bit
of its code word inverted, and the second too when double is set. The write
then disarms the register. With both bit numbers equal, that bit is
inverted once. A bit number beyond the code word's length inverts nothing.
For the route store, copy is ignored and the address is the store word, and
the write-back of a corrected word is an engine write that takes a fault
armed for that word. A word that no pass allocates is not written, so an
injection aimed at it stays armed.

A fault meant for lookups names the shadow copy of the next command: the
first pass writes it and the flip makes it active. A fault in the other copy
lands in the replay and is overwritten by the next command's first pass. A
refresh repairs every allocated word of both copies.

Reset
-----

``rst_core_n`` resets the clk_core logic of the top and the partitions, and
``presetn`` the APB block. Each is asserted asynchronously and released
through a two-flop synchronizer of the domain that it resets. With
``test_mode`` at 1 the synchronizers are bypassed. Each reset must be held low
for at least 80 ns, which is four cycles of ``pclk`` and twelve of
``clk_core``, so that each domain sees the other's reset.

After ``rst_core_n`` each partition clears all six memories, both copies, in
256 cycles, and its default register. Its ports stay not ready until the clear
is done, and ``sts_ready`` then rises. The engine marks every route store
empty and sets every default result to 0. Copy 0 is active.

The APB-to-core crossing is a four-phase request and acknowledge handshake,
whose two halves are reset by either reset. The half in the domain that is
not being reset sees the other reset through a synchronizer and clears its
crossing flops synchronously, so a reset of one domain never disturbs flops
that are still running in the other. An APB access that starts while the core is
in reset ends with ``apb_pslverr`` and read data 0. An access that starts within
three pclk cycles before, or one after, the release of ``rst_core_n`` may end
either way: with ``apb_pslverr`` and read data 0, or performed once the core is
out of reset. For an access in progress when ``rst_core_n`` falls the
outcome is free: the core may have performed it
just before the reset (the transfer then ends OKAY and a command write may
have started a command, which the reset then ends) or not (``apb_pslverr``).
Software reads ``DOM_STATUS`` after a core reset in any case. An APB reset during a
command leaves the command running in the core. ``apb_pready`` comes from a
flop that is low in reset.

The test-controller interface on ``scan_clk`` is reset asynchronously by
``rst_core_n`` and released through a synchronizer on ``scan_clk``. With the
test clock stopped it therefore holds the start request at 0. A
``test_mbist_start`` held high through a reset, with ``scan_clk`` running,
is seen as a rising edge once the reset ends and starts BIST. A start while
BIST runs is ignored.

Memory BIST
-----------

BIST is started by a write to ``BIST_CTRL`` or by a rising edge of
``test_mbist_start``. The engine ends its current command at once, before its
flip if it has not flipped yet (code 5), and takes no more. Each partition
then drops ready, drains its FIFOs and pipeline, leaves its macros idle for one
cycle and raises ``A_BIST_EN``. It runs a March C- test (up w0; up r0 w1;
up r1 w0; down r0 w1; down r1 w0; up r0) on its six macros one after another
through their BIST ports at clk_core, then lowers ``A_BIST_EN``, leaves the
macros idle for one cycle, clears its tables as after reset and becomes ready.
A BIST start during the table clear after reset ends it, and the ports stay
not ready until BIST and its table clear are done.
The route stores are tested the same way and are empty afterwards, and the
default results return to 0. The drain includes the partition's update
buffer. The active copy of each partition is kept through BIST. A command
ended by BIST, before or after its flip, ends with code 5.
``BIST_STATUS`` and ``test_mbist_done`` and ``test_mbist_fail`` report the
result once every engine has finished. Every request accepted before BIST gets
its result.

An up element runs through the addresses from 0 to 255 and a down element from
255 to 0. A partition tests its macros in the order of their memory numbers
(root, levels 1 to 4, result), 2,563 cycles each: ten operations on each of
256 words and three cycles in which the last compare lands. ``bist_fail`` rises
at the first compare that fails, so the time at which it rises names the
failing macro. The result of the previous run stays in ``BIST_STATUS`` and on
``test_mbist_fail`` until the new run ends, and each domain's route count in
``DOM_STATUS`` keeps its value until then too.

Scan
----

Every flop is a scan flop. Each partition has four chains and the top four of
its own, so that ``test_scan_in`` and ``test_scan_out`` carry 20 chains. The
chains are balanced by flop count, with lockup latches where a chain passes
from one clock tree to another. In shift mode ``test_mode`` and
``test_scan_en`` are 1 and ``scan_clk`` clocks every flop. Every clock gate
is a kit integrated clock gate whose test enable is ``test_scan_en``.

Clocks
------

``clk_core`` (150 MHz), ``pclk`` (50 MHz) and ``scan_clk`` (25 MHz) are
asynchronous to each other. With ``test_mode`` at 1 a clock mux at the top
feeds ``scan_clk`` to the core tree and to the pclk tree.

Protocol models
---------------

The copy flip and its replay, and the issue stage that carries them, are
checked by two Murphi models in model/, run by ``make model`` (not in CI).
Each is also run with one rule broken, and must then fail.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - checks
   * - ``update_protocol.m``
     - one channel and one partition, two commands, two memories, a write
       slot in four, three pipeline stages, a lookup offered every cycle
     - no lookup mixes table versions; every lookup issues on a complete
       copy of the latest flipped version; both copies are equal once the
       last writes have landed; every command ends
   * - ``issue_pipeline.m``
     - two ports with two-entry key FIFOs, two memories, a write slot in
       four, any update entry at any time
     - a write never meets a lookup on a memory; results of a port leave in
       order and never two in one cycle; an uncontended lookup (delayed at
       most by the write slot) has the fixed latency; copies in flight change
       once, from older to younger lookups; the old copy always drains

The models leave out the data of the tables, error correction, BIST, reset
and the APB side; the table versions stand for the data. The broken rules
are a flip that takes effect when it is accepted (a lookup then issues on an
incomplete copy), compensation taken by every lookup (a lookup delayed by the
write slot then comes out a cycle late), and a write one stage behind the
lookup read of its memory (the two then meet).

Two points were settled while writing them. A command ends when its last
write has been accepted by the partition, so that write may still be on its
way down the pipeline; it lands before any later entry, and both copies are
equal from then on. The replay is correct even without the wait for
``sts_drained``, because its writes travel behind every lookup issued before
the flip. The engine waits for it all the same, which costs about 20 cycles
a command and keeps the copies apart should the pipeline ever gain a stall.
The counterexamples are covered by ``lpm_top_tb +test=flip`` (commands back
to back under full traffic), ``lpm_top_tb +test=latency`` and
``lpm_domain_tb +test=flip``.

RTL freeze
----------

The RTL was frozen at commit 504aca8, after the first full pass through layout and
sign-off at both levels. It changed the write path to one far copy beside each far memory
and let the BIST ports compare the walk stages' read registers, with no change to any
behaviour given here. A later RTL change needs a reason from a report, a review finding or
a failing test, and is recorded here.

Changes since the freeze:

- The node stages of levels 1 to 3 and the leaf stage of level 4 shared about 100 lines (a
  report of repeated code). They are one stage, ``lpm_walk_stage``, with the level as its
  parameter and the leaf's result index built in a branch of its own. Synthesis writes
  netlists byte for byte equal to those of the frozen RTL at both levels, so the layout did
  not change.
- A route-store word with a corrected error was counted on every read and never written
  back. The corrected count grew with every scan of the word, and a second upset in it lost
  the route (Design review, row V7). The update channel now writes the corrected code word
  back to the same store word, in the cycle in which the read is decoded, and counts the
  write-back instead of the read (see Route-store errors). Without errors the channel's
  store accesses and update entries keep their cycles. The partition is unchanged. The
  top's netlist grows from 24,679 to 24,978 cells (12 more flops), so its layout and
  sign-off are to be run again.
