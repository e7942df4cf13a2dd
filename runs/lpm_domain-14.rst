lpm_domain-14: release 2.3 partition, laid out with the real input drivers
==========================================================================

The partition's constraints now drive every input with sg13g2_buf_1 (run lpm_domain-13).
They feed synthesis and every layout stage, so the partition was laid out again from the
same RTL, floorplan, pins, grid, outline, clocks and budgets. The flow ran from synthesis to
GDS at 8 threads; sign-off figures are from the recording run of release 2.3 (release record
signoff-09).

.. image:: lpm_domain-14.png
   :width: 300

.. image:: lpm_domain-14-cells.png
   :width: 300

.. image:: lpm_domain-14-congestion.png
   :width: 300

The second picture is the final layout's cells (decaps blue, spare clusters red), the third
the route stage's global-route overflow.

Cause and fix
-------------

With the weaker driver synthesis gives 16,213 cells (16,191 before), and the placement that
follows differs throughout. The first build met the flow's own timing nearly
(slow setup -0.003 ns) but failed sign-off's slack check::

   fail setup/func/slow_1p08V_125C: -0.22163 ns (at least 0), u_error_log.double_held[1]$_DFF_PP0_/Q
        to u_error_log.err_address[5]$_DFFE_PP0P_/D; 3 of 13069 endpoints miss, by 0.4699 ns in all

The path runs from an error log register to the first-error record over 1.1 mm, through a
sg13g2_buf_2 that drives 0.27 pF and a sg13g2_nor2_1 whose input slew is 0.7 ns. The flow's
session gave it +0.312 ns on its own parasitics and -0.316 ns on sign-off's. Sign-off scales
the extracted capacitance to 1.12 at the slow corner and 0.88 at the fast one, and at such
slews 12% more load cost this path 0.63 ns, far beyond the ECO's setup margin of 0.2 ns. The
routed stages (both ECOs, the final stage and the flow check) now read each corner's
parasitics scaled as sign-off scales them (``read_corner_spef``).

The service ECO then saw -0.157 ns and repaired only to -0.149 ns. Most failing ends were the
error counters behind ``sts_clear``, whose paths pass three hold pads (two sg13g2_buf_1 at
the pin and a sg13g2_dlygate4sd2_1, 0.59 ns at the slow corner) that serve every end behind
the pin. The ECO now takes hold pads off the paths that miss setup before its repairs, and
the hold repair pads again only the ends that need it::

   before eco slow: setup -0.157 hold 0.206
   eco: 3 hold pads taken off paths that miss setup: hold67132 hold68189 hold67050
   slack slow: setup 0.117 hold 0.205
   slack fast: setup 1.877 hold 0.053

The shift ECO and both of the top's ECOs found no such pad.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (lpm_domain-11, signoff-08)
     - release 2.3 (this run, signoff-09)
   * - cells after synthesis
     - 16,191
     - 16,213
   * - placed cells, sign-off / their area
     - 27,863 / 608,947 um2
     - 27,196 / 603,789 um2
   * - decap cells, final
     - 10,748, 463.2 pF
     - 11,259 (8,835 of 8 sites, 2,424 of 4), 482.3 pF
   * - spare clusters, largest distance to a register
     - 56 (4 of gates only), 97.7 um
     - 53 (3 of gates only), 580 cells, 96.4 um
   * - delay cells, clock tree stage / shift ECO / service ECO
     - 1,473 / 652 / 32
     - 1,817 / 500 / 23
   * - overflow after placement / at the route stage
     - 62 / 255 tracks
     - 467 / 543 tracks
   * - router violations, DRC in sign-off
     - 0, 0
     - 0, 0
   * - sign-off setup, func and mbist, slow / fast
     - +0.342 / +2.011 ns
     - +0.091 / +1.913 ns
   * - sign-off setup, shift, slow / fast
     - +3.607 / +7.454 ns
     - +3.402 / +7.328 ns
   * - sign-off hold, every mode, slow / fast
     - +0.282 / +0.085 ns
     - +0.300 / +0.062 ns
   * - flow's final setup / hold (slow; fast)
     - +0.247 / +0.261; +1.924 / +0.072 (nominal parasitics)
     - +0.117 / +0.205; +1.877 / +0.053 (sign-off's scaling)
   * - power at peak
     - 60.33 mW
     - 60.05 mW
   * - recording sign-off
     - 2,012 s at 7 cores
     - 1,276 s at 14 cores, SIGNOFF PASS, 29 passed

Worst paths of the recording sign-off (``flow/checks/worst_paths.py``)::

   func, mbist  setup slow +0.091  u_error_log.double_held[1]  -> u_error_log.err_address[5]
   func, mbist  hold  fast +0.062  upd_data[30] (port)         -> u_issue.buffer_data[30]
   shift        setup slow +3.402  rst_n (port)                -> u_respond.g_port[1].data[50]
   shift        hold  fast +0.062  upd_data[30] (port)         -> u_issue.buffer_data[30]

Not met
-------

The worst setup path is still the long error-log path, now at +0.091 ns, a quarter of the
release 2.2 margin. Its 1.1-mm wire and the weak cells on it are a placement outcome that
this run did not change. The global route ends with 543 tracks of overflow in the channels'
middle band (255 in release 2.2), which the detailed router clears with no violation. The
droop estimate from one cycle's charge at peak on the decaps alone is 271 mV, 22.6% of VDD,
leaving out the rails, the macros and the package.
