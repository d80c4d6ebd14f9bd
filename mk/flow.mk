# ==============================================================================
#  flow.mk                      synthesis and layout from netlist to GDS
# ==============================================================================

DESIGN    := bridgton_ess
SYNTH_DIR := build/synth
FLOW_DIR  := build/flow

# ------------------------------------------------------------------------------
#  Kit, cells and macros
# ------------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CELL_LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
KIT_DIR      ?= build/kit
MACRO_DIR    ?= build/macros

TECH_LEF   ?= $(KIT_DIR)/tech7.lef
WIRE_RC    ?= $(KIT_DIR)/set_rc7.tcl
LAYERS_TCL ?= $(KIT_DIR)/layers.tcl
TRACKS_TCL ?= $(KIT_DIR)/make_tracks7.tcl
RCX_RULES  ?= $(KIT_DIR)/rcx7.rules
KIT_LYT    ?= $(KIT_DIR)/asap7_7layer.lyt

CELL_VT ?= LVT RVT SLVT
MACROS  := sram_1r1w_64x64_2clk sram_1r1w_128x64

vt_tag    = $(patsubst %VT,%,$(1))
cell_libs = $(foreach vt,$(CELL_VT), \
    $(CELL_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CELL_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(CELL_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CELL_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(CELL_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
macro_libs  = $(MACROS:%=$(MACRO_DIR)/%_$(1).lib)
corner_libs = $(call cell_libs,$(1)) $(call macro_libs,$(1))

CELL_LEFS       := $(foreach vt,$(CELL_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEFS      := $(MACROS:%=$(MACRO_DIR)/%.lef)
SLOW_CELL_LIBS  := $(call cell_libs,SS)
SLOW_MACRO_LIBS := $(call macro_libs,SS)
FAST_CELL_LIBS  := $(call cell_libs,FF)
FAST_MACRO_LIBS := $(call macro_libs,FF)
CELL_GDS        := $(foreach vt,$(CELL_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# ------------------------------------------------------------------------------
#  Sources and constraints
# ------------------------------------------------------------------------------
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SDC_FUNC  := constraints/bridgton_ess_func.sdc
SDC_SHIFT := constraints/bridgton_ess_shift.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# ------------------------------------------------------------------------------
#  Content sums
# ------------------------------------------------------------------------------
# A sum file is rewritten only when the content of its inputs or the settings
# change, so that a stage reruns for a real change and not for a new time stamp.
define refresh_sums
mkdir -p $(dir $(1))
{ sha256sum $(2) && echo '$(3)'; } > $(1).new$$$$ && \
if cmp -s $(1).new$$$$ $(1); then rm $(1).new$$$$; else mv $(1).new$$$$ $(1); fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
SYNTH_NETLIST  := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*
SYNTH_INPUTS    = $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(wildcard $(DESIGN_JSON)) $(SLOW_CELL_LIBS) \
                  $(SLOW_MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(WIRE_RC)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) names no RTL files"; exit 1; }
	$(synth_recipe)

$(SYNTH_DIR)/inputs.sha256: FORCE $(SYNTH_INPUTS)
	@$(call refresh_sums,$@,$(SYNTH_INPUTS),$(SYNTH_DONT_USE) $(CELL_VT))

# ------------------------------------------------------------------------------
#  Layout stages
# ------------------------------------------------------------------------------
ROUTE_STAGES := 8_clock_tree 9_global_route 10_detail_route 11_fill 12_eco
STAGES := 1_floorplan 2_scan_swap 3_global_place 4_scan_stitch 5_timing_place 6_repair 7_detail_place \
          $(ROUTE_STAGES)

export FLOW_DESIGN     = $(DESIGN)
export FLOW_DIR
export FLOW_NETLIST    = $(SYNTH_NETLIST)
export FLOW_TECH_LEF   = $(TECH_LEF)
export FLOW_CELL_LEFS  = $(CELL_LEFS)
export FLOW_MACRO_LEFS = $(MACRO_LEFS)
export FLOW_SLOW_LIBS  = $(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS)
export FLOW_FAST_LIBS  = $(FAST_CELL_LIBS) $(FAST_MACRO_LIBS)
export FLOW_WIRE_RC    = $(WIRE_RC)
export FLOW_LAYERS     = $(LAYERS_TCL)
export FLOW_TRACKS     = $(TRACKS_TCL)
export FLOW_SDC        = $(SDC_FUNC)
export FLOW_SHIFT_SDC  = $(SDC_SHIFT)
export FLOW_RCX_RULES  = $(RCX_RULES)
export FLOW_TOOL_HOOKS = $(PNR_HOOKS)

# A layout of its own may add a settings file, which its stage scripts read
# after the shared one.
FLOW_SETTINGS ?=
export FLOW_SETTINGS

FLOW_COMMON := flow/lib.tcl flow/settings.tcl $(LAYERS_TCL) $(SDC_FILES) $(FLOW_SETTINGS)

1_floorplan_inputs    := $(SYNTH_NETLIST) flow/1_floorplan.tcl flow/macros.tcl flow/pdn.tcl \
                         $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_MACRO_LIBS) $(WIRE_RC) $(TRACKS_TCL)
2_scan_swap_inputs    := $(FLOW_DIR)/1_floorplan.odb flow/2_scan_swap.tcl
3_global_place_inputs := $(FLOW_DIR)/2_scan_swap.odb flow/3_global_place.tcl
4_scan_stitch_inputs  := $(FLOW_DIR)/3_global_place.odb flow/4_scan_stitch.tcl
5_timing_place_inputs := $(FLOW_DIR)/4_scan_stitch.odb flow/5_timing_place.tcl
6_repair_inputs       := $(FLOW_DIR)/5_timing_place.odb flow/6_repair.tcl
7_detail_place_inputs := $(FLOW_DIR)/6_repair.odb flow/7_detail_place.tcl

# From the clock tree on, both modes are timed at SS and FF.
CORNER_INPUTS := $(FAST_CELL_LIBS) $(FAST_MACRO_LIBS) $(RCX_RULES) $(PNR_HOOKS)

8_clock_tree_inputs    := $(FLOW_DIR)/7_detail_place.odb flow/8_clock_tree.tcl $(CORNER_INPUTS)
9_global_route_inputs  := $(FLOW_DIR)/8_clock_tree.odb flow/9_global_route.tcl $(CORNER_INPUTS)
10_detail_route_inputs := $(FLOW_DIR)/9_global_route.odb flow/10_detail_route.tcl $(CORNER_INPUTS)
11_fill_inputs         := $(FLOW_DIR)/10_detail_route.odb flow/11_fill.tcl $(CORNER_INPUTS)
12_eco_inputs          := $(FLOW_DIR)/11_fill.odb flow/12_eco.tcl $(CORNER_INPUTS)

# A layout of its own may replace a stage's script by one of the same name in
# STAGE_SCRIPT_DIR, which then joins the stage's inputs, and may add inputs to
# a stage as STAGE_EXTRA_<stage>. Of several folders there, the first that
# holds the script gives it. FLOW_PIN_DEF names a DEF whose pins such a script
# copies.
STAGE_SCRIPT_DIR ?=
stage_script = $(or $(firstword $(wildcard $(addsuffix /$(1).tcl,$(STAGE_SCRIPT_DIR)))),flow/$(1).tcl)
stage_extra  = $(filter-out $($(1)_inputs),$(call stage_script,$(1))) $(STAGE_EXTRA_$(1))
export FLOW_PIN_DEF

# Stages from the clock tree on run on eight threads.
$(ROUTE_STAGES:%=$(FLOW_DIR)/%.odb): private THREADS = 8

define stage_rules
.PHONY: $(1)
$(1): $(FLOW_DIR)/$(1).odb

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha256
	$$(call pnr_recipe,$(1))

$(FLOW_DIR)/$(1).sha256: FORCE $$($(1)_inputs) $$(FLOW_COMMON) $$(call stage_extra,$(1))
	@$$(call refresh_sums,$$@,$$($(1)_inputs) $$(FLOW_COMMON) $$(strip $$(call stage_extra,$(1))))
endef

$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

.PHONY: place ir_estimate
place: 7_detail_place flow_pictures check_floorplan

# The drop estimate reads the placement, or the stage that IR_STAGE names.
IR_STAGE ?= 7_detail_place

ir_estimate: $(FLOW_DIR)/reports/$(IR_STAGE).ir.txt

$(FLOW_DIR)/reports/$(IR_STAGE).ir.txt: $(FLOW_DIR)/$(IR_STAGE).odb flow/ir_estimate.tcl $(FLOW_COMMON)
	$(call pnr_report_recipe,flow/ir_estimate.tcl,$(IR_STAGE),$(FLOW_DIR)/ir_estimate.$(IR_STAGE).log)
	cat $@

# ------------------------------------------------------------------------------
#  Final layout
# ------------------------------------------------------------------------------
# The last stage gives the final DEF and netlist, and the GDS is merged from
# the DEF and the kit's cell layouts. The macros have no layout and stay black
# boxes.
KLAYOUT     ?= klayout
FINAL_STAGE := 12_eco
FINAL_FILES := $(addprefix $(FLOW_DIR)/final.,def v gds png)
BACKEND_CHECKS := slack,electrical,clocks,parasitics,corners,routing,placement,macros,grid

.PHONY: clock_tree route final signoff_backend
clock_tree: 8_clock_tree
route: 10_detail_route
final: $(FINAL_FILES)

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.%: $(FLOW_DIR)/$(FINAL_STAGE).odb
	cp $(FLOW_DIR)/$(FINAL_STAGE).$* $@

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/def_to_gds.py $(CELL_GDS) $(KIT_LYT) $(CELL_LEFS) $(MACRO_LEFS)
	$(KLAYOUT) -zz -r flow/def_to_gds.py -rd def=$< -rd gds=$@ -rd top=$(DESIGN) -rd lyt=$(KIT_LYT) \
	    -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" -rd macros="$(MACRO_LEFS)" -rd cells="$(CELL_GDS)" \
	    > $(FLOW_DIR)/def_to_gds.log 2>&1 || { tail -5 $(FLOW_DIR)/def_to_gds.log; rm -f $@; exit 1; }
	tail -1 $(FLOW_DIR)/def_to_gds.log

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def flow/route_picture.tcl
	$(call def_recipe,flow/route_picture.tcl,final,$(FLOW_DIR)/route_picture.log)

# The layout's share of sign-off, on the final DEF
signoff_backend: $(FINAL_FILES)
	$(SIGNOFF) run $(CONFIG) --only $(BACKEND_CHECKS) --out build/signoff/backend -j 8

# ------------------------------------------------------------------------------
#  Pictures and own checks
# ------------------------------------------------------------------------------
.PHONY: flow_pictures check_floorplan

flow_pictures: $(FLOW_DIR)/7_detail_place.png

$(FLOW_DIR)/7_detail_place.png: $(FLOW_DIR)/7_detail_place.odb flow/pictures.tcl
	$(call def_recipe,flow/pictures.tcl,7_detail_place,$(FLOW_DIR)/pictures.log)

# The checks fail the target on any finding, at the floorplan and after placement.
check_floorplan: $(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/7_detail_place.odb scripts/check_floorplan.tcl
	$(call def_recipe,scripts/check_floorplan.tcl,1_floorplan,$(FLOW_DIR)/check_1_floorplan.log)
	$(call def_recipe,scripts/check_floorplan.tcl,7_detail_place,$(FLOW_DIR)/check_7_detail_place.log)
