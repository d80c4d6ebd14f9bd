# ==============================================================================
#  flow.mk                      synthesis and layout up to placement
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

CELL_VT ?= LVT RVT SLVT
MACROS  := sram_1r1w_64x64_2clk sram_1r1w_128x64

vt_tag    = $(patsubst %VT,%,$(1))
cell_libs = $(foreach vt,$(CELL_VT), \
    $(CELL_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CELL_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(CELL_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CELL_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(CELL_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

CELL_LEFS       := $(foreach vt,$(CELL_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEFS      := $(MACROS:%=$(MACRO_DIR)/%.lef)
SLOW_CELL_LIBS  := $(call cell_libs,SS)
SLOW_MACRO_LIBS := $(MACROS:%=$(MACRO_DIR)/%_SS.lib)

# ------------------------------------------------------------------------------
#  Sources and constraints
# ------------------------------------------------------------------------------
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FUNC  := constraints/bridgton_ess_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# ------------------------------------------------------------------------------
#  Content sums
# ------------------------------------------------------------------------------
# A sum file is rewritten only when the content of its inputs or the settings
# change, so that a stage reruns for a real change and not for a new time stamp.
define refresh_sums
mkdir -p $(dir $(1))
{ sha256sum $(2) && echo '$(3)'; } > $(1).new
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
SYNTH_NETLIST  := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*
SYNTH_INPUTS    = $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(wildcard design.json) $(SLOW_CELL_LIBS) \
                  $(SLOW_MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(WIRE_RC)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "design.json names no RTL files"; exit 1; }
	$(synth_recipe)

$(SYNTH_DIR)/inputs.sha256: FORCE $(SYNTH_INPUTS)
	@$(call refresh_sums,$@,$(SYNTH_INPUTS),$(SYNTH_DONT_USE) $(CELL_VT))

# ------------------------------------------------------------------------------
#  Layout stages
# ------------------------------------------------------------------------------
STAGES := 1_floorplan 2_scan_swap 3_global_place 4_scan_stitch 5_timing_place 6_repair 7_detail_place

export FLOW_DESIGN     = $(DESIGN)
export FLOW_DIR
export FLOW_NETLIST    = $(SYNTH_NETLIST)
export FLOW_TECH_LEF   = $(TECH_LEF)
export FLOW_CELL_LEFS  = $(CELL_LEFS)
export FLOW_MACRO_LEFS = $(MACRO_LEFS)
export FLOW_SLOW_LIBS  = $(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS)
export FLOW_WIRE_RC    = $(WIRE_RC)
export FLOW_LAYERS     = $(LAYERS_TCL)
export FLOW_TRACKS     = $(TRACKS_TCL)
export FLOW_SDC        = $(SDC_FUNC)

FLOW_COMMON := flow/lib.tcl flow/settings.tcl $(LAYERS_TCL) $(SDC_FILES)

1_floorplan_inputs    := $(SYNTH_NETLIST) flow/1_floorplan.tcl flow/macros.tcl flow/pdn.tcl \
                         $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_MACRO_LIBS) $(WIRE_RC) $(TRACKS_TCL)
2_scan_swap_inputs    := $(FLOW_DIR)/1_floorplan.odb flow/2_scan_swap.tcl
3_global_place_inputs := $(FLOW_DIR)/2_scan_swap.odb flow/3_global_place.tcl
4_scan_stitch_inputs  := $(FLOW_DIR)/3_global_place.odb flow/4_scan_stitch.tcl
5_timing_place_inputs := $(FLOW_DIR)/4_scan_stitch.odb flow/5_timing_place.tcl
6_repair_inputs       := $(FLOW_DIR)/5_timing_place.odb flow/6_repair.tcl
7_detail_place_inputs := $(FLOW_DIR)/6_repair.odb flow/7_detail_place.tcl

define stage_rules
.PHONY: $(1)
$(1): $(FLOW_DIR)/$(1).odb

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha256
	$$(call pnr_recipe,$(1))

$(FLOW_DIR)/$(1).sha256: FORCE $$($(1)_inputs) $$(FLOW_COMMON)
	@$$(call refresh_sums,$$@,$$($(1)_inputs) $$(FLOW_COMMON))
endef

$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

.PHONY: place ir_estimate
place: 7_detail_place flow_pictures check_floorplan

ir_estimate: $(FLOW_DIR)/reports/7_detail_place.ir.txt

$(FLOW_DIR)/reports/7_detail_place.ir.txt: $(FLOW_DIR)/7_detail_place.odb flow/ir_estimate.tcl
	$(call pnr_report_recipe,flow/ir_estimate.tcl,7_detail_place,$(FLOW_DIR)/ir_estimate.log)
	cat $@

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
