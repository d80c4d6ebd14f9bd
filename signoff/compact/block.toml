# ==============================================================================
#  block.toml                   views, modes, scan and crossings, compact
# ==============================================================================

# The compact derivative keeps the platform, macros, scan and clock domains
# of the 1.x layouts, and its modes read the 1.x constraints unchanged.

# ------------------------------------------------------------------------------
#  Seven-layer platform
# ------------------------------------------------------------------------------
[platform]
lef = ["build/kit/tech7.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[corner]]
name = "SS"
role = "slow"
rcx  = "build/kit/rcx7.rules"

[[corner]]
name = "TT"
role = "typical"
rcx  = "build/kit/rcx7.rules"

[[corner]]
name = "FF"
role = "fast"
rcx  = "build/kit/rcx7.rules"

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "sram_1r1w_64x64_2clk"
lef   = "build/macros/sram_1r1w_64x64_2clk.lef"
lib   = { slow = "build/macros/sram_1r1w_64x64_2clk_SS.lib", typical = "build/macros/sram_1r1w_64x64_2clk_TT.lib", fast = "build/macros/sram_1r1w_64x64_2clk_FF.lib" }
model = ["macros/sram_1r1w_64x64_2clk.sv"]

[[macro]]
name  = "sram_1r1w_128x64"
lef   = "build/macros/sram_1r1w_128x64.lef"
lib   = { slow = "build/macros/sram_1r1w_128x64_SS.lib", typical = "build/macros/sram_1r1w_128x64_TT.lib", fast = "build/macros/sram_1r1w_128x64_FF.lib" }
model = ["macros/sram_1r1w_128x64.sv"]

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bridgton_ess_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bridgton_ess_shift.sdc"]

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, spare scan flops are placed with the floorplan, and every chain is stitched after global placement"

# ------------------------------------------------------------------------------
#  Clock domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.capture", "u_core_reset.settled"]
modes  = ["func"]
reason = "asserts asynchronously at the core reset synchronizer and is released through its two flops"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_reset.capture", "u_reg_reset.settled"]
modes  = ["func"]
reason = "asserts asynchronously at the register reset synchronizer and is released through its two flops"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
reason = "the test_mode bypass of each reset synchronizer, held off by test_mode = 0 in functional operation and covered by the reset_bypass test of the four-state reset check (make compact-signoff-scripts, on the RTL, the synthesized netlist and the routed netlist), in which each reset port alone clears its own domain without the synchronizer delay, leaves the other domain unchanged and is released with no X on a control output"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_block.pause", "u_register_block.request", "u_drain_monitor.drained", "u_core_access.acknowledge"]
reason = "pause and the access request into core_clk, drained and the access acknowledge into reg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_register_block.counter_select", "u_register_block.op_clear", "u_register_block.op_table",
          "u_register_block.table_select", "u_register_block.table_address",
          "u_register_block.data_high", "u_register_block.data_low"]
reason = "access payload, held by the register block while the request is up and used by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_access.response", "u_core_access.response_dropped"]
reason = "access response, held by the core while the acknowledge is up and taken by the register block only after the synchronized acknowledge"
