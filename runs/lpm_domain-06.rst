lpm_domain-06: what crosses the strips
======================================

The placed partition of lpm_domain-02 still overflows its trial global route by 8,337
tracks. The placement stage now writes ``reports/2_place_crossings.rpt``, which lists
every net with pins both south and north of a strip and groups it by the registers,
macros and ports at the start of the logic that drives it. Scan, reset, clock and
clock gate enable nets are counted by the pins on the far side of the strip.

Crossings
---------

On the database of lpm_domain-02 (depth 6, 60-um corridor, 8,337 tracks of overflow):

.. list-table::
   :header-rows: 1

   * - group
     - result
     - root
     - level 1
     - level 2
     - level 3
     - level 4
   * - update write
     - 10
     - 29
     - 102
     - 112
     - 136
     - 65
   * - walk state
     - 152
     - 26
     - 44
     - 37
     - 29
     - 0
   * - BIST
     - 23
     - 23
     - 35
     - 26
     - 20
     - 6
   * - error record and status
     - 0
     - 2
     - 19
     - 26
     - 26
     - 30
   * - clear address and mode
     - 24
     - 1
     - 9
     - 5
     - 5
     - 2
   * - scan chain and enable
     - 36
     - 4
     - 9
     - 10
     - 12
     - 8
   * - metadata line
     - 29
     - 0
     - 1
     - 1
     - 1
     - 1
   * - clock, reset, port logic, other
     - 44
     - 4
     - 10
     - 10
     - 8
     - 9
   * - total
     - 318
     - 89
     - 229
     - 227
     - 237
     - 121

The root strip is only 416.64 um wide, so its crossings pass east of it and cost no
corridor. Most of the overflow lies where the table is largest. Summed from the
congestion report, the corridor beside the result strip holds 1,721 tracks of it, the
corridor beside the level 1 to level 3 strips 548, 392 and 506, the 12-um margin west
of the strips 300 to 330 beside every strip but the root, and the channels under level 2 and level 3
1,421 and 507 on the horizontal layers.

Cause
-----

Two parts of the RTL make most of the crossings.

The update write is held in three 64-bit registers in ``u_issue``: the buffer, the near
copy for the root and levels 1 and 2, and the far copy, loaded from the near copy, for
levels 3, 4 and the result. The buffer is fed from the north edge, and each copy feeds
memories that lie several strips apart, so wherever the placer puts the three registers
the data crosses a level strip two or three times (``u_issue.buffer_data``,
``near_data`` and ``far_data`` together give 102 to 136 nets on levels 1 to 3). The plan
counts the write once per strip.

On the result strip, 152 walk nets belong to the result stage itself: the macro's read
data (37), the write data register (35) and the capture and correction logic, which the
placer puts into the root channel, most likely because the port region is full.

Trials
------

Each was judged at the trial global route, from the same netlist and die unless noted.

.. list-table::
   :header-rows: 1

   * - trial
     - WNS after placement (ns)
     - WNS on global routes (ns)
     - overflow (tracks)
   * - lpm_domain-02 as committed
     - +0.216
     - +0.183
     - 8,337
   * - root strip first, result second
     - -1.445
     - -2.244
     - 9,022
   * - own far copy for level 3, level 4 and the result (RTL, 118 more flops, 4 more rows)
     - -0.050
     - -0.650
     - 10,022
   * - channel under the root 15.12 um
     - +0.259
     - +0.103
     - 7,936
   * - channel under the root 15.12 um, under level 1 30.24 um
     - +0.273
     - +0.252
     - 9,546

With the root first, the result strip's corridor was nearly free (8 tracks of overflow),
but the walk and write crossings moved to the level strips, level 4 went from 121 to 230
crossings and setup failed. With a far copy beside each far memory the placer still put
the near copy in the middle of the column, so the write crossed each level strip as
often as before (91 to 136 nets) and the die grew. The lower root channel gave the port
region 30 um more and took the result strip from 318 to 249 crossings, but the total
moved by only 5%, and lowering the level 1 channel as well made it 15% worse, so the
gain is no larger than what a small floorplan change moves either way. None of them was kept, and the RTL and floorplan
are as in lpm_domain-02.

Not resolved
------------

The overflow is still 8,337 tracks, so the partition must not go to detailed routing.
The write has to reach the level strips once rather than three times. Sending it over
16 wires into a write register beside each memory, as the plan's 40-um variant does,
meets a timing problem that was not solved here: level 1 is written four edges after
the write issues, which leaves too few beats for 64 bits and the address unless the
transfer starts before the write slot, and a later write to the same far memory can
arrive before the earlier one has landed. The result strip needs the port logic and the
result stage held south of it, by a larger port region or by keeping other logic out of
the row beside the root. Neither was tried at full length, and the signoff checks on
the RTL were not run, since no RTL change was kept.
