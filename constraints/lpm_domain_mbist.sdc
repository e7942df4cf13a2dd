# Memory BIST runs inside the partition at clk_core with the test pins as in service,
# so the mode takes the functional constraints whole.
source constraints/lpm_domain_func.sdc
