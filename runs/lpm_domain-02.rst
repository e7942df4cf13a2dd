lpm_domain-02: corridor width
=============================

With the port logic back in its region (lpm_domain-01), the trial route still
overflowed in the corridor east of the strips, at the mouths of the channels next to
it and in the narrow margin west of the macros. The SRAMs block Metal2 and Metal3 and
most of Metal4, so every vertical wire between two channels takes the corridor.

Cause
-----

A count of the nets with pins on both sides of each strip, on the placed partition,
gives between 136 and 365 nets per strip:

.. list-table::
   :header-rows: 1

   * - strip
     - nets crossing
     - of them from the update write (``u_issue``)
   * - result
     - 360
     - 13
   * - root
     - 365
     - 16
   * - level 1
     - 264
     - 9
   * - level 2
     - 252
     - 48
   * - level 3
     - 264
     - 52
   * - level 4
     - 136
     - 53

Most of them are driven by unnamed logic: parts of a level's decoder and of the
metadata line stand on the far side of a strip, because the placer's wire model does
not see the SRAMs. A 45-um corridor offers about 90 tracks each on Metal2 and Metal4,
less the router's margins.

Fix
---

The corridor was widened to 60 um, the upper end of the plan's range. The die grows
from 849.8 to 864.7 um wide and, at the same 63%, becomes 1,617.8 um tall. Wider
corridors were tried as well:

.. list-table::
   :header-rows: 1

   * - corridor (um)
     - die (um)
     - WNS after placement (ns)
     - WNS on global routes (ns)
     - overflow (tracks)
   * - 45
     - 849.8 x 1,644.3
     - +0.217
     - +0.100
     - 11,571
   * - 60
     - 864.7 x 1,617.8
     - +0.216
     - +0.183
     - 8,337
   * - 80
     - 884.4 x 1,580.0
     - +0.214
     - +0.241
     - 5,595
   * - 100
     - 904.6 x 1,546.0
     - +0.304
     - -0.455
     - 4,757

Splitting the width between a 45-um corridor in the east and a 20-um keep-out west of
the macros, which the router can use as a second corridor, gave 7,200 tracks of
overflow (WNS +0.265 ns after placement, +0.248 ns on global routes) in a die of the
same width. The same split with 30 um in the west gave 6,804, but its setup slack fell
to -3.7 ns after placement, which was not explained. The split is a candidate for the
routing step, where detailed routing can judge it.

The overflow falls slowly and is not gone at 100 um, where the die would no longer fit
four partitions abreast in the top's outline. The corridor stays at 60 um. The
remaining overflow is in the corridor and at the channel mouths::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          113052         40420           35.75%             0 /  9 / 3619
    Metal3          162528         72155           44.40%             8 /  0 / 1544
    Metal4          208244         70583           33.89%             0 /  5 / 2134
    Metal5          312314         95336           30.53%             4 /  0 / 1040
    Total           796138        278494           34.98%            12 / 14 / 8337

The partition meets the clock after placement. The worst setup path runs from the
result SRAM's data output to its capture register (+0.216 ns), which is the SRAM's
clock-to-output and leaves nothing to improve by placement. Hold is -0.698 ns on the
SRAM data and BIST data inputs with ideal clocks, which the clock tree must answer.

.. image:: lpm_domain-02.png
   :width: 240

Not resolved
------------

The global route still overflows by 8,337 tracks, so the goal of no overflow is not
met. The demand comes from the RTL's structure more than from the floorplan: the
64-bit update write runs from the north edge to every strip, and each level's decoder
spreads across its strip. Sending the write over fewer wires, as the plan's 40-um
variant does, or a floorplan step that keeps each decoder with its capture registers
would lower the crossings. Fences alone did not (lpm_domain-03). Detailed routing
has not been run, so whether the router can absorb the overflow is not known.
