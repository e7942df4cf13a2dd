lpm_domain-03: stages fenced under their strips
===============================================

Because the crossings of lpm_domain-02 come from logic that the placer puts on the far
side of a strip, each stage was fenced into the channel under its strip. A stage took
its registers by name (``u_level1_stage.*`` and ``u_level1_bist.*`` for level 1, the
key FIFOs, metadata line and output registers for the port region) and every cell
that only its registers drive. Cells driven by two stages, and the update buffer,
stayed free. The channel heights followed from each stage's area. These runs used the
partition at a key FIFO depth of 4 (14,359 cells), before depth 6 was chosen, so their
figures compare only with each other.

Cause of the rejection
----------------------

The legalizer keeps every cell that is not a member out of a fence, so free cells,
port buffers and the buffers of repair all had to stand in the corridor and the north
band. Where the timing-driven placement was allowed to buffer inside the fences, those
buffers crowded the corridor::

    [WARNING GRT-9012] 45% of the die asks for more than detailed routing can fill,
    up to 1867% near (763.3, 489.6) um.

With no buffering during placement and the fences lifted before legalization, the
crossings of the level strips fell, but the total overflow rose:

.. list-table::
   :header-rows: 1

   * - placement
     - WNS after placement (ns)
     - overflow (tracks)
   * - no fences, 60-um corridor
     - +0.259
     - 8,720
   * - fences, 60-um corridor
     - -0.281
     - 11,916
   * - fences, 72-um corridor
     - -0.161
     - 11,028

Fix
---

The fences were dropped, and the channels went back to one height for all strips
(lpm_domain-02). Assigning a stage by the logic that feeds its registers, rather than
by the logic they drive, was worse still (10% of the die over capacity after the first
placement), because a level's decoder then stood with the next level's address
register, on the far side of the strip.
