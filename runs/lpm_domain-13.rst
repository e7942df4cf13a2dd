lpm_domain-13: release 2.2's partition signed off with the top's real input drivers
===================================================================================

This run signs off release 2.2's partition layout (run lpm_domain-11) with the corrected
driving cell on its inputs. The partition's constraints and its sign-off configuration had
driven every input with sg13g2_buf_4, under the comment that the ports see the top's port
buffers. The top's final netlist (release 2.2, read by a one-off script that listed the cell
driving each partition pin) drives them more weakly::

   partition pins        drivers in the top's netlist (four partitions)
   req{l}_data           sg13g2_buf_1 on all 2,048
   req{l}_valid          sg13g2_buf_1 on 29, sg13g2_buf_2 on 3
   upd_*                 sg13g2_sdfrbpq_1, upd_valid sg13g2_sdfrbpq_2 on 3 and _1 on 1
   sts_clear             sg13g2_buf_1 on 2, sg13g2_sdfrbpq_1 on 2
   test_mode             sg13g2_inv_1, sg13g2_buf_2, sg13g2_inv_4
   test_scan_in          sg13g2_buf_1, sg13g2_inv_1, sg13g2_inv_2, sg13g2_buf_2, sg13g2_buf_4
   bist_start, rst_n     sg13g2_inv_2; sg13g2_buf_1 to sg13g2_buf_4
   clk, test_scan_en     sg13g2_buf_8 and sg13g2_buf_16; sg13g2_buf_16

The port strip's buffers are placed as sg13g2_buf_2 and sized down by the top's repair. At
the slow corner the drive resistance of sg13g2_buf_1 (6.272 kohm in the kit's Liberty) is
the highest of these cells (sg13g2_inv_1 6.236, sg13g2_sdfrbpq_1 6.267, sg13g2_buf_2 3.140,
sg13g2_buf_4 1.570), so every input is now driven by sg13g2_buf_1, in the constraints and in
every ``driver`` of the configuration.

A first trial named sg13g2_buf_4 for the clock and the scan enable and sg13g2_buf_1 for the
rest, with a configuration entry that listed several port patterns in one name. Sign-off's
``sdc`` check failed it: a port pattern is one name, and every port's driver must equal the
configuration's (``driver/func: bist_start, rst_n, sts_clear and 82 more: driven by
sg13g2_buf_1, and the specification has sg13g2_buf_4``). One cell for every input, the
clocks included, keeps the constraints and the configuration to a single rule.

Sign-off
--------

``signoff run -j 7 signoff/lpm_domain.toml`` on a clean clone of 9ab231e (release 2.2's
layout sources) with the corrected constraints and configuration, about 1,200 s::

   PASS  sdc          29 of 29 items passed      (driver/func, shift, mbist: holds at 3 corners)
   PASS  slack        60 of 60 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS lpm_domain: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release run signoff-08 (sg13g2_buf_4)
     - this run (sg13g2_buf_1)
   * - setup, func and mbist, slow / fast
     - +0.342 / +2.011 ns
     - +0.341 / +1.965 ns
   * - setup, shift, slow / fast
     - +3.607 / +7.454 ns
     - +3.538 / +7.434 ns
   * - hold, every mode, slow / fast
     - +0.282 / +0.085 ns
     - +0.282 / +0.085 ns
   * - power at peak
     - 60.33 mW
     - 60.33 mW

Worst paths (``flow/checks/worst_paths.py``)::

   func, mbist  setup slow +0.341  sts_clear (port)  -> u_error_log.count_single[6]
   func, mbist  hold  fast +0.085  u_mbist.write     -> u_root.g_narrow.u_macro
   shift        setup slow +3.538  rst_n (port)      -> u_respond.g_port[4].data[22]
   shift        hold  fast +0.085  u_mbist.write     -> u_root.g_narrow.u_macro

The weaker driver makes the paths from sts_clear the worst in func and mbist, 1 ps under the
release's worst, and costs the shift mode's reset path 0.069 ns. No check fails, so release
2.2's layout meets its timing with the real drivers. The layout was not changed in this run.
The constraints also feed synthesis and every layout stage, so the layout that ``make``
builds from them is a new one (run lpm_domain-14).
