Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. Each finding below came with a
failing case worked through the plan, and the plan was changed as the table
says. Rows S1 to S5 come from a second reading of the plan. Rows V1 to V8 come
from a review of the specification after it changed the plan's architecture
(whole-domain rebuilds, one update channel per domain, the load command),
given the same way to a reader who had no part in it. The last column
names the bench run (``bench:TOP +test=NAME``) or layout run that covers the
finding, and says where that coverage is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A port sends a lookup and a source check in consecutive cycles with
       the write slot at the first one's issue. The first waits and skips
       compensation, the second issues late behind it but would take
       compensation, and comes out at 23 cycles.
     - high
     - A lookup skips the compensation cycle whenever it issues later than
       its earliest possible cycle, for any reason. The compensation register
       sits after formatting, ahead of the port output registers.
     - ``lpm_top_tb +test=latency`` (pairs at every slot phase, spread 0);
       ``lpm_domain_tb +test=workload``
   * - R2
     - Rebuilding a /16 needs the old and new subtries at once with
       contiguous children, so adds are refused well below 128 routes
       (64 /24s in one /16, or fragmented level-2 holes at 97 routes).
     - high
     - Every command rebuilds the whole domain compactly into the shadow
       copy, so fragmentation cannot arise. Any 128 routes fit in 128 nodes
       per level and 256 results.
     - ``lpm_top_tb +test=full`` (worst-case set, 129th route refused)
   * - R3
     - A double error on the result read must return entry 0, which would
       need a second read of a memory that is busy every cycle at peak.
     - high
     - Entry 0 of both copies is also held in a register in the partition,
       written with the memory.
     - ``lpm_top_tb +test=ecc``, ``lpm_domain_tb +test=ecc`` (double errors
       on the result memory and on entry 0)
   * - R4
     - After reset only the root was cleared. A lookup that ends early
       still reads unwritten words, which shows X in simulation and false
       error counts on silicon.
     - medium
     - All six memories (both copies) and the default register are cleared
       after reset, and error checking acts only on reads that the walk uses.
     - ``lpm_domain_tb +test=reset``, ``lpm_top_tb +test=reset_core``;
       the netlist test of the outputs after a reset from X on the final
       netlists of both levels (``make tests``), run signoff-02
   * - R5
     - A /12 add rewrites 16 root entries. The flip took effect two cycles
       after its accept while the last write waited for its slot, so lookups
       in between mixed copies.
     - medium
     - The flip is an entry of the same one-entry update buffer as the writes
       and takes effect at the issue register in its own write slot.
     - ``lpm_top_tb +test=flip``, ``lpm_domain_tb +test=flip``
   * - R6
     - ``rst_core_n`` alone while software starts a command completes the
       APB write while the engine is in reset. ``presetn`` alone mid-command
       leaves the core side with a phantom request.
     - high
     - Either reset resets both halves of the crossing. A command write
       ends in ``apb_pslverr`` while the core is not available, and
       ``apb_pready`` comes from a flop held low in reset.
     - ``lpm_top_tb +test=reset_apb``, ``lpm_top_tb +test=reset_core``
   * - R7
     - Starting BIST drops ready with up to 72 requests queued and 18 in
       flight, and the macros forbid any access in the cycle around a change
       of ``A_BIST_EN``.
     - high
     - BIST is entered in order: the engine ends its command, the partitions
       drop ready and drain, one idle cycle, then ``A_BIST_EN``. The exit has
       an idle cycle and a table clear.
     - ``lpm_top_tb +test=bist``, ``lpm_domain_tb +test=bist``
   * - R8
     - A single upset in a busy root entry is counted on every read, and a
       second upset in the same word breaks the /16 for good.
     - medium
     - First-error capture, saturating counters and a refresh command that
       rewrites both copies.
     - ``lpm_top_tb +test=ecc``, ``lpm_domain_tb +test=ecc``
   * - R9
     - At a key FIFO depth of 8 the partition needs about 1.47 mm2 and the
       die exceeds 7 mm2.
     - high
     - ``KEY_FIFO_DEPTH`` is set at the first synthesis to fit the die
       within 7 mm2 at 63% and 64% utilization.
     - first synthesis and floorplan record in runs/
   * - R10
     - A 40 um corridor past the SRAM strips has about 166 vertical tracks
       against about 250 planned wires.
     - high
     - The write goes down once, BIST patterns are made beside each macro,
       and the corridor is 60 um. The root strip faces the port region and
       the other strips stand back to back in pairs, so that the walk crosses
       a strip only between pairs and the issue logic never crosses one
       (at most 231 nets cross a strip).
     - run lpm_domain-07: detailed routing with 0 violations, sign-off
       routing check
   * - R11
     - With horizontal TopMetal2 and no top TopMetal1 over the partitions,
       current for the south port regions came down narrow channels: about
       37 mV of drop against a 16 mV share.
     - high
     - The top lays TopMetal2 straps directly on the partitions' TopMetal1
       supply pins, joined to the taps by headers in the north band and east
       margin.
     - runs lpm_top-03 and signoff-02: sign-off drop and the own IR and
       current-density checks at both levels
   * - R12
     - A clock pin on the partition's north edge gives 2.5 to 3.4 ns of
       insertion at the south port registers, against 3.77 ns of output
       budget.
     - medium
     - The top balances the partition pins by the insertion delay in their
       timing views, and port budgets count from the registers' mean clock
       arrival, so the insertion does not come off them. The pin was first
       put on the south edge, but the top's tree could then not reach its own
       registers in the north band (run lpm_top-02), so it is on the north
       edge, beside the top's tree.
     - clock tree reports of lpm_domain-07 and lpm_top-02, sign-off clocks
       check and flat timing in every mode
   * - R13
     - The 1.82 aspect ratio came from wide channels, not from the macros.
     - medium
     - Partitions abutted or at most 10 um apart, and the depth chosen with
       the outline. The ratio comes to 1.78, and four partitions abreast allow
       no less than 1.76 within 7 mm2 (plan, section Aspect ratio), so the
       miss of 1.6 is listed as open (``lpm_top_aspect_ratio``).
     - run lpm_top-03 (die 3,507.84 x 1,965.60 um) and the top's floorplan
       check (channels of 4.92 um, aspect ratio open)
   * - S1
     - ``presetn`` alone, asserted just before a ``clk_core`` edge, cleared
       the core-side crossing flops asynchronously while the engine sampled
       them, so one state flop could see a request and another not.
     - high
     - In the domain that keeps running, the other domain's reset is
       synchronized, assertion included, and clears the crossing flops
       synchronously. Requests are levels that clear to idle, and held data
       is not reset.
     - ``lpm_top_tb +test=reset_apb`` (each cycle of a transfer),
       ``lpm_top_tb +test=reset_core``
   * - S2
     - After an uncorrectable route-store word during a replay, the /16 to
       rebuild is unknown, so the lost route stayed in both copies and could
       not be deleted.
     - high
     - The slot is removed and the whole domain is rebuilt into both copies,
       which every command does anyway.
     - ``lpm_top_tb +test=ecc`` (lost route in another /16, and shorter
       than /16)
   * - S3
     - The test interface on ``scan_clk`` had no reset. With the test clock
       stopped in service, a start flop that powered up at 1 started BIST
       after every core reset.
     - high
     - The interface is reset by ``rst_core_n``, released through a
       synchronizer on ``scan_clk``, so a stopped test clock holds the start
       request at 0.
     - ``lpm_top_tb +test=bist`` (``scan_clk`` stopped through the reset)
   * - S4
     - Scan capture has ``test_mode`` at 1 and ``test_scan_en`` at 0, which no
       mode timed, so capture paths between the core and pclk trees were
       never checked.
     - medium
     - The shift-mode constraints leave ``test_scan_en`` free, so capture
       paths on ``scan_clk`` are timed too.
     - sign-off slack check in shift mode at both levels, every corner,
       run signoff-02 (worst hold +0.025 ns in the partition and +0.065 ns
       at the top, fast corner)
   * - S5
     - A refresh by /16 could not repair a result shared by many /16s, or
       entry 0, and software could not tell which /16 a node error belonged
       to.
     - medium
     - A refresh names only the domain and rebuilds all of it into both
       copies.
     - ``lpm_top_tb +test=ecc`` (10.0.0.0/8 alone, two upsets with a refresh
       between)
   * - V1
     - The command operands are shared registers. With four channels running
       side by side, software that writes ``CMD_PREFIX`` for domain 1 while
       domain 0 runs would change domain 0's command.
     - high
     - Each channel copies the operands when its command starts.
     - ``lpm_top_tb +test=random`` (commands on several domains at once)
   * - V2
     - Whether a walk ending at index 0, or an address outside 10/8, reads
       result word 0 or the default register was not said, so an injected
       error in entry 0 could be seen or not.
     - medium
     - Settled: inside 10/8 the result read is used, also at index 0;
       outside, the register. The register takes the corrected data of each
       write of entry 0.
     - ``lpm_top_tb +test=ecc``, ``lpm_domain_tb +test=ecc`` (entry 0)
   * - V3
     - A route-store loss during a refused add at 128 routes, a delete of an
       absent route or a load had two codes and left the lost route in the
       tables for a load.
     - medium
     - A loss always rebuilds both copies and ends with code 4; the
       operation's own outcome is not reported.
     - ``lpm_top_tb +test=ecc`` (route-store loss)
   * - V4
     - A write still in the update buffer when BIST starts could reach a
       macro during the march; the copy after BIST and the code of a command
       aborted after its flip were open.
     - medium
     - The drain includes the update buffer, the active copy is kept, the
       engine takes the shadow from ``sts_active``, and any abort gives
       code 5.
     - ``lpm_top_tb +test=bist``, ``lpm_domain_tb +test=bist``
   * - V5
     - An APB access that meets the core reset may already have been
       performed, so "ends with pslverr" cannot be guaranteed.
     - medium
     - The outcome is stated as free for an access in progress, and fixed
       only for one that starts in reset.
     - ``lpm_top_tb +test=reset_core``
   * - V6
     - Whole-domain rebuilds with route-store scans cost up to about 1.2 ms a
       command, and the requirements speak of rebuilding changed subtries.
     - medium
     - Accepted and stated with the measured cost: route changes come from
       software at far lower rates, and the compact rebuild removes the
       refusals of R2 and the repair gaps of S2 and S5.
     - engine cycle counts in the specification (Rebuild)
   * - V7
     - A corrected route-store word is counted on every scan read and never
       rewritten, so the count floods and a second upset loses the route.
     - medium
     - Fixed after the RTL freeze. The channel writes each corrected
       route-store word back to the same word in the cycle in which the read
       is decoded, ahead of its next store access, and counts the write-back.
       An upset is counted once, and a second one in the word is again a
       single error.
     - ``lpm_top_tb +test=ecc`` (repeated upset in one route word)
   * - V8
     - An injection aimed at an unallocated word, or at the active copy,
       fired at a later, unrelated write.
     - low
     - Stated: an injection fires at the next write of that word, and a
       fault for lookups names the next command's shadow copy.
     - ``lpm_top_tb +test=ecc``
   * - V9
     - Sign-off's power was the average of the whole workload run, most of
       which loads the tables at 8.6% of the full issue rate, so the grid was
       judged at 121 mW where the peak is 288 mW. At the peak the top's drop
       reads 1.36% against its 1.08%.
     - high
     - Power is measured over the workload's peak window, which each bench
       prints, and the top's headers, taps and straps were widened for it.
     - runs lpm_top-04 and signoff-03

Release 2.0 outline
-------------------

Rows D1 to D5 come from a review of the outline with turned macros before its layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - With all six macros turned, six columns stand side by side in a
       partition of 820 um and leave 92 um beside them. Their keep-outs take
       68 um, so each of the three channels has 8 um of rows for about 180
       flops that must sit at the macro pins it faces, and 62 tracks for
       about 160 nets.
     - high
     - Only the five 256x64 macros are turned. The root stays an R0 strip
       under the columns, facing the port region. Five
       columns leave about 210 um for keep-outs and three channels, and each
       channel is as wide as its flops, bus tracks and supply straps need.
     - run lpm_domain-09: placement and global route trials of the columns
       (channel widths, overflow, WNS, congestion map)
   * - D2
     - Columns stacked in two tiers are 784 um tall each and take 1,588 um
       of a core 1,667 um high. The 79 um left over cannot hold a port
       region that needs about 530 um.
     - medium
     - The columns stand in a single tier.
     - none needed
   * - D3
     - The macros' Metal1 obstruction cuts the rails of a channel off from
       the straps beside it. With one TopMetal1 strap in a channel of 23 um,
       one of the two supply nets has no connection there.
     - medium
     - Every channel carries a VDD and a VSS TopMetal1 strap over its rows,
       and its width counts them. Each column takes a VDD strap over the
       array supply pins (VDDARRAY!), a second VDD strap over the short VDD!
       pins on its pin side and a VSS strap between them. Stacked vias join
       these straps to the turned macros' Metal4 supply pins, which run east
       to west.
     - release run signoff-06 (and signoff-05 before it): the sign-off grid
       and macro checks, and the own static IR and current-density checks at
       1.25 times peak at both levels
   * - D4
     - A die ceiling raised to 7 mm2 with the partition's raised by 1% would
       pass a partition that starts at 62%, while rounding a new shape to
       rows and sites costs no more than 0.3%.
     - medium
     - The partition's area ceiling is release 1.0's outline plus 0.3%
       (1,383,500 um2). The die keeps the specification's 7 mm2 until the
       new outline is frozen, and the floorplan check keeps 63% for the
       partition and 64% for the top.
     - the floorplan check in CI and the sign-off goals
   * - D5
     - The top's own cell area does not shrink with the die's width, so a
       north band as tall as in release 1.0 starts the top at 67%. A
       partition of 830 um or wider puts the die at 1.65:1 or more.
     - low
     - The top's north band grows as the die narrows (by about 11 um), and
       the partition is 816 to 829 um wide.
     - the floorplan check (utilization and aspect ratio), run lpm_top-06

Release 2.1 repairs
-------------------

Rows E1 to E5 come from a review of the plan's repairs for release 2.1, given the
requirements, the plan and release 2.0's run records, constraints and flow settings, by a
reader who had no part in them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Channel A has 204 nets at its busiest height against 195 vertical tracks
       after the global router's adjustments (150 each on Metal2 and Metal4,
       adjusted by 0.5 and 0.2), and channel C 160 against 144, while the plan
       claims 1.3 times its nets in tracks. Keeping each channel's traffic in its
       own channel leaves this, so the global route stops with the congestion
       allowance off.
     - high
     - Each channel gets a vertical track budget at its busiest height (section
       Channels). The adjustments follow the detailed router's measured use of
       Metal2 and Metal4 in release 2.0's channels. Each macro's correction and
       BIST compare was to sit at the middle of its pin span; the trial that put
       them there raised the overflow, since the macros' address and control pins
       already meet there, and was dropped. The route stage runs with the
       allowance off.
     - run lpm_domain-10: placement and route-stage trials with the congestion
       map; the route stage with the allowance off. Open: global routing still
       ends with overflow against the adjusted capacity in the channels' middle
       band, which the detailed router clears
   * - E2
     - The levels' mean insertion gives the partition's lateness against the
       flat reference as about 0.01 ns, while the flat hold miss came from the
       instance that the top's tree reaches last (0.24 ns with the derates). A
       budget derived from the means leaves the 0.020 to 0.030 ns miss.
     - medium
     - The lateness is read from the flat sessions (``make port-lateness``), at
       the registers behind every partition input, every mode, both corners.
       The fast corner's largest figure (0.249 ns) lowers every input's
       minimum budget in every mode's partition constraints. The slow corner's
       0.499 ns, taken at both corners, broke setup on ``sts_clear``.
     - flat timing in every mode and corner, and the port lateness, on the
       release 2.1 layouts (run lpm_domain-10)
   * - E3
     - The flat reference lies before the top's own registers, so a top port
       into a late top register (scan data and enable in shift, APB,
       ``test_mbist_start``) ends near the flat timing's +0.007 ns whatever the
       top's scan enable tree looks like, and below 0 if the top's hold margin
       falls to 0.05 ns.
     - medium
     - The top keeps its hold margin of 0.1 ns and its minimum budgets of 0
       (plan, section Port budgets). The top's planned tree serves the
       distribution only.
     - flat timing, shift, fast corner, every top input (run lpm_top-07)
   * - E4
     - Channel A keeps 27 um of rows beside its two anchored flop columns over
       its 784-um height for two levels' correction, address and decode logic
       with tree, repeater and hold cells, and release 2.0's trial with the
       level registers held in regions failed to legalize.
     - medium
     - The channels were measured before any region: after placement they
       hold 80 to 95% of their rows' area in cells, against a placement
       density of 0.70. A region that holds a level's logic in its channel
       at that density needs more rows than the channel has, which is why the
       trial of release 2.0 could not legalize, and no region was tried again.
     - run lpm_domain-10, section Channels
   * - E5
     - The scan enable trees are built before the clock tree, but the later
       stages read only the service constraints, where ``test_scan_en`` is held
       at 0, and the repairs at high effort removed its port buffer in release
       2.0.
     - low
     - Each level's tree is dont_touch and is reported in the shift mode after
       every stage from placement on.
     - the shift-mode scan enable report of each stage (runs lpm_domain-10 and
       lpm_top-07)


Release 2.2 decoupling and spare cells
--------------------------------------

Rows F1 to F3 come from a review of the plan for release 2.2 (decap cells, spare cells and
the test of a command's length), given the requirements, the plan and release 2.1's run
records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A decap target from a whole cycle's charge cannot fit. The partition's cells draw
       about 23.5 mW at peak (131 pC a cycle), a droop of 10% would need about 1.1 nF, and
       the free rows hold about 0.9 nF. At the top the level's power counts the partitions.
       Filling every free site would also fill the channels' busiest band, where the
       router clears the global route's overflow.
     - high
     - The decaps take the free rows outside the channels' busiest band and the spare
       clusters' sites. The top counts only its own power. The droop that the inserted
       capacitance gives is reported as an estimate, not held to a target.
     - the route stage with and without the decaps (overflow, router violations, antenna
       repairs, DRC) and the capacitance by level and region (runs lpm_domain-11 and
       lpm_top-08)
   * - F2
     - The cycles from ``sts_drained`` to the replay's first write lie inside the top, and
       the testbench may not reach inside the design, so top mutant 96 (the drained status
       seen up to 18 cycles late after a flip) would survive again.
     - medium
     - The specification states a command's length in core cycles as the APB sees it, with
       the tolerance of the pclk crossing and the polling, and the top's testbench checks
       it on every command.
     - ``lpm_top_tb`` on every command, and the mutant run with top mutant 96 caught
       (run signoff-08)
   * - F3
     - About 20 clusters cannot keep every register within 100 um. The port region is about
       822 x 680 um with 3,072 key FIFO flops, so one cluster an eighth leaves flops about
       340 um away, and two clusters a channel outside the busy band leave the SEC-DED
       corrections at least 100 um away.
     - medium
     - The cluster count follows from the 100-um radius, about 45 in the partition and 35
       at the top, with gates-only clusters in the channels' busiest band.
     - the largest register-to-cluster distance on the final layout (runs lpm_domain-11
       and lpm_top-08)
