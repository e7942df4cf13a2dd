lpm_top-03: top supply grid for the partitions' own power
=========================================================

The top's first complete sign-off run (signoff-02) took each partition's power from the
partition's own run, 19.22 mW, where earlier runs had only the partition's Liberty. With
that load the drop on VDD failed::

   fail drop/VDD: 1.1714 % (at most 1.08), 14.1 mV at clkbuf_12_3_0__00401_ (2057.04, 1730.73)

.. image:: lpm_top-03.png

Headers
-------

The VDD header lies north of the VSS header and opens where each north VSS tap passes
through it. Each of its sections was therefore fed by one tap at its east end and ran up
to 1,100 um from it. The voltage map showed the split: the route stores under the middle
section read 9.5 to 9.9 mV, the others about 5 mV, and the north band 13 to 14 mV from
x = 1,750 to 2,500 um. A TopMetal1 bridge of the header's height now joins the VDD header
across each opening, with 20 um of overlap on either side for vias, so every tap feeds
the header in both directions. The headers went from 20 to 30 um.

East rails
----------

The own current-density check on the same files then ran for the first time on the top
(it had stopped on solver pieces just outside the ends of the long TopVia2 arrays, which
it now gives to the nearest via within 3 um). It failed on Metal1 at both rails. Every
full-width row runs under the east rails, and pdngen stacked vias from them down to each
Metal1 rail. Those stacks are the strongest feed of the rows' east ends, so each row
carried up to 0.21 mA from there over Metal1 through 100 um of cells. The stacks and
their pads are taken out on the full-width rows, which are fed by the straps above them.
The short rows beside the partitions keep theirs, since nothing else reaches them. A
first try that took out every stack left those rows cut off (sign-off's grid check: 211
pieces a net).

Results
-------

Drop at peak from sign-off's ir check (``--only grid,power,ir``), and at 1.25 x from the
own scripts, on the same files. Current density is the share of the 70% budget::

   run                      VDD drop   VSS drop   VDD x1.25  VSS x1.25  Metal1 VDD  Metal1 VSS
   lpm_top-02               1.171 %    0.778 %    1.464 %    0.973 %    149.6 %     121.1 %
   headers bridged, 30 um   0.809 %    0.812 %    1.012 %    1.015 %     95.7 %     140.7 %
   east stacks out          0.770 %    0.829 %    0.962 %    1.036 %     40.0 %      50.4 %

The limits are 1.08% at peak and the top's share of 1.35% at 1.25 x. In the last layout
the highest share of the current budget is 65.1% on VSS TopVia1 at (1770.90, 1838.08),
where a north-band feed meets the store band. Sign-off's power is 121.1 mW.

Widening the north band's Metal2 feeds from 1 to 2 um was tried in the same round and
dropped: their TopVia1 cuts at the store band then broke the minimum-cut rule (88 router
markers). The flow's final slack moved from +0.422 ns setup and +0.191 / +0.081 ns hold
(slow / fast) to +0.357 ns and +0.168 / +0.060 ns, with no router violation.
