# sign-off helper: port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every input is driven by sg13g2_buf_1, the weakest of the top's drivers of the partition's
# pins: the top's repair leaves its port strip's buffers on the req* pins as sg13g2_buf_1 or
# sg13g2_buf_2, and the north-edge inputs come from flops of its north band (sg13g2_sdfrbpq_1
# at the weakest) and from small buffers and inverters (sg13g2_inv_1 at the weakest), all of
# them of lower drive resistance than sg13g2_buf_1. The clock and the scan enable come from
# buffers of the top's trees, sg13g2_buf_4 or stronger; each pin feeds one cell in the
# partition, so the weaker driver only delays the edge that all of its registers share.
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Across both levels the port budgets count from the mean clock arrival over the top's and the
# partitions' registers, and in the port lateness of release 2.0's flat sessions a partition's
# registers were clocked up to 0.249 ns after that reference at the fast corner (u_domain2,
# shift), so every input that the top drives may change that much before the partition's own
# reference. Its minimum budget is lowered by that figure in every mode. The slow corner's
# largest figure, 0.499 ns, scales with the slow corner's delays, and taken at both corners it
# padded the inputs' hold at the fast corner enough to miss setup from sts_clear by 0.44 ns
# (run lpm_domain-10).
set input_hold_offset 0.25
