# ==============================================================================
#  bridgton_ess.faults.toml     broken inputs that the own checks must fail
# ==============================================================================

# Each fault damages the copy's own build or sources, and every path is
# relative so that nothing outside the copy is touched. Faults on the routed
# layout run only at a release.

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------
[[fault]]
name    = "floorplan_turned_macro"
build   = "python3 tests/faults/def_edit.py build/flow/final.def place 'gen_stage[15].u_table.u_sram' --orient FS"
command = "make signoff-floorplan"
says    = "FAIL stage macros face channels"
needs   = ["build/flow/final.def"]
release = true

[[fault]]
name    = "floorplan_macro_in_keepout"
build   = "python3 tests/faults/def_edit.py build/flow/final.def place 'gen_stage[15].u_table.u_sram' --into-keepout"
command = "make signoff-floorplan"
says    = "FAIL no cell in the keep-out"
needs   = ["build/flow/final.def"]
release = true

# ------------------------------------------------------------------------------
#  SLVT share
# ------------------------------------------------------------------------------
[[fault]]
name    = "slvt_every_rvt_cell"
build   = "python3 tests/faults/def_edit.py build/flow/final.def flavour R SL"
command = "make signoff-slvt"
says    = "FAIL slvt share"
needs   = ["build/flow/final.def"]
release = true

# ------------------------------------------------------------------------------
#  Removed layers
# ------------------------------------------------------------------------------
[[fault]]
name    = "layers_m8_wire_in_def"
build   = "python3 tests/faults/def_edit.py build/flow/final.def wire M8"
command = "make signoff-layers"
says    = "wires, pins or shapes on M8"
needs   = ["build/flow/final.def", "build/flow/final.gds"]
release = true

[[fault]]
name    = "layers_v7_box_in_gds"
build   = "python3 tests/faults/gds_edit.py build/flow/final.gds V7 --lyt build/kit/asap7_7layer.lyt $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt"
command = "make signoff-layers"
says    = "GDS build/flow/final.gds: V7"
needs   = ["build/flow/final.def", "build/flow/final.gds"]
release = true

# ------------------------------------------------------------------------------
#  Clock skew and insertion delay
# ------------------------------------------------------------------------------
# One session, SS in functional mode, where both bounds are tightest.
[[fault]]
name    = "clocks_sink_on_root"
build   = "python3 tests/faults/def_edit.py build/flow/final.def connect 'u_skid_buffer.occupied[0]$_DFF_P_' CLK core_clk"
command = "make signoff-clocks-SS-func"
says    = "FAIL clock tree: final.def func SS: core_clk skew"
needs   = ["build/flow/final.def"]
release = true

[[fault]]
name    = "clocks_branches_in_series"
build   = "python3 tests/faults/def_edit.py build/flow/final.def chain core_clk"
command = "make signoff-clocks-SS-func"
says    = "FAIL clock tree: final.def func SS: core_clk insertion"
needs   = ["build/flow/final.def"]
release = true

# ------------------------------------------------------------------------------
#  Scan shift
# ------------------------------------------------------------------------------
[[fault]]
name    = "scan_core_chain_cut"
build   = "python3 tests/faults/netlist_edit.py build/flow/final.v cut build/flow/scan_chains.txt 3:300"
command = "make signoff-scan"
says    = "FAIL scan chain 3"
needs   = ["build/flow/final.def", "build/flow/final.v"]
release = true

[[fault]]
name    = "scan_reg_chain_cut"
build   = "python3 tests/faults/netlist_edit.py build/flow/final.v cut build/flow/scan_chains.txt 7:60"
command = "make signoff-scan"
says    = "FAIL scan chain 7"
needs   = ["build/flow/final.def", "build/flow/final.v"]
release = true

[[fault]]
name    = "scan_chains_crossed"
build   = "python3 tests/faults/netlist_edit.py build/flow/final.v swap build/flow/scan_chains.txt 0:100 1:300"
command = "make signoff-scan"
says    = "FAIL scan chain 1"
needs   = ["build/flow/final.def", "build/flow/final.v"]
release = true

# ------------------------------------------------------------------------------
#  Reset from an X start
# ------------------------------------------------------------------------------
[[fault]]
patch   = "tests/faults/reset_skid_occupancy.patch"
command = "make signoff-reset-rtl"
says    = "FAIL reset X: out_valid is x"
needs   = []

[[fault]]
name    = "reset_netlist_flag_unreset"
build   = "python3 tests/faults/netlist_edit.py build/synth/bridgton_ess.v feedback 'u_skid_buffer.occupied[0]$_DFF_P_'"
command = "make signoff-reset-netlist"
says    = "FAIL reset X: out_valid is x"
needs   = ["build/synth/bridgton_ess.v"]

# ------------------------------------------------------------------------------
#  Reset through the test_mode bypass
# ------------------------------------------------------------------------------
[[fault]]
patch   = "tests/faults/reset_bypass_cut.patch"
command = "make signoff-reset-rtl"
says    = "FAIL reset bypass: in_ready 1, out_valid 0 before any core_clk edge after core_rst_n fell"
needs   = []

[[fault]]
name    = "reset_bypass_netlist_tied_off"
build   = "python3 tests/faults/netlist_edit.py build/synth/bridgton_ess.v tie test_mode 0"
command = "make signoff-reset-netlist"
says    = "FAIL reset bypass: in_ready 1, out_valid 0 before any core_clk edge after core_rst_n fell"
needs   = ["build/synth/bridgton_ess.v"]

# ------------------------------------------------------------------------------
#  Macro reads
# ------------------------------------------------------------------------------
[[fault]]
patch   = "tests/faults/allocator_idle_read.patch"
command = "make signoff-reads"
says    = "a macro is read only for a valid window"
needs   = []

# ------------------------------------------------------------------------------
#  Reference model
# ------------------------------------------------------------------------------
[[fault]]
patch   = "tests/faults/model_stage_fields.patch"
command = "make model-check"
says    = "FAIL  n=16 intervals within completions"
needs   = []

# ------------------------------------------------------------------------------
#  Equivalence of the placed netlist
# ------------------------------------------------------------------------------
[[fault]]
name    = "equiv_and_made_or"
build   = "python3 tests/faults/netlist_edit.py build/flow/7_detail_place.v cell AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R"
command = "make equiv"
says    = "differs from the RTL"
needs   = ["build/flow/7_detail_place.v", "build/synth/stages/*.v"]

# ------------------------------------------------------------------------------
#  Hand-off views
# ------------------------------------------------------------------------------
[[fault]]
patch   = "tests/faults/handoff_keepout_blocked.patch"
command = "make handoff-abstract"
says    = "FAIL abstract M1 keep-out"
needs   = ["build/flow/final.def"]
release = true

# ------------------------------------------------------------------------------
#  Reset through the test_mode bypass, routed netlist
# ------------------------------------------------------------------------------
[[fault]]
name    = "reset_bypass_routed_tied_off"
build   = "python3 tests/faults/netlist_edit.py build/flow/final.v tie test_mode 0"
command = "make signoff-reset-routed"
says    = "FAIL reset bypass: in_ready 1, out_valid 0 before any core_clk edge after core_rst_n fell"
needs   = ["build/flow/final.def", "build/flow/final.v"]
release = true
