lpm_domain-08: antenna diodes at the inputs, rst_n timed, power at peak
=======================================================================

The partition's abstract carries no antenna figures, so a top wire into one of its pins is
seen by neither router. This run puts an ``sg13g2_antennanp`` beside each of the 608 input
ports before global routing, times ``rst_n`` into its synchronizer, and measures power over
the workload's peak window for the first time. The floorplan, placement and clock tree are
those of lpm_domain-07.

.. image:: lpm_domain-08.png

Diodes
------

A first run placed each diode at its pin and let legalization move it. Legalization moved
99 diodes of ``req*_data`` more than 40 um, up to 67.7 um, since the south port region is
full, so the reach was raised to 80 um. All 608 diodes now stand within 80 um of their pins
(``reports/4_route_diodes.rpt``). The detailed router ends with no violation.

Reset timing
------------

``rst_n`` had a maximum delay of 3 ns and no hold check, which the timing views can't
carry, so the top could not time its path from ``rst_core_n``. The functional constraints
now give ``rst_n`` the north edge's input budget (3.4 ns) against ``clk``. The views written
from them check ``rst_n`` against ``clk`` (setup 0.06 to -0.54 ns and hold 0.30 to 1.35 ns
at the slow corner, by input slew and clock slew), and the top's check finds no
unconstrained end.

Results
-------

::

   flow, final     slack slow: setup 0.143 hold 0.216
                   slack fast: setup 1.871 hold 0.067
   sign-off (--only logic,layout,timing,decks,goals on this layout, before the bench's peak
   window): 22 checks pass, slack 60 of 60 items; goals failed only because that run had
   no bench figures
   power at peak   61.13 mW (internal 52.76, switching 8.35; macros 32.44)
   ir, at peak     0.130% (1.56 mV), limit 0.48%
   own, x 1.25     VDD 0.132%, VSS 0.163% against the 0.60% share
   current         worst VDD Metal1 44.2% of the 70% budget

.. list-table::
   :header-rows: 1

   * - figure
     - lpm_domain-07 (signoff-02)
     - lpm_domain-08
   * - power (mW)
     - 19.22, whole run
     - 61.13, peak window
   * - drop at 1.25 x, worst rail
     - 0.159%
     - 0.163%
   * - current density, worst
     - 38.0% (VSS Metal1)
     - 44.2% (VDD Metal1)
   * - flow setup / hold slow / hold fast (ns)
     - +0.029 sign-off / +0.152 / +0.065
     - +0.143 / +0.216 / +0.067 (flow)

The earlier power was the average of the whole workload run, most of which loads the
tables, so it counted 8.6% of the full issue rate. The drop hardly moves with three times
the power, because the SRAM reads are two thirds of it and their current enters at the
Metal5 straps over the macros.
