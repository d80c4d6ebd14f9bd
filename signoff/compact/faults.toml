# ==============================================================================
#  faults.toml                  broken inputs that the compact checks must catch
# ==============================================================================

# The own checks of the compact derivative run on its own build folder, so
# each is seen to fail there. Faults on the routed layout run only at a
# release. The floorplan and spare faults stand in files of their own.

# ------------------------------------------------------------------------------
#  Released layouts
# ------------------------------------------------------------------------------
# A 2.0 final file that no longer equals the release record fails make
# signoff before any sign-off run. The check reads all fifteen final files of
# the released layouts, so the copy needs every one.
[[fault]]
name    = "release_2_0_netlist_changed"
build   = "printf '\\n' >> build/140gbd/flow/final.v"
command = "make release-sums"
says    = "FAIL release sums"
needs   = ["build/flow/final.def", "build/flow/final.v", "build/flow/final.gds",
           "build/eco1/flow/final.def", "build/eco1/flow/final.v", "build/eco1/flow/final.gds",
           "build/140gbd/flow/final.def", "build/140gbd/flow/final.v", "build/140gbd/flow/final.gds",
           "build/compact/flow/final.def", "build/compact/flow/final.v", "build/compact/flow/final.gds",
           "build/eco2/flow/final.def", "build/eco2/flow/final.v", "build/eco2/flow/final.gds"]
release = true

# ------------------------------------------------------------------------------
#  SLVT share and layers
# ------------------------------------------------------------------------------
[[fault]]
name    = "compact_slvt_every_rvt_cell"
build   = "python3 tests/faults/def_edit.py build/compact/flow/final.def flavour R SL"
command = "make compact-signoff-slvt"
says    = "FAIL slvt share"
needs   = ["build/compact/flow/final.def"]
release = true

[[fault]]
name    = "compact_layers_m8_wire_in_def"
build   = "python3 tests/faults/def_edit.py build/compact/flow/final.def wire M8"
command = "make compact-signoff-layers"
says    = "wires, pins or shapes on M8"
needs   = ["build/compact/flow/final.def", "build/compact/flow/final.gds"]
release = true

# ------------------------------------------------------------------------------
#  Clock skew and insertion delay
# ------------------------------------------------------------------------------
[[fault]]
name    = "compact_clocks_sink_on_root"
build   = "python3 tests/faults/def_edit.py build/compact/flow/final.def connect 'u_skid_buffer.occupied[0]$_DFF_P_' CLK core_clk"
command = "make compact-signoff-clocks-SS-func"
says    = "FAIL clock tree: final.def func SS: core_clk skew"
needs   = ["build/compact/flow/final.def"]
release = true

# ------------------------------------------------------------------------------
#  Scan shift with the spare flip-flops in the chains
# ------------------------------------------------------------------------------
# The register chain is cut at a spare flip-flop of the register block's
# groups.
[[fault]]
name    = "compact_scan_cut_at_spare"
build   = "python3 tests/faults/netlist_edit.py build/compact/flow/final.v cut build/compact/flow/scan_chains.txt 7:81"
command = "make compact-signoff-scan"
says    = "FAIL scan chain 7"
needs   = ["build/compact/flow/final.def", "build/compact/flow/final.v", "build/compact/flow/scan_chains.txt"]
release = true

# ------------------------------------------------------------------------------
#  Reset from an X start and through the test_mode bypass
# ------------------------------------------------------------------------------
# A patch of rtl/ reaches the derivative through the speed grade's copy when
# make applies the patches again.
[[fault]]
patch   = "tests/faults/reset_skid_occupancy.patch"
command = "make grade-source compact-signoff-reset-rtl"
says    = "FAIL reset X: out_valid is x"
needs   = []

[[fault]]
name    = "compact_reset_netlist_flag_unreset"
build   = "python3 tests/faults/netlist_edit.py build/compact/synth/bridgton_ess.v feedback 'u_skid_buffer.occupied[0]$_DFF_P_'"
command = "make compact-signoff-reset-netlist"
says    = "FAIL reset X: out_valid is x"
needs   = ["build/compact/synth/bridgton_ess.v"]

[[fault]]
name    = "compact_reset_bypass_routed_tied_off"
build   = "python3 tests/faults/netlist_edit.py build/compact/flow/final.v tie test_mode 0"
command = "make compact-signoff-reset-routed"
says    = "FAIL reset bypass: in_ready 1, out_valid 0 before any core_clk edge after core_rst_n fell"
needs   = ["build/compact/flow/final.def", "build/compact/flow/final.v"]
release = true

# ------------------------------------------------------------------------------
#  Macro reads
# ------------------------------------------------------------------------------
[[fault]]
patch   = "tests/faults/allocator_idle_read.patch"
command = "make grade-source compact-signoff-reads"
says    = "a macro is read only for a valid window"
needs   = []

# ------------------------------------------------------------------------------
#  Equivalence of the routed netlist
# ------------------------------------------------------------------------------
[[fault]]
name    = "compact_equiv_and_made_or"
build   = "python3 tests/faults/netlist_edit.py build/compact/flow/final.v cell AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R"
command = "make compact-equiv EQUIV_NETLIST=build/compact/flow/final.v"
says    = "differs from the RTL"
needs   = ["build/compact/flow/final.v", "build/compact/synth/stages/*.v", "build/compact/synth/inputs.sha256",
           "build/140gbd/src/rtl/*.sv"]
release = true
