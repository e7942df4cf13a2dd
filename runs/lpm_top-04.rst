lpm_top-04: supply grid for the peak window, diodes at the partition pins, write-back
=====================================================================================

Sign-off had measured power as the average of the whole workload run, which mostly loads the
tables. Over the peak window that the benches print (all ports at the full rate, the
partition's write slots all written, the top's 976 to 980 of 1,000) the partition takes
61.13 mW against 19.22, and the block 288 mW against 121. On the layout of run lpm_top-03 the
drop at that load failed (``--only power,ir`` with each partition at 61.13 mW)::

   fail drop/VDD: 1.2073 % (at most 1.08), 14.5 mV at ANTENNA_22 (1199.28, 1723.68)
   fail drop/VSS: 1.3608 % (at most 1.08), 16.3 mV at _37761_ (2108.39, 1720.16)

and the own current-density check failed on VSS TopVia1 (122%) at the 5/6 tap and on VSS
TopMetal1 (104%) where the centre strap leaves partition 2. The same layout also takes the
route store's write-back (review finding V7), the antenna diodes beside the partition pins and
the clocked start of ``rst_core_n``.

.. image:: lpm_top-04.png

Cause
-----

The voltage map put the north band's rows 5 to 6 mV above the headers' stores even at the
top's own 43 mW. The band is fed by 1-um Metal2 straps whose joints to TopMetal1 had two
microns of overlap, a few cuts each. The headers (30 um) and taps (20 um) carried the four
partitions' current over up to 600 um, and the VDD straps passed under the VSS header on
2.2-um TopMetal1. The drop analysis joins the centre of a partition strap and the centre of a
tap stub only where their node lines meet, and a 30-um strap offset from a 40-um tap left the
west half of the VSS header all but cut off from the centre tap (first trial: VSS 1.58%).

Fix
---

* Headers 50 um, north taps 60 um, partition straps 30 um of TopMetal2.
* Each VSS tap centred on the nearest VSS partition strap, within 30 um of its sixth.
* TopMetal1 10 um wide where it leaves a partition pin and over the store band.
* The band's south joint spans three rows. A north joint of three rows, and one across the
  whole keep-out, each raised the last row's Metal1 to 143% and 121% of its budget, since the
  centre feed then drew current along the rails from its neighbours, so the north joint stays
  at two microns.

Results
-------

Drop at peak from sign-off's ir check (each partition at 61.13 mW), the own checks at 1.25 x
on the same files::

   trial                           power    VDD      VSS      worst current
   lpm_top-03 layout               287.7    1.207%   1.361%   122% VSS TopVia1
   headers, taps, straps wider     288.4    0.557%   0.896%   143% VSS Metal1 (north joint 3 rows)
   north joint in the keep-out     288.2    0.590%   0.951%   121% VSS Metal1
   north joint as before           288.4    0.718%   1.045%   94.9% VSS Metal5
   north taps 60 um (kept)         288.4    0.709%   0.748%   61.1% VSS TopVia1

The limits are 1.08% at peak and the share of 1.35% at 1.25 x, where the layout with 60-um
taps reads 0.887% (VDD) and 0.935% (VSS). The trials before the last ran at ten threads and the last at
the flow's eight, whose placement the release run repeats.

The flow's final slack: setup +0.243 ns, hold +0.166 ns (slow) and +0.067 ns (fast), with no
router violation. The diodes: 521 of 4,300 candidates stand within 80 um of their pin; the
south pins' nets (into the port strip) have no room and are short. The stricter antenna deck
finds no marker on the top's GDS of the lpm_top-03 grid with the diodes.

Slits
-----

The release run's DRC (signoff-03) failed the kit's rule Slt.c, at most 30 um of top metal
without a slit, on the 50-um headers, the 60-um tap stubs and the 50-um TopMetal1 bridges
across the VDD header's openings (3 markers on TopMetal1, 5 on TopMetal2). Every top-metal
strap wider than 30 um is now laid as strips of equal width with 5-um slits, the tap pins
too: each header is two strips of 22.5 um, each north tap two of 27.5 um. The flow's final
slack is +0.239 ns setup and +0.160 / +0.050 ns hold (slow / fast), with no router violation.

::

   run                             power    VDD      VSS      worst current
   60-um taps, unslotted           288.4    0.709%   0.748%   61.1% VSS TopVia1
   slotted                         288.3    0.729%   0.682%   55.7% VSS TopVia1

At 1.25 x the slotted layout reads 0.912% (VDD) and 0.852% (VSS) against the share of 1.35%.

DRC on the slotted layout (``--only drc``, 3,545 s) still fails on three places::

   FAIL  drc          3 of 4 items passed, 3545 s
           fail rule/Slt.c.TM2: 3 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (636.18, 1874.64) in lpm_top, (1770.90, 1874.64) in lpm_top, (2943.06, 1874.64) in lpm_top

Each is a VSS tap's stub over the VSS header, where the 30-um VSS strap below the tap, centred
on the stub's slit, fills that slit. The strap must end below the header where a tap stands,
or the tap's strips straddle the strap. Listed in signoff/pending (``lpm_top:drc:rule/Slt.c.TM2``).

