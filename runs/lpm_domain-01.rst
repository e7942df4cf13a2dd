lpm_domain-01: channel height and placement density
===================================================

The partition was synthesized at a key FIFO depth of 6 (16,087 cells, 6,265 flops,
404,690 um2 of cells, 495,703 um2 once every flop is a scan flop) and floorplanned at
63% with a corridor of 45 um. The first floorplan gave each strip a logic channel of
60.48 um (16 rows) and placed at a density of 0.70.

Cause
-----

At a uniform density the placer filled the channels to the same level as the port
region. The port logic (key FIFOs, metadata line, output registers, about 60% of the
cell area) did not fit south of the result strip, so a large share of it landed in the
channels between the strips. Every wire between those cells and the rest of the port
logic then had to cross one or more strips through the corridor, and the trial route
overflowed along the corridor and over the SRAMs::

    [WARNING GRT-9012] 19% of the die asks for more than detailed routing can fill,
    up to 208% near (28.9, 518.4) um.

Fix
---

The channels were lowered to 45.36 um (12 rows), which still holds a level's capture
registers and decoder, and the placement density was raised to 0.80. The port region
grew from 504 um to 580 um and now holds the port logic.

.. list-table::
   :header-rows: 1

   * - setting
     - port region (um)
     - WNS after placement (ns)
     - WNS on global routes (ns)
     - overflow (tracks)
     - share of the die over capacity
   * - channels 60.48 um, density 0.70
     - 504.48
     - +0.012
     - -0.090
     - 20,491
     - 19%
   * - channels 45.36 um, density 0.80
     - 580.08
     - +0.217
     - +0.100
     - 11,571
     - 6%

Both runs used the same netlist, die (849.84 x 1,644.30 um) and corridor. The overflow
was still well above zero, which led to lpm_domain-02.
