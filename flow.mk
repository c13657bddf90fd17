# ==============================================================================
# flow.mk : synthesis, floorplan and placement of stripe_splitter
# ==============================================================================

THREADS   ?= 8
LEVEL     ?= stripe_splitter
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
YOSYS     ?= yosys
OPENROAD  ?= openroad

# Levels: the 12-lane block in build/, the 16-lane derivative in a folder
# of its own, each with its own settings file
LEVELS                        = stripe_splitter stripe_splitter_16
SETTINGS_stripe_splitter      = flow/settings.tcl
SETTINGS_stripe_splitter_16   = flow/settings_16.tcl
BUILD_stripe_splitter         = build
BUILD_stripe_splitter_16      = build/stripe_splitter_16
DESIGN_FILE_stripe_splitter   = design.json
DESIGN_FILE_stripe_splitter_16 = designs/stripe_splitter_16.json
PICTURE_stripe_splitter       = doc/layout.png
PICTURE_stripe_splitter_16    = doc/layout_16.png

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL $(LEVEL) is none of $(LEVELS))
endif
# A build folder named on the command line replaces the level's own. One in
# the environment does not, since make exports the level's folder to the
# makes that tests/signoff.sh and tests/ci.sh start for other levels.
ifneq ($(origin BUILD_DIR),command line)
BUILD_DIR     := $(BUILD_$(LEVEL))
endif
SETTINGS_FILE := $(SETTINGS_$(LEVEL))
DESIGN_FILE    = $(DESIGN_FILE_$(LEVEL))
PICTURE        = $(PICTURE_$(LEVEL))
LEVEL_FILES    = $(filter-out flow/settings.tcl,$(SETTINGS_FILE))

export THREADS BUILD_DIR RTL_FILES SETTINGS_FILE

PLATFORM   = $(BUILD_DIR)/platform/platform.tcl
SYNTH      = $(BUILD_DIR)/synth/stripe_splitter.v
FLOORPLAN  = $(BUILD_DIR)/floorplan/2_floorplan.odb
GPLACE     = $(BUILD_DIR)/place/3_gplace.odb
PLACE      = $(BUILD_DIR)/place/3_place.odb
SETTINGS   = $(LEVEL_FILES) flow/settings.tcl flow/common.tcl flow/rc_fit.tcl
SDC        = $(wildcard constraints/*.sdc)
SHELL      = /bin/bash
RUN        = /usr/bin/time -f "%e s elapsed, %M kB peak"

.PHONY: platform synth floorplan gplace place check_floorplan grid_drop clean_flow FORCE

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage is redone when the content of its committed inputs changes, not
# their dates. Each stage's stamp holds the checksums of its scripts,
# settings and constraints and of the stamp of the stage before it, and is
# rewritten only when one of them differs, so a fresh checkout rebuilds
# nothing that an existing build folder already holds. The build folder's
# own path is left out, so that a build folder keeps its stamps when moved.
STAMPS         = $(BUILD_DIR)/stamps
PLATFORM_FILES = $(BUILD_DIR)/platform/platform.tcl $(BUILD_DIR)/platform/*.txt

define content_stamp
$(STAMPS)/$(1).sha: FORCE $(if $(2),$(STAMPS)/$(2).sha) | platform
	@mkdir -p $(STAMPS)
	@sha256sum $(3) $(if $(2),$(STAMPS)/$(2).sha) | sed 's| $(BUILD_DIR)/| BUILD/|' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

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
$(eval $(call content_stamp,synth,,flow/synth.tcl $(LEVEL_FILES) $(RTL_FILES) $(PLATFORM_FILES)))
$(SYNTH): $(STAMPS)/synth.sha | platform
	@mkdir -p $(BUILD_DIR)/synth
	$(RUN) $(YOSYS) -c flow/synth.tcl > $(BUILD_DIR)/synth/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/synth/synth.log; exit 1)
	@tail -1 $(BUILD_DIR)/synth/synth.log
	@cat $(BUILD_DIR)/synth/cells_by_module.rpt

floorplan: $(FLOORPLAN)
$(eval $(call content_stamp,floorplan,synth,flow/floorplan.tcl flow/pdn.tcl $(SETTINGS) $(SDC)))
$(FLOORPLAN): $(STAMPS)/floorplan.sha $(SYNTH) | platform
	@mkdir -p $(BUILD_DIR)/floorplan
	$(RUN) $(OPENROAD) -exit -no_init flow/floorplan.tcl > $(BUILD_DIR)/floorplan/floorplan.log 2>&1 || (grep -E "CHECK|ERROR|Error" $(BUILD_DIR)/floorplan/floorplan.log | tail -20; tail -5 $(BUILD_DIR)/floorplan/floorplan.log; exit 1)
	@grep -E "^(CHECK|scan|taps|floorplan)" $(BUILD_DIR)/floorplan/floorplan.log

gplace: $(GPLACE)
$(eval $(call content_stamp,gplace,floorplan,flow/gplace.tcl))
$(GPLACE): $(STAMPS)/gplace.sha $(FLOORPLAN) | platform
	@mkdir -p $(BUILD_DIR)/place
	$(RUN) $(OPENROAD) -exit -no_init flow/gplace.tcl > $(BUILD_DIR)/place/gplace.log 2>&1 || (grep -E "CHECK|ERROR|Error" $(BUILD_DIR)/place/gplace.log | tail -20; tail -5 $(BUILD_DIR)/place/gplace.log; exit 1)
	@grep -E "^(CHECK|core_clk|in_clk|gplace)" $(BUILD_DIR)/place/gplace.log

place: $(PLACE) check_floorplan
$(eval $(call content_stamp,place,gplace,flow/place.tcl flow/lanes.tcl))
$(PLACE): $(STAMPS)/place.sha $(GPLACE) | platform
	$(RUN) $(OPENROAD) -exit -no_init flow/place.tcl > $(BUILD_DIR)/place/place.log 2>&1 || (grep -E "CHECK|ERROR|Error" $(BUILD_DIR)/place/place.log | tail -20; tail -5 $(BUILD_DIR)/place/place.log; exit 1)
	@grep -E "^(CHECK|core_clk|in_clk|density|lanes|place)" $(BUILD_DIR)/place/place.log

# ------------------------------------------------------------------------------
# Floorplan and scan targets on the placed design
# ------------------------------------------------------------------------------

check_floorplan: $(PLACE)
	CHECK_ODB=$(PLACE) $(OPENROAD) -exit -no_init flow/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/place/check_floorplan.log | grep -E "^(CHECK|check_floorplan)"; \
	    test $${PIPESTATUS[0]} -eq 0

clean_flow:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/place

# ------------------------------------------------------------------------------
# Supply drop estimate on the placed cells (a guide, not the sign-off figure)
# ------------------------------------------------------------------------------

grid_drop: $(PLACE)
	@mkdir -p $(BUILD_DIR)/report
	$(RUN) $(OPENROAD) -exit -no_init flow/report/grid_drop.tcl > $(BUILD_DIR)/report/grid_drop.log 2>&1; \
	    status=$$?; grep "^grid_drop:" $(BUILD_DIR)/report/grid_drop.log; exit $$status
