# The released layout, or with -D change=-metal_eco the metal-only change made on it with
# spare cells (plan, section Spare cells): each has its layout's files in a file of its own.
name = "lpm_domain$change"
include = ["signoff/lpm_domain.limits.toml", "signoff/lpm_domain$change.layout.toml"]
design = "designs/lpm_domain.json"
patience = 2

[vars]
change = ""

[files]
synth = "build/lpm_domain/synth.v"

# The layout is made with the kit's own LEF, whose TopMetal2 carries the wide-metal spacing
# rule, so sign-off reads the same views.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# power at peak: the workload run's window of full issue rate with table writes, not its set-up
[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/lpm_domain_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_domain_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lpm_domain_mbist.sdc"]

# Port budgets, derived from the top's in the plan. Every input that the top drives may change
# 0.25 ns before the partition's reference, the lateness of the partition's registers against
# the flat timing's reference (plan, section Port budgets).
[[timing.port]]
name = "req*"
modes = ["func", "mbist"]
input_ns = [-0.25, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_1"
load_ff = 10

[[timing.port]]
name = "rsp*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_1"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [-0.25, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_1"
load_ff = 10

# The scan enable comes through the top's planned tree within the budget of the other ports.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.25, 24.0]
output_ns = [0.0, 24.0]
driver = "sg13g2_buf_1"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/lpm_sram_model.sv"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/lpm_sram_model.sv"

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in", "test_scan_out"]
stage = "layout"
reason = "The layout swaps every flop for its scan twin and stitches four chains by place. The RTL declares the scan ports and ties the chain outputs low."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is asserted asynchronously and released through the partition's two-flop synchronizer."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In scan test test_mode bypasses the synchronizer, so the tester's reset clears the flops directly and is held through shift."
