# ==============================================================================
# flow.mk : synthesis, floorplan and placement of stripe_splitter
# ==============================================================================

THREADS   ?= 8
BUILD_DIR ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
YOSYS     ?= yosys
OPENROAD  ?= openroad

export THREADS BUILD_DIR RTL_FILES

PLATFORM   = $(BUILD_DIR)/platform/platform.tcl
SYNTH      = $(BUILD_DIR)/synth/stripe_splitter.v
FLOORPLAN  = $(BUILD_DIR)/floorplan/2_floorplan.odb
GPLACE     = $(BUILD_DIR)/place/3_gplace.odb
PLACE      = $(BUILD_DIR)/place/3_place.odb
SETTINGS   = flow/settings.tcl flow/common.tcl
SDC        = $(wildcard constraints/*.sdc)
SHELL      = /bin/bash
RUN        = /usr/bin/time -f "%e s elapsed, %M kB peak"

.PHONY: platform synth floorplan gplace place check_floorplan clean_flow FORCE

# ------------------------------------------------------------------------------
# ASAP7 set-up, regenerated on every run (files change only when the kit does)
# ------------------------------------------------------------------------------

platform: FORCE
	@mkdir -p $(BUILD_DIR)/platform
	tclsh flow/platform.tcl $(BUILD_DIR)/platform

$(PLATFORM): platform

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth: $(SYNTH)
$(SYNTH): flow/synth.tcl $(RTL_FILES) | platform
	@mkdir -p $(BUILD_DIR)/synth
	$(RUN) $(YOSYS) -c flow/synth.tcl > $(BUILD_DIR)/synth/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/synth/synth.log; exit 1)
	@tail -1 $(BUILD_DIR)/synth/synth.log
	@cat $(BUILD_DIR)/synth/cells_by_module.rpt

floorplan: $(FLOORPLAN)
$(FLOORPLAN): flow/floorplan.tcl $(SYNTH) $(SETTINGS) $(SDC) | platform
	@mkdir -p $(BUILD_DIR)/floorplan
	$(RUN) $(OPENROAD) -exit -no_init flow/floorplan.tcl > $(BUILD_DIR)/floorplan/floorplan.log 2>&1 || (grep -E "CHECK|ERROR|Error" $(BUILD_DIR)/floorplan/floorplan.log | tail -20; tail -5 $(BUILD_DIR)/floorplan/floorplan.log; exit 1)
	@grep -E "^(CHECK|scan|taps|floorplan)" $(BUILD_DIR)/floorplan/floorplan.log

gplace: $(GPLACE)
$(GPLACE): flow/gplace.tcl $(FLOORPLAN) $(SETTINGS) $(SDC) | platform
	@mkdir -p $(BUILD_DIR)/place
	$(RUN) $(OPENROAD) -exit -no_init flow/gplace.tcl > $(BUILD_DIR)/place/gplace.log 2>&1 || (grep -E "CHECK|ERROR|Error" $(BUILD_DIR)/place/gplace.log | tail -20; tail -5 $(BUILD_DIR)/place/gplace.log; exit 1)
	@grep -E "^(CHECK|core_clk|in_clk|gplace)" $(BUILD_DIR)/place/gplace.log

place: $(PLACE) check_floorplan
$(PLACE): flow/place.tcl $(GPLACE) $(SETTINGS) $(SDC) | platform
	$(RUN) $(OPENROAD) -exit -no_init flow/place.tcl > $(BUILD_DIR)/place/place.log 2>&1 || (grep -E "CHECK|ERROR|Error" $(BUILD_DIR)/place/place.log | tail -20; tail -5 $(BUILD_DIR)/place/place.log; exit 1)
	@grep -E "^(CHECK|core_clk|in_clk|density|place)" $(BUILD_DIR)/place/place.log

# ------------------------------------------------------------------------------
# Floorplan and scan targets on the placed design
# ------------------------------------------------------------------------------

check_floorplan: $(PLACE)
	CHECK_ODB=$(PLACE) $(OPENROAD) -exit -no_init flow/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/place/check_floorplan.log | grep -E "^(CHECK|check_floorplan)"; \
	    test $${PIPESTATUS[0]} -eq 0

clean_flow:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/place
