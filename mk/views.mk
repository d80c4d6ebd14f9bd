# ----------------------------------------------------------------------
# views.mk  Seven-layer kit setup and SRAM macro views
# ----------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
PYTHON3       ?= python3
KIT_PLATFORM  := $(FLOW_HOME)/platforms/asap7
KIT_SCRIPTS   := scripts/kit
KIT_DIR       ?= build/kit
MACRO_DIR     ?= build/macros
VIEWS_CHECK   := $(MACRO_DIR)/check
MACRO_NAMES   := sram_1r1w_64x64_2clk sram_1r1w_128x64
MACRO_CORNERS := SS TT FF
VIEWS_JOBS    := 2

.PHONY: kit macros views-check views-force

# ----------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------

KIT_INPUTS := $(KIT_SCRIPTS)/derive_kit.py \
              $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
              $(KIT_PLATFORM)/setRC.tcl \
              $(KIT_PLATFORM)/rcx_patterns.rules \
              $(KIT_PLATFORM)/openRoad/make_tracks.tcl \
              $(KIT_PLATFORM)/config.mk \
              $(KIT_PLATFORM)/KLayout/asap7.lyt \
              $(KIT_PLATFORM)/KLayout/asap7.lyp

KIT_OUTPUTS := $(addprefix $(KIT_DIR)/,tech7.lef set_rc7.tcl rcx7.rules layers.tcl \
                 make_tracks7.tcl asap7_7layer.lyt asap7_7layer.lyp)

MACRO_INPUTS := $(KIT_SCRIPTS)/make_macros.py \
                $(KIT_SCRIPTS)/liberty.py \
                $(KIT_DIR)/tech7.lef \
                $(KIT_PLATFORM)/lef/fakeram7_128x64.lef \
                $(KIT_PLATFORM)/lib/NLDM/fakeram7_128x64.lib \
                $(KIT_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(KIT_PLATFORM)/openRoad/make_tracks.tcl \
                $(foreach corner,$(MACRO_CORNERS),$(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(corner)_nldm_220123.lib)

MACRO_OUTPUTS := $(foreach name,$(MACRO_NAMES),$(MACRO_DIR)/$(name).lef \
                   $(foreach corner,$(MACRO_CORNERS),$(MACRO_DIR)/$(name)_$(corner).lib))

kit: $(KIT_OUTPUTS)

macros: $(MACRO_OUTPUTS)

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# A stamp holds its inputs' checksums and is rewritten only when they
# differ, so an input that is touched but unchanged rebuilds nothing. A
# failed generator removes its stamp, so the next call runs it again.

define views_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new$$$$; \
	if cmp -s $@.new$$$$ $@; then rm -f $@.new$$$$; else mv -f $@.new$$$$ $@; fi
endef

views-force:

$(KIT_DIR)/inputs.sha256: views-force
	$(call views_stamp,$(KIT_INPUTS))

$(MACRO_DIR)/inputs.sha256: views-force | $(KIT_DIR)/tech7.lef
	$(call views_stamp,$(MACRO_INPUTS))

# ----------------------------------------------------------------------
# Seven-layer kit
# ----------------------------------------------------------------------

$(KIT_OUTPUTS) &: $(KIT_DIR)/inputs.sha256
	$(PYTHON3) -B $(KIT_SCRIPTS)/derive_kit.py --platform $(KIT_PLATFORM) --out $(KIT_DIR) \
	  || { rm -f $(KIT_DIR)/inputs.sha256; exit 1; }

# ----------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------

$(MACRO_OUTPUTS) &: $(MACRO_DIR)/inputs.sha256
	$(PYTHON3) -B $(KIT_SCRIPTS)/make_macros.py --platform $(KIT_PLATFORM) \
	  --tech-lef $(KIT_DIR)/tech7.lef --out $(MACRO_DIR) \
	  || { rm -f $(MACRO_DIR)/inputs.sha256; exit 1; }

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
# Each check is also run once on a broken input, where it must fail.

VIEWS_CELL_LEFS := $(foreach flavour,R L SL,$(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
VIEWS_KIT_LIBS  := $(foreach corner,$(MACRO_CORNERS),$(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(corner)_nldm_220123.lib)
VIEWS_BROKEN    := sram_1r1w_64x64_2clk

views-check: kit macros
	@mkdir -p $(VIEWS_CHECK)

	# kit files
	$(PYTHON3) -B $(KIT_SCRIPTS)/check_kit.py --lef $(KIT_DIR)/tech7.lef \
	  --stock-lef $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef --rc $(KIT_DIR)/set_rc7.tcl \
	  --rcx $(KIT_DIR)/rcx7.rules --tracks $(KIT_DIR)/make_tracks7.tcl --layers $(KIT_DIR)/layers.tcl
	@if $(PYTHON3) -B $(KIT_SCRIPTS)/check_kit.py --lef $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    > $(VIEWS_CHECK)/stock_lef.log 2>&1; then \
	  echo "views-check: the kit check passed the stock LEF"; exit 1; fi
	@grep -q "^FAIL lef/no-removed-layer" $(VIEWS_CHECK)/stock_lef.log
	@echo "views-check: the kit check fails the stock LEF, as it must"

	# macro views against each other
	@for name in $(MACRO_NAMES); do \
	  $(PYTHON3) -B $(KIT_SCRIPTS)/check_views.py $$name --lef $(MACRO_DIR)/$$name.lef \
	    $(foreach corner,$(MACRO_CORNERS),--lib $(MACRO_DIR)/$${name}_$(corner).lib) \
	    --model macros/$$name.sv --tech-lef $(KIT_DIR)/tech7.lef --platform $(KIT_PLATFORM) \
	    > $(VIEWS_CHECK)/$$name.log 2>&1 || { cat $(VIEWS_CHECK)/$$name.log; exit 1; }; \
	  tail -n 1 $(VIEWS_CHECK)/$$name.log; \
	done

	# a renamed LEF pin and a reversed Liberty bus
	@sed 's/^  PIN rce$$/  PIN rce_n/; s/^  END rce$$/  END rce_n/' \
	  $(MACRO_DIR)/$(VIEWS_BROKEN).lef > $(VIEWS_CHECK)/broken.lef
	@sed '/bus (wdata)/,/direction/ s/direction : input;/direction : output;/' \
	  $(MACRO_DIR)/$(VIEWS_BROKEN)_TT.lib > $(VIEWS_CHECK)/broken_TT.lib
	@for case in "--lef $(VIEWS_CHECK)/broken.lef --lib $(MACRO_DIR)/$(VIEWS_BROKEN)_TT.lib" \
	             "--lef $(MACRO_DIR)/$(VIEWS_BROKEN).lef --lib $(VIEWS_CHECK)/broken_TT.lib"; do \
	  if $(PYTHON3) -B $(KIT_SCRIPTS)/check_views.py $(VIEWS_BROKEN) $$case --model macros/$(VIEWS_BROKEN).sv \
	      --tech-lef $(KIT_DIR)/tech7.lef --platform $(KIT_PLATFORM) > $(VIEWS_CHECK)/broken.log 2>&1; then \
	    echo "views-check: the view check passed a broken input ($$case)"; exit 1; fi; \
	  grep -q "^FAIL .*pins-match-lef" $(VIEWS_CHECK)/broken.log; \
	done
	@echo "views-check: the view check fails a renamed pin and a reversed bus, as it must"

	# OpenROAD reads every view without a warning
	VIEWS_TECH_LEF="$(KIT_DIR)/tech7.lef" VIEWS_CELL_LEFS="$(VIEWS_CELL_LEFS)" \
	VIEWS_MACRO_LEFS="$(filter %.lef,$(MACRO_OUTPUTS))" \
	VIEWS_LIBS="$(VIEWS_KIT_LIBS) $(filter %.lib,$(MACRO_OUTPUTS))" VIEWS_MACROS="$(MACRO_NAMES)" \
	  openroad -no_init -exit $(KIT_SCRIPTS)/load_views.tcl > $(VIEWS_CHECK)/load_views.log 2>&1 \
	  || { cat $(VIEWS_CHECK)/load_views.log; exit 1; }
	@if grep -E "\[(ERROR|WARNING)" $(VIEWS_CHECK)/load_views.log; then exit 1; fi
	@grep "^VIEWS" $(VIEWS_CHECK)/load_views.log

	# models in Verilator and Icarus
	@for name in $(MACRO_NAMES); do \
	  verilator --lint-only -Wall macros/$$name.sv || exit 1; \
	  iverilog -g2012 -o $(VIEWS_CHECK)/$$name.vvp macros/$$name.sv || exit 1; \
	done
	iverilog -g2012 -I macros -o $(VIEWS_CHECK)/sram_models_tb.vvp macros/sram_models_tb.sv
	vvp -n $(VIEWS_CHECK)/sram_models_tb.vvp | tee $(VIEWS_CHECK)/icarus.log
	@grep -q "^sram_models_tb: [0-9]* passed, 0 failed" $(VIEWS_CHECK)/icarus.log
	verilator --binary --timing -Imacros --build-jobs $(VIEWS_JOBS) --Mdir $(VIEWS_CHECK)/verilator \
	  --top-module sram_models_tb -o sram_models_tb macros/sram_models_tb.sv > $(VIEWS_CHECK)/verilator_build.log 2>&1 \
	  || { cat $(VIEWS_CHECK)/verilator_build.log; exit 1; }
	$(VIEWS_CHECK)/verilator/sram_models_tb | tee $(VIEWS_CHECK)/verilator.log
	@grep -q "^sram_models_tb: [0-9]* passed, 0 failed" $(VIEWS_CHECK)/verilator.log
	@echo "views-check: passed"

# ----------------------------------------------------------------------
# Kit layout files
# ----------------------------------------------------------------------
# The SLVT cell layout of this kit release, as installed, has this sha256.
# A machine whose copy differs gives a GDS merge, DRC and LVS that do not
# rest on the kit as released, so every run states which it had.
KIT_SLVT_GDS    := $(KIT_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_SLVT_SHA256 := f4f46782dae2c037b242fac2cfc2a226b991993933af0ccf182891c0f87aa27a

.PHONY: kit-gds
kit-gds:
	@test -f $(KIT_SLVT_GDS) || { echo "kit-gds: no $(KIT_SLVT_GDS)"; exit 1; }
	@sum=$$(sha256sum $(KIT_SLVT_GDS) | cut -d' ' -f1); \
	if [ "$$sum" = "$(KIT_SLVT_SHA256)" ]; then \
	  echo "kit-gds: $(notdir $(KIT_SLVT_GDS)) is the installed release ($$sum)"; \
	else \
	  echo "kit-gds: $(notdir $(KIT_SLVT_GDS)) differs from the installed release ($$sum, expected $(KIT_SLVT_SHA256))"; \
	fi
