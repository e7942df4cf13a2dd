# Memory BIST runs at clk_core, started from APB or from the test controller on scan_clk, with
# the test pins as in service, so the mode takes the service constraints whole.
source constraints/lpm_top_service.sdc
