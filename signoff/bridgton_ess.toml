# ==============================================================================
#  bridgton_ess.toml            sign-off configuration of the block
# ==============================================================================

include = ["signoff/bridgton_ess.limits.toml", "signoff/bridgton_ess.power.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
#  Built files
# ------------------------------------------------------------------------------
[files]
synth = "build/synth/bridgton_ess.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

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
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"
