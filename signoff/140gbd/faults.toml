# ==============================================================================
#  faults.toml                  broken inputs that the 140 GBd checks must catch
# ==============================================================================

# The own checks of the speed grade run on its own build folder, period and
# constraints, so each is seen to fail there. Faults on the routed layout run
# only at a release.

# ------------------------------------------------------------------------------
#  Released layouts
# ------------------------------------------------------------------------------
# A 1.0 final file that no longer equals the release record fails make
# signoff before any sign-off run. The check reads all fifteen final files of
# the released layouts, so the copy needs every one.
[[fault]]
name    = "release_1_0_netlist_changed"
build   = "printf '\\n' >> build/flow/final.v"
command = "make release-sums"
says    = "FAIL release sums"
needs   = ["build/flow/final.def", "build/flow/final.v", "build/flow/final.gds",
           "build/eco1/flow/final.def", "build/eco1/flow/final.v", "build/eco1/flow/final.gds",
           "build/140gbd/flow/final.def", "build/140gbd/flow/final.v", "build/140gbd/flow/final.gds",
           "build/compact/flow/final.def", "build/compact/flow/final.v", "build/compact/flow/final.gds",
           "build/eco2/flow/final.def", "build/eco2/flow/final.v", "build/eco2/flow/final.gds"]
release = true

# ------------------------------------------------------------------------------
#  Floorplan, SLVT share and layers
# ------------------------------------------------------------------------------
[[fault]]
name    = "grade_floorplan_turned_macro"
build   = "python3 tests/faults/def_edit.py build/140gbd/flow/final.def place 'gen_stage[15].u_table.u_sram' --orient FS"
command = "make grade-signoff-floorplan"
says    = "FAIL stage macros face channels"
needs   = ["build/140gbd/flow/final.def"]
release = true

[[fault]]
name    = "grade_slvt_every_rvt_cell"
build   = "python3 tests/faults/def_edit.py build/140gbd/flow/final.def flavour R SL"
command = "make grade-signoff-slvt"
says    = "FAIL slvt share"
needs   = ["build/140gbd/flow/final.def"]
release = true

[[fault]]
name    = "grade_layers_m8_wire_in_def"
build   = "python3 tests/faults/def_edit.py build/140gbd/flow/final.def wire M8"
command = "make grade-signoff-layers"
says    = "wires, pins or shapes on M8"
needs   = ["build/140gbd/flow/final.def", "build/140gbd/flow/final.gds"]
release = true

# ------------------------------------------------------------------------------
#  Clock skew and insertion delay at 0.914 ns
# ------------------------------------------------------------------------------
[[fault]]
name    = "grade_clocks_sink_on_root"
build   = "python3 tests/faults/def_edit.py build/140gbd/flow/final.def connect 'u_skid_buffer.occupied[0]$_DFF_P_' CLK core_clk"
command = "make grade-signoff-clocks-SS-func"
says    = "FAIL clock tree: final.def func SS: core_clk skew"
needs   = ["build/140gbd/flow/final.def"]
release = true

# The first fork of the speed grade's tree also feeds the macro clock chains,
# so branches in series there raise the skew but keep the insertion delay
# within half the period. The same edit one fork further down takes it past.
[[fault]]
name    = "grade_clocks_branches_in_series"
build   = "python3 tests/faults/def_edit.py build/140gbd/flow/final.def chain core_clk && python3 tests/faults/def_edit.py build/140gbd/flow/final.def chain core_clk"
command = "make grade-signoff-clocks-SS-func"
says    = "FAIL clock tree: final.def func SS: core_clk insertion"
needs   = ["build/140gbd/flow/final.def"]
release = true

# ------------------------------------------------------------------------------
#  Scan shift
# ------------------------------------------------------------------------------
[[fault]]
name    = "grade_scan_core_chain_cut"
build   = "python3 tests/faults/netlist_edit.py build/140gbd/flow/final.v cut build/140gbd/flow/scan_chains.txt 3:300"
command = "make grade-signoff-scan"
says    = "FAIL scan chain 3"
needs   = ["build/140gbd/flow/final.def", "build/140gbd/flow/final.v", "build/140gbd/flow/scan_chains.txt"]
release = true

# ------------------------------------------------------------------------------
#  Reset from an X start and through the test_mode bypass
# ------------------------------------------------------------------------------
# A patch of rtl/ reaches the grade's copy when make applies the patches again.
[[fault]]
patch   = "tests/faults/reset_skid_occupancy.patch"
command = "make grade-source grade-signoff-reset-rtl"
says    = "FAIL reset X: out_valid is x"
needs   = []

[[fault]]
name    = "grade_reset_netlist_flag_unreset"
build   = "python3 tests/faults/netlist_edit.py build/140gbd/synth/bridgton_ess.v feedback 'u_skid_buffer.occupied[0]$_DFF_P_'"
command = "make grade-signoff-reset-netlist"
says    = "FAIL reset X: out_valid is x"
needs   = ["build/140gbd/synth/bridgton_ess.v"]

[[fault]]
name    = "grade_reset_bypass_routed_tied_off"
build   = "python3 tests/faults/netlist_edit.py build/140gbd/flow/final.v tie test_mode 0"
command = "make grade-signoff-reset-routed"
says    = "FAIL reset bypass: in_ready 1, out_valid 0 before any core_clk edge after core_rst_n fell"
needs   = ["build/140gbd/flow/final.def", "build/140gbd/flow/final.v"]
release = true

# ------------------------------------------------------------------------------
#  Macro reads
# ------------------------------------------------------------------------------
[[fault]]
patch   = "tests/faults/allocator_idle_read.patch"
command = "make grade-source grade-signoff-reads"
says    = "a macro is read only for a valid window"
needs   = []

# ------------------------------------------------------------------------------
#  Equivalence of the routed netlist
# ------------------------------------------------------------------------------
[[fault]]
name    = "grade_equiv_and_made_or"
build   = "python3 tests/faults/netlist_edit.py build/140gbd/flow/final.v cell AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R"
command = "make grade-equiv EQUIV_NETLIST=build/140gbd/flow/final.v"
says    = "differs from the RTL"
needs   = ["build/140gbd/flow/final.v", "build/140gbd/synth/stages/*.v", "build/140gbd/synth/inputs.sha256",
           "build/140gbd/src/rtl/*.sv"]
release = true

# ------------------------------------------------------------------------------
#  Abstract against release 1.1
# ------------------------------------------------------------------------------
# One port of cfg_ack moved by 48 nm must show as a pin shape that no longer
# fits the slot of release 1.1.
[[fault]]
name    = "abstract_grade_pin_shifted"
build   = "python3 tests/faults/def_edit.py build/140gbd/flow/final.def shift cfg_ack 48 0"
command = "make grade-abstract-compare"
says    = "FAIL abstract pin shapes: 1 difference, first cfg_ack M5"
needs   = ["build/eco1/flow/final.def", "build/140gbd/flow/final.def"]
release = true
