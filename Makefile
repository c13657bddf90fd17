# ==============================================================================
# Makefile : build, test and sign-off of stripe_splitter
# ==============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG   = signoff/$(LEVEL).toml

include flow.mk
-include flow/back.mk

.PHONY: all test ci model cases check-cases bench mutants early lock signoff clean fourstate fourstate_cut \
        restart_fill restart_fill_cut window_proof window_proof_cut scan_enable scan_enable_cut

all: place

# ------------------------------------------------------------------------------
# Reference model and directed cases
# ------------------------------------------------------------------------------

model:
	$(PYTHON) -m unittest discover -s model

cases:
	$(PYTHON) model/make_cases.py

# The committed cases must be exactly what the generator writes.
check-cases:
	rm -rf $(BUILD_DIR)/cases && mkdir -p $(BUILD_DIR)/cases
	CASES_DIR=$(BUILD_DIR)/cases $(PYTHON) model/make_cases.py
	diff -r -x README.rst $(BUILD_DIR)/cases tests/cases

# ------------------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------------------

# A fresh copy of the RTL and the design file in folder $(1), for a
# seen-to-fail run on a changed RTL.
define rtl_copy
	rm -rf $(1) && mkdir -p $(1)/$(dir $(DESIGN_FILE))
	cp -r rtl $(1)/
	cp $(DESIGN_FILE) $(1)/$(DESIGN_FILE)
endef

fourstate:
	$(PYTHON) tests/fourstate/fourstate.py --design $(DESIGN_FILE) --work $(BUILD_DIR)/fourstate

# A copy of the RTL whose trk_error flop has lost its reset must fail.
fourstate_cut:
	$(call rtl_copy,$(BUILD_DIR)/fourstate_cut)
	sed -i "s/trk_error <= 1'b0;/trk_error <= trk_error;/" $(BUILD_DIR)/fourstate_cut/rtl/track_control.sv
	$(PYTHON) tests/fourstate/fourstate.py --root $(BUILD_DIR)/fourstate_cut --design $(DESIGN_FILE) --work $(BUILD_DIR)/fourstate_cut/work \
	    > $(BUILD_DIR)/fourstate_cut/fourstate.log; test $$? -eq 1
	grep "^fourstate: trk_error unknown" $(BUILD_DIR)/fourstate_cut/fourstate.log

# ------------------------------------------------------------------------------
# trk_fill through a window restart
# ------------------------------------------------------------------------------

restart_fill:
	$(PYTHON) tests/restart_fill/restart_fill.py --design $(DESIGN_FILE) --work $(BUILD_DIR)/restart_fill

# A copy of the RTL whose core copy of the fill pointer holds its value, and
# is not cleared, while the restart handshake is open must fail.
restart_fill_cut:
	$(call rtl_copy,$(BUILD_DIR)/restart_fill_cut)
	sed -i "/end else if (core_restart_next) begin/{n;s/fill_seen <= '0;/;/}" \
	    $(BUILD_DIR)/restart_fill_cut/rtl/window_sync.sv
	! cmp -s rtl/window_sync.sv $(BUILD_DIR)/restart_fill_cut/rtl/window_sync.sv
	$(PYTHON) tests/restart_fill/restart_fill.py --root $(BUILD_DIR)/restart_fill_cut --design $(DESIGN_FILE) \
	    --work $(BUILD_DIR)/restart_fill_cut/work > $(BUILD_DIR)/restart_fill_cut/restart_fill.log; test $$? -eq 1
	grep "^restart_fill: trk_fill [0-9]*, not zero, after core edge" $(BUILD_DIR)/restart_fill_cut/restart_fill.log

# ------------------------------------------------------------------------------
# scan_en tree at the shift clock
# ------------------------------------------------------------------------------

scan_enable: $(FINAL)
	@mkdir -p $(BUILD_DIR)/report
	$(OPENROAD) -exit -no_init flow/report/scan_enable.tcl > $(BUILD_DIR)/report/scan_enable.log 2>&1; \
	    status=$$?; grep "^scan_enable:" $(BUILD_DIR)/report/scan_enable.log; exit $$status

# A tester budget that leaves the tree less than its delay must fail.
scan_enable_cut: $(FINAL)
	@mkdir -p $(BUILD_DIR)/report
	SCAN_ENABLE_DELAY=9900 $(OPENROAD) -exit -no_init flow/report/scan_enable.tcl > $(BUILD_DIR)/report/scan_enable_cut.log 2>&1; \
	    test $$? -eq 1
	grep "^scan_enable:.*setup slack -" $(BUILD_DIR)/report/scan_enable_cut.log

# ------------------------------------------------------------------------------
# Equivalence proof of sign-off mutant 103
# ------------------------------------------------------------------------------

window_proof:
	rm -rf $(BUILD_DIR)/window_proof && mkdir -p $(BUILD_DIR)/window_proof
	$(PYTHON) tests/window_proof/window_proof.py --mutant 103 --work $(BUILD_DIR)/window_proof

# The same proof on mutant 112, which the bench catches, must fail.
window_proof_cut:
	rm -rf $(BUILD_DIR)/window_proof_cut && mkdir -p $(BUILD_DIR)/window_proof_cut
	$(PYTHON) tests/window_proof/window_proof.py --mutant 112 --work $(BUILD_DIR)/window_proof_cut \
	    > $(BUILD_DIR)/window_proof_cut/window_proof.log; test $$? -eq 1
	grep "^window_proof: counterexample" $(BUILD_DIR)/window_proof_cut/window_proof.log

# ------------------------------------------------------------------------------
# Sign-off command
# ------------------------------------------------------------------------------

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff_bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_mutants

early: $(PLACE)
	$(SIGNOFF) run $(CONFIG) --early $(PLACE) --out $(BUILD_DIR)/signoff_early

# Builds each level to GDS where out of date, then runs its sign-off command
# and the project's scripts. SIGNOFF_LEVELS narrows the run to some levels.
SIGNOFF_LEVELS ?= $(LEVELS)

signoff:
	bash tests/signoff.sh $(SIGNOFF_LEVELS)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

test: ci

ci:
	bash tests/ci.sh

clean:
	rm -rf $(BUILD_DIR)/*
