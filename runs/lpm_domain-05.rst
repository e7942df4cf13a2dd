lpm_domain-05: clock tree trial on the placed partition
========================================================

The partition's SRAM inputs need 0.75 to 1.1 ns of hold at the slow corner, and after
placement, with ideal clocks, they missed hold by up to 0.698 ns. Before a clock tree
stage is written, the tree builder was run once on the placed database of
lpm_domain-02, with clusters of at most 8 sinks for the kit's fanout limit, the
constraints read again behind the tree, and hold repaired with a margin of 0.05 ns.
No script of this trial is part of the flow yet.

Result
------

The tree builder gives the macros a short branch of their own. Their clock pins see
about 0.56 ns of latency against 1.2 to 2.2 ns at the registers, so every SRAM is
clocked early against the registers that drive its inputs, and the SRAM read path gains
the same amount::

    [INFO CTS-0901]  Latency 1188.3 - 2114.6 ps, skew 926.3 ps, largest slew at a register 93.7 ps
       0.56         network latency u_level1.g_wide.u_macro/A_CLK
               2.22 network latency u_issue.far_data[1]$_DFF_P_/CLK

With that, no SRAM input is among the hold misses. The misses are at registers behind
input ports (``input_data`` of the key FIFOs, ``buffer_data`` of the update buffer):

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS, slow (ns)
     - hold WNS, slow (ns)
     - hold WNS, fast (ns)
     - cells added
   * - after the tree
     - +0.069
     - -0.018
     - -0.062
     - 1,328 clock buffers
   * - after hold repair
     - +0.069
     - +0.072
     - +0.050
     - 85 hold buffers, 507 resized

Decision
--------

No separate branch for the SRAMs is planned: the tree builder's own macro branch
answers their hold. The insertion delay of up to 2.2 ns at the registers is what the
top's tree must balance the partition's clock pin against, and the port budgets are
judged against it. Parasitics were estimated from placement, so these figures move
once the partition is routed.
