include = "signoff/lpm_top.limits.toml"
design = "designs/lpm_top.json"
patience = 3

[files]
synth = "build/lpm_top/synth.v"
def = "build/lpm_top/5_final.def"
gds = "build/lpm_top/final.gds"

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
sdc = ["constraints/lpm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lpm_top_mbist.sdc"]

# In scan shift every port has half the scan period, as the test pins have in every test mode.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/lpm_sram_model.sv"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/lpm_sram_model.sv"

[[macro]]
name = "lpm_domain"
lef = "build/lpm_top/abstract/lpm_domain.lef"
gds = "build/lpm_domain/final.gds"
lib = { slow = "build/lpm_top/abstract/lpm_domain_slow.lib", typical = "build/lpm_top/abstract/lpm_domain_typ.lib", fast = "build/lpm_top/abstract/lpm_domain_fast.lib" }

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in", "test_scan_out"]
stage = "layout"
reason = "The layout swaps every flop of the top for its scan twin and stitches its four chains, with lockup latches between clock trees. The RTL declares the scan ports and ties the top's chain outputs low."

# resets
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_domain*.rst_n"]
modes = ["func", "mbist"]
reason = "Each partition releases its reset through its own two-flop synchronizer, which the partition's own sign-off run checks as a reset crossing."

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func", "mbist"]
reason = "Each reset is asserted asynchronously and released through a two-flop synchronizer in each domain that it resets, the test interface and every partition included."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["shift"]
reason = "In scan test test_mode bypasses the synchronizers, so the tester's resets clear the flops directly and are held through shift."

# APB crossing and test controller
[[crossing]]
scheme = "synchroniser"
from = ["u_cross_pclk.request", "u_cross_pclk.apb_out_of_reset", "u_cross_core.acknowledge", "u_cross_core.core_out_of_reset", "u_core_regs.available"]
reason = "The four-phase request and acknowledge of the APB crossing, and each side's out-of-reset and the core-available flags, pass two-flop synchronizers."

[[crossing]]
scheme = "qualified"
from = ["u_cross_pclk.command_addr", "u_cross_pclk.command_write", "u_cross_pclk.command_wdata", "u_cross_core.response_error", "u_cross_core.response_rdata"]
reason = "Command and response words are loaded before the request or acknowledge rises and stay still until the other side has taken them behind its synchronizer."

[[crossing]]
scheme = "other"
from = ["test_scan_in"]
to = ["u_domain*.test_scan_in"]
modes = ["func", "mbist"]
reason = "In service and in memory BIST the scan data ports are timed on the scan clock, as the test controller drives them, and test_scan_en holds every scan flop on its functional input, so the partitions' scan inputs carry nothing that is read."

[[crossing]]
scheme = "other"
from = ["*"]
to = ["test_scan_out"]
modes = ["func", "mbist"]
reason = "The last flop of each scan chain drives its scan output, which the tester reads only in the shift mode, not in service or in memory BIST. Which flop ends a chain follows from the layout's stitching by place (in the test interface, start_level or a stage of the done synchronizer), so the entry names every source."

[[crossing]]
scheme = "synchroniser"
from = ["u_test_interface.start_level", "u_bist_sequencer.done", "u_bist_sequencer.fail"]
reason = "The test controller's BIST start enters the core, and the BIST result leaves it, through two-flop synchronizers."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches (sg13g2_dllrq_1 with its clear tied high) where a scan chain passes from one clock tree to another, so that shift data is held for half a cycle."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are 32-bit words at word addresses, and the interface manual gives apb_paddr bits 1:0 as ignored."
