lpm_domain-04: supply drop of the placed partition
==================================================

The partition's grid is Metal1 rails, TopMetal1 straps 2.2 um wide with each net every
75.6 um across the width of the macros, and Metal5 straps over the SRAMs. The straps
leave the corridor free. The drop was estimated on the placed database of
lpm_domain-02, fed along the full length of the TopMetal1 pins as the top will feed
them, at the slow corner with an activity of 0.2 on the inputs. That gives 78 mW
(sequential 32 mW, logic 24 mW, SRAMs 21 mW), which stands in for the workload's
power until the testbench provides its activity, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - net
     - worst drop (mV)
     - of 1.08 V
     - where
   * - VDD
     - 7.9
     - 0.73%
     - channels under the level strips
   * - VSS
     - 12.5
     - 1.15%
     - corridor beside the root strip (x = 848 um)

The partition's share of the limit is 0.48%. The worst cells are those in the
corridor, whose rails run 60 to 70 um from the last strap, and those in the level
channels, halfway between straps of their net::

    u_meta_line.g_entry\[15\].held\[4\]$_DFF_P_   VSS  Metal1  848.58  741.18  0.012470

Trials
------

A strap pair at the east edge of the corridor brought VSS to 0.95% and raised the
global-route overflow from 8,337 to 10,291 tracks. Straps of 1.8 um with each net
every 37.8 um left the SRAMs' VSS pins unconnected (``PSM-0069``), because the denser
straps no longer took vias to the Metal5 straps over the macros, and raised the
overflow to 9,588.

Neither was kept. The grid stays as in lpm_domain-02, where both nets pass the
connectivity check. The drop at the workload's own power, typical corner, is the
sign-off figure and has not been measured. If it misses, the cells in the corridor
need a strap of their own and the level channels a denser strap pitch, both paid in
vertical tracks that the corridor already lacks.
