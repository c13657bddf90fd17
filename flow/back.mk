# ==============================================================================
# back.mk : scan, clock trees, routing, finish, views and ECO
# ==============================================================================

# Included after flow.mk, whose THREADS, BUILD_DIR, OPENROAD, RUN, PLACE and
# SETTINGS it uses.

KLAYOUT   ?= klayout
PYTHON    ?= python3
STA       ?= sta
KIT        = $(FLOW_HOME)/platforms/asap7
DESIGN     = stripe_splitter
CORNERS    = SS TT FF
FLAVOURS   = L R SL

SCAN       = $(BUILD_DIR)/scan/3_scan.odb
CHAINS     = $(BUILD_DIR)/cts/scan_chains.tsv
CTS        = $(BUILD_DIR)/cts/4_cts.odb
GROUTE     = $(BUILD_DIR)/route/5_1_groute.odb
DROUTE     = $(BUILD_DIR)/route/5_2_route.odb
FINAL      = $(BUILD_DIR)/final/$(DESIGN).odb
GDS        = $(BUILD_DIR)/final/$(DESIGN).gds
SPEFS      = $(foreach corner,$(CORNERS),$(BUILD_DIR)/final/$(DESIGN)_$(corner).spef)
ECO        = $(BUILD_DIR)/route/5_3_eco.odb
REPORTS    = $(BUILD_DIR)/report

# Detailed route peaks at 24 to 30 GB, so no two run at once on one machine:
# each waits for this lock.
ROUTE_LOCK ?= /tmp/stripe_splitter.route.lock

# Runs a stage script (with optional variables) and shows the tail of its log
# when it fails
define stage
	@mkdir -p $(dir $(2))
	$(3) $(RUN) $(OPENROAD) -exit -no_init $(1) > $(2) 2>&1 || (grep -E "ERROR|Error" $(2) | tail -20; tail -5 $(2); exit 1)
	@tail -1 $(2)
endef

.PHONY: scan cts groute droute finish gds views views_check views_check_cut views_timing \
        eco scan_shift scan_shift_cut clock_skew stage_margins correlation rc_fit worst_paths back_reports check_final picture clean_back

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

scan: $(SCAN)
$(eval $(call content_stamp,scan,place,flow/scan_stitch.tcl))
$(SCAN) $(BUILD_DIR)/scan/scan_chains.tsv &: $(STAMPS)/scan.sha $(PLACE)
	$(call stage,flow/scan_stitch.tcl,$(BUILD_DIR)/scan/scan_stitch.log)
	@grep -E "^scan:" $(BUILD_DIR)/scan/scan_stitch.log

cts: $(CTS)
$(eval $(call content_stamp,cts,scan,flow/cts.tcl flow/hold.tcl))
$(CTS) $(CHAINS) &: $(STAMPS)/cts.sha $(SCAN)
	$(call stage,flow/cts.tcl,$(BUILD_DIR)/cts/cts.log)
	@grep -E "^(cts:|core_clk|in_clk)" $(BUILD_DIR)/cts/cts.log

groute: $(GROUTE)
$(eval $(call content_stamp,groute,cts,flow/groute.tcl))
$(GROUTE): $(STAMPS)/groute.sha $(CTS)
	$(call stage,flow/groute.tcl,$(BUILD_DIR)/route/groute.log)
	@grep -E "^(core_clk|in_clk)" $(BUILD_DIR)/route/groute.log

droute: $(DROUTE)
$(eval $(call content_stamp,droute,groute,flow/droute.tcl))
$(DROUTE): $(STAMPS)/droute.sha $(GROUTE)
	$(call stage,flow/droute.tcl,$(BUILD_DIR)/route/droute.log,flock $(ROUTE_LOCK))
	@grep -E "^droute:" $(BUILD_DIR)/route/droute.log

eco: $(ECO)
$(eval $(call content_stamp,eco,droute,flow/extract.tcl flow/eco.tcl))
$(ECO): $(STAMPS)/eco.sha $(DROUTE)
	$(call stage,flow/extract.tcl,$(BUILD_DIR)/route/extract.log)
	$(call stage,flow/eco.tcl,$(BUILD_DIR)/route/eco.log)
	@grep -E "^eco:" $(BUILD_DIR)/route/eco.log

finish: $(FINAL)
$(eval $(call content_stamp,finish,eco,flow/finish.tcl))
$(FINAL) $(SPEFS) $(BUILD_DIR)/final/$(DESIGN).def $(BUILD_DIR)/final/$(DESIGN).v &: $(STAMPS)/finish.sha $(ECO)
	$(call stage,flow/finish.tcl,$(BUILD_DIR)/final/finish.log)

# Streams a DEF to GDS with the kit's cells. The fakeregfile has no layout,
# so it stays an empty cell.
define stream
	$(RUN) $(KLAYOUT) -zz -r flow/stream_gds.py \
	    -rd design=$(DESIGN) \
	    -rd def_file=$(1) \
	    -rd gds_out=$(2) \
	    -rd tech_file=$(KIT)/KLayout/asap7.lyt \
	    -rd lef_files="$(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(FLAVOURS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT)/lef/fakeregfile_128x64.lef" \
	    -rd cell_gds="$(foreach vt,$(FLAVOURS),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd allow_empty="fakeregfile_*" \
	    > $(2:.gds=_gds.log) 2>&1 || (tail -5 $(2:.gds=_gds.log); exit 1)
	@grep stream_gds $(2:.gds=_gds.log)
endef

gds: $(GDS)
$(eval $(call content_stamp,gds,finish,flow/stream_gds.py))
$(GDS): $(STAMPS)/gds.sha $(FINAL)
	$(call stream,$(BUILD_DIR)/final/$(DESIGN).def,$@)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS      = $(BUILD_DIR)/views
MODES      = func scan_shift
VIEW_FILES = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
             $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
             $(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)

views: $(VIEW_FILES)
$(eval $(call content_stamp,views,finish,flow/views.tcl $(SDC)))

# Liberty: one session a corner, so that each view holds only its own corner
$(VIEWS)/$(DESIGN)_%.lib: $(STAMPS)/views.sha $(FINAL) $(SPEFS)
	$(call stage,flow/views.tcl,$(VIEWS)/liberty_$*.log,VIEW=liberty CORNER=$*)
	@grep -E "^views:" $(VIEWS)/liberty_$*.log

# Constraints: one session a mode, written flat
$(VIEWS)/$(DESIGN)_%.sdc: $(STAMPS)/views.sha $(FINAL) $(SPEFS)
	$(call stage,flow/views.tcl,$(VIEWS)/sdc_$*.log,VIEW=sdc MODE=$*)
	@grep -E "^views:" $(VIEWS)/sdc_$*.log

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v &: $(STAMPS)/views.sha $(FINAL)
	$(call stage,flow/views.tcl,$(VIEWS)/abstract.log,VIEW=abstract)
	@grep -E "^views:" $(VIEWS)/abstract.log

$(VIEWS)/$(DESIGN).gds: $(GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN)_%.spef: $(BUILD_DIR)/final/$(DESIGN)_%.spef
	@mkdir -p $(VIEWS)
	cp $< $@

# ------------------------------------------------------------------------------
# Read-back of the views
# ------------------------------------------------------------------------------

NETLIST        = $(VIEWS)/$(DESIGN).v
FIGURES        = $(foreach corner,$(CORNERS),$(REPORTS)/port_timing_$(corner).tsv)
VIEW_CHECKS    = $(REPORTS)/views_check
CHECK_ABSTRACT = $(OPENROAD) -exit -no_init flow/report/check_abstract.tcl
CHECK_LIBERTY  = $(STA) -no_init -exit flow/report/check_liberty.tcl
CHECK_SDC      = $(OPENROAD) -exit -no_init flow/report/check_sdc.tcl
VIEWS_TIMING   = $(STA) -no_init -exit flow/report/views_timing.tcl

# Runs one read-back into its log, shows its check lines and sets the shell
# variable failed when it fails
define read_back
$(1) > $(2) 2>&1; result=$$?; grep -E "^(CHECK|check_|views_timing)" $(2); test $$result -eq 0 || failed=1;
endef

# The block's own port timing at one corner, for the Liberty comparison
$(REPORTS)/port_timing_%.tsv: flow/report/port_timing.tcl $(NETLIST) $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_%.spef
	@mkdir -p $(REPORTS)
	CORNER=$* NETLIST=$(NETLIST) SDC=$(VIEWS)/$(DESIGN)_func.sdc SPEF=$(VIEWS)/$(DESIGN)_$*.spef FIGURES=$@ \
	    $(STA) -no_init -exit flow/report/port_timing.tcl > $(REPORTS)/port_timing_$*.log 2>&1 || \
	    (rm -f $@; tail -5 $(REPORTS)/port_timing_$*.log; exit 1)
	@tail -1 $(REPORTS)/port_timing_$*.log

views_timing: $(VIEW_FILES) $(FIGURES)
	@failed=0; \
	$(call read_back,VIEWS_DIR=$(VIEWS) FIGURES_DIR=$(REPORTS) REPORT=$(REPORTS)/views_timing.rpt $(VIEWS_TIMING),$(REPORTS)/views_timing.log) \
	test $$failed -eq 0

views_check: $(VIEW_FILES) $(FIGURES)
	@mkdir -p $(VIEW_CHECKS)
	@failed=0; \
	$(call read_back,ABSTRACT=$(VIEWS)/$(DESIGN).lef NETLIST=$(NETLIST) $(CHECK_ABSTRACT),$(VIEW_CHECKS)/abstract.log) \
	$(foreach corner,$(CORNERS),$(call read_back,CORNER=$(corner) LIBERTY=$(VIEWS)/$(DESIGN)_$(corner).lib \
	    NETLIST=$(NETLIST) SDC=$(VIEWS)/$(DESIGN)_func.sdc $(CHECK_LIBERTY),$(VIEW_CHECKS)/liberty_$(corner).log)) \
	$(foreach mode,$(MODES),$(call read_back,SDC=$(VIEWS)/$(DESIGN)_$(mode).sdc NETLIST=$(NETLIST) \
	    $(CHECK_SDC),$(VIEW_CHECKS)/sdc_$(mode).log)) \
	$(call read_back,VIEWS_DIR=$(VIEWS) FIGURES_DIR=$(REPORTS) REPORT=$(REPORTS)/views_timing.rpt \
	    $(VIEWS_TIMING),$(VIEW_CHECKS)/timing.log) \
	test $$failed -eq 0

# Each read-back must fail on a copy of its view with one fault: a pin moved
# to the west edge, a port taken out of the Liberty, a misspelled port in the
# constraints and a setup or hold time 50 ps off in the typical Liberty.
CUT = $(BUILD_DIR)/views_check_cut

views_check_cut: $(VIEW_FILES) $(FIGURES)
	rm -rf $(CUT) && mkdir -p $(CUT)/timing
	sed -E '/^  PIN egr_valid$$/,/^  END egr_valid$$/ s/RECT +[0-9.]+ ([0-9.]+) [0-9.]+ ([0-9.]+) ;/RECT 0 \1 0.084 \2 ;/' \
	    $(VIEWS)/$(DESIGN).lef > $(CUT)/$(DESIGN).lef
	ABSTRACT=$(CUT)/$(DESIGN).lef NETLIST=$(NETLIST) $(CHECK_ABSTRACT) > $(CUT)/abstract.log 2>&1; test $$? -eq 1
	grep "^CHECK FAIL: pin egr_valid .* on edge west, planned on the east edge" $(CUT)/abstract.log
	awk '/^    pin\("trk_valid"\) \{/ {skip = 1; depth = 0} \
	    skip {depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next} {print}' \
	    $(VIEWS)/$(DESIGN)_TT.lib > $(CUT)/$(DESIGN)_TT.lib
	CORNER=TT LIBERTY=$(CUT)/$(DESIGN)_TT.lib NETLIST=$(NETLIST) SDC=$(VIEWS)/$(DESIGN)_func.sdc \
	    $(CHECK_LIBERTY) > $(CUT)/liberty.log 2>&1; test $$? -eq 1
	grep "^CHECK FAIL: port trk_valid has no Liberty pin" $(CUT)/liberty.log
	sed 's/get_ports {trk_valid}/get_ports {trk_vaild}/' $(VIEWS)/$(DESIGN)_func.sdc > $(CUT)/$(DESIGN)_func.sdc
	SDC=$(CUT)/$(DESIGN)_func.sdc NETLIST=$(NETLIST) $(CHECK_SDC) > $(CUT)/sdc.log 2>&1; test $$? -eq 1
	grep "^CHECK FAIL: .* names in .* match nothing" $(CUT)/sdc.log
	cp $(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN)_FF.lib $(VIEWS)/$(DESIGN)_func.sdc $(CUT)/timing/
	awk '/^    pin\("trk_valid"\) \{/ {inside = 1} \
	    inside && !done && /values\("/ {split($$0, part, "\""); $$0 = part[1] "\"" (part[2] + 50) "\"" part[3]; done = 1} {print}' \
	    $(VIEWS)/$(DESIGN)_TT.lib > $(CUT)/timing/$(DESIGN)_TT.lib
	VIEWS_DIR=$(CUT)/timing FIGURES_DIR=$(REPORTS) REPORT=$(CUT)/views_timing.rpt \
	    $(VIEWS_TIMING) > $(CUT)/timing.log 2>&1; test $$? -eq 1
	grep "^TT .*trk_valid .*FAIL$$" $(CUT)/views_timing.rpt

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

SCAN_SHIFT = $(PYTHON) tests/scan_shift/scan_shift.py --netlist $(BUILD_DIR)/final/$(DESIGN).v \
             --chains $(CHAINS) --top $(DESIGN) --macro rtl/macros/fakeregfile_128x64.sv

scan_shift: $(FINAL) $(CHAINS)
	$(SCAN_SHIFT) --work $(BUILD_DIR)/scan_shift

# A copy of the netlist with one link cut must fail, and on that chain alone.
scan_shift_cut: $(FINAL) $(CHAINS)
	@mkdir -p $(BUILD_DIR)/scan_shift_cut
	$(SCAN_SHIFT) --work $(BUILD_DIR)/scan_shift_cut --cut 5:10 > $(BUILD_DIR)/scan_shift_cut/result.log; \
	status=$$?; cat $(BUILD_DIR)/scan_shift_cut/result.log; \
	test $$status -eq 1 && grep -qx "scan_shift: FAIL: broken chains: 5" $(BUILD_DIR)/scan_shift_cut/result.log

# ------------------------------------------------------------------------------
# Measurements
# ------------------------------------------------------------------------------

clock_skew: $(CTS) $(FINAL)
	@mkdir -p $(REPORTS)
	STAGE_ODB=$(CTS) CORNER=SS REPORT=$(REPORTS)/clock_skew_cts_SS.rpt \
	    $(OPENROAD) -exit -no_init flow/report/clock_skew.tcl > $(REPORTS)/clock_skew_cts_SS.log 2>&1
	$(foreach corner,$(CORNERS),STAGE_ODB=$(FINAL) CORNER=$(corner) SPEF=$(BUILD_DIR)/final/$(DESIGN)_$(corner).spef \
	    REPORT=$(REPORTS)/clock_skew_final_$(corner).rpt \
	    $(OPENROAD) -exit -no_init flow/report/clock_skew.tcl > $(REPORTS)/clock_skew_final_$(corner).log 2>&1 &&) true
	@cat $(REPORTS)/clock_skew_*.rpt

correlation: $(FINAL) $(SPEFS)
	@mkdir -p $(REPORTS)
	rm -f $(REPORTS)/final_slack_SS.rpt
	$(RUN) $(OPENROAD) -exit -no_init flow/report/correlation.tcl > $(REPORTS)/correlation.log 2>&1 || (tail -5 $(REPORTS)/correlation.log; exit 1)
	@grep -E "^correlation:" $(REPORTS)/correlation.log

# Per-layer and via RC fitted to the estimate's own geometry, and the
# correlation timed with that RC on the same netlist. Neither changes the
# flow: the fit becomes the flow's by copying it to flow/rc_fit.tcl.
.PHONY: estimate_fit correlation_estimate_fit hold_correlation
FIT_DIR    = $(REPORTS)/estimate_fit
FIT_SOURCE ?= $(FINAL)

estimate_fit: $(FINAL) $(SPEFS) rc_fit
	@mkdir -p $(FIT_DIR)
	REPORT_DIR=$(FIT_DIR) $(RUN) $(OPENROAD) -exit -no_init flow/report/estimate_fit.tcl > $(FIT_DIR)/probe.log 2>&1 || (tail -5 $(FIT_DIR)/probe.log; exit 1)
	$(PYTHON) flow/report/estimate_fit.py --extracted $(BUILD_DIR)/final/$(DESIGN)_SS.spef --probe $(FIT_DIR) \
	    --report $(FIT_DIR)/estimate_fit.rpt --rc-out $(FIT_DIR)/rc_fit.tcl --routed $(REPORTS)/rc_fit.tcl \
	    --source "$(FIT_SOURCE)"

correlation_estimate_fit: $(FINAL) $(SPEFS)
	@mkdir -p $(FIT_DIR)/correlation
	REPORT_DIR=$(FIT_DIR)/correlation RC_FILE=$(FIT_DIR)/rc_fit.tcl \
	    $(RUN) $(OPENROAD) -exit -no_init flow/report/correlation.tcl > $(FIT_DIR)/correlation/correlation.log 2>&1; \
	    status=$$?; grep -E "^correlation:" $(FIT_DIR)/correlation/correlation.log; exit $$status

# The ECO stage's reading of setup against the final extraction's, endpoint by
# endpoint (the ECO's setup floor rests on their agreement): fails where the
# ECO reads an endpoint more than ECO_AGREE ps better than the final database.
# The cut copy lowers the final reading of the worst endpoint by 5 ps and must
# fail.
.PHONY: eco_floor eco_floor_cut
ECO_AGREE = 1.0
ECO_FLOOR_COMPARE = awk -F'\t' -v agree=$(ECO_AGREE) 'NR == FNR { eco[$$1] = $$2; next } \
	    ($$1 in eco) { joined++; loss = eco[$$1] - $$2; if (loss > worst) { worst = loss; at = $$1 }; if (loss > agree) bad++ } \
	    END { if (joined < 1000) { print "eco_floor: only " joined " endpoints joined"; exit 1 }; \
	          printf "eco_floor: %d endpoints, largest ECO optimism %.2f ps%s, %d over %.1f ps\n", joined, worst, (at == "" ? "" : " at " at), bad, agree; \
	          exit (bad > 0) }'

eco_floor: $(ECO) $(FINAL) $(SPEFS)
	@mkdir -p $(REPORTS)
	$(foreach stage,eco final,STAGE=$(stage) $(RUN) $(OPENROAD) -exit -no_init flow/report/eco_floor.tcl > $(REPORTS)/eco_floor_$(stage).log 2>&1 || { tail -5 $(REPORTS)/eco_floor_$(stage).log; exit 1; };)
	$(ECO_FLOOR_COMPARE) $(REPORTS)/eco_floor_eco.tsv $(REPORTS)/eco_floor_final.tsv > $(REPORTS)/eco_floor.rpt; \
	    status=$$?; cat $(REPORTS)/eco_floor.rpt; exit $$status

eco_floor_cut: eco_floor
	awk -F'\t' -v OFS='\t' 'NR == 1 { $$2 = $$2 - 5 } { print }' $(REPORTS)/eco_floor_final.tsv > $(REPORTS)/eco_floor_final_cut.tsv
	! $(ECO_FLOOR_COMPARE) $(REPORTS)/eco_floor_eco.tsv $(REPORTS)/eco_floor_final_cut.tsv

# What each of the ECO stage's swaps cost the setup of the paths through the
# cell, at SS on the ECO's parasitics: cells whose master changed, with their
# worst output slack before and after. An analysis, not a check.
.PHONY: swap_cost clock_estimate
swap_cost: $(ECO)
	@mkdir -p $(REPORTS)
	$(foreach side,setup hold,$(foreach stage,route eco,SIDE=$(side) STAGE=$(stage) $(RUN) $(OPENROAD) -exit -no_init flow/report/swap_cost.tcl \
	    > $(REPORTS)/swap_cost_$(stage)_$(side).log 2>&1 || { tail -5 $(REPORTS)/swap_cost_$(stage)_$(side).log; exit 1; };))
	$(call swap_join,setup,$(REPORTS)/swap_cost_route.tsv,$(REPORTS)/swap_cost_eco.tsv) > $(REPORTS)/swap_cost.rpt
	$(call swap_join,hold,$(REPORTS)/swap_cost_route_hold.tsv,$(REPORTS)/swap_cost_eco_hold.tsv) > $(REPORTS)/swap_cost_hold.rpt
	@tail -1 $(REPORTS)/swap_cost.rpt
	@tail -1 $(REPORTS)/swap_cost_hold.rpt

# Joins the two readings of one side: each swapped cell's slack before and
# after its swap, and the largest loss
swap_join = awk -F'\t' -v side=$(1) 'NR == FNR { master[$$1] = $$2; slack[$$1] = $$3; next } \
	    ($$1 in master) && master[$$1] != $$2 { swaps++; cost = slack[$$1] - $$3; if (cost > worst) worst = cost; \
	        printf "%s\t%s -> %s\tbefore %.1f\tafter %.1f\tcost %.1f ps\n", $$1, master[$$1], $$2, slack[$$1], $$3, cost } \
	    END { printf "swap_cost: %s, %d swaps, largest cost %.1f ps\n", side, swaps, worst }' $(2) $(3)

# Late clock arrival at the track and address units' registers, estimate less
# extraction, averaged by the clock branch that drives them. An analysis.
clock_estimate: $(FINAL) $(SPEFS)
	@mkdir -p $(REPORTS)
	$(foreach mode,extracted estimate,MODE=$(mode) $(RUN) $(OPENROAD) -exit -no_init flow/report/clock_estimate.tcl > $(REPORTS)/clock_estimate_$(mode).log 2>&1 || { tail -5 $(REPORTS)/clock_estimate_$(mode).log; exit 1; };)
	awk -F'\t' 'NR == FNR { extracted[$$1] = $$3; next } ($$1 in extracted) { \
	        branch = $$2; sub(/^clkbuf_(leaf_)?[0-9_]*(f_)?/, "", branch); sub(/\/Y$$/, "", branch); \
	        pins[branch]++; sum[branch] += $$3 - extracted[$$1]; late[branch] += extracted[$$1] } \
	    END { for (branch in pins) printf "%-40s %5d pins, extracted %6.1f ps, estimate less extraction %6.1f ps\n", \
	        branch, pins[branch], late[branch] / pins[branch], sum[branch] / pins[branch] }' \
	    $(REPORTS)/clock_estimate_extracted.tsv $(REPORTS)/clock_estimate_estimate.tsv | sort > $(REPORTS)/clock_estimate.rpt
	@cat $(REPORTS)/clock_estimate.rpt

# Hold slack of the worst 1,000 endpoints at FF, estimate against extraction
hold_correlation: $(FINAL) $(SPEFS)
	@mkdir -p $(REPORTS)
	$(RUN) $(OPENROAD) -exit -no_init flow/report/hold_correlation.tcl > $(REPORTS)/hold_correlation.log 2>&1 || (tail -5 $(REPORTS)/hold_correlation.log; exit 1)
	@grep -E "^hold_correlation:" $(REPORTS)/hold_correlation.log

# Each clock gate's advance ahead of its clock's registers on the tree
# stage's database, from which the settings' gate advance tables come
.PHONY: gate_advance
gate_advance: $(CTS)
	@mkdir -p $(REPORTS)
	STAGE_ODB=$(CTS) REPORT=$(REPORTS)/gate_advance.rpt $(RUN) $(OPENROAD) -exit -no_init \
	    flow/report/gate_advance.tcl > $(REPORTS)/gate_advance.log 2>&1 || (tail -5 $(REPORTS)/gate_advance.log; exit 1)
	@grep -E "^gate_advance:" $(REPORTS)/gate_advance.log
	@tail -6 $(REPORTS)/gate_advance.rpt

# The correlation run writes the extracted slack that this step reads, and
# a miss of its own target does not stop this measurement.
stage_margins: $(CTS) $(GROUTE) $(FINAL)
	$(MAKE) correlation || test -s $(REPORTS)/final_slack_SS.rpt
	tclsh flow/report/stage_margins.tcl

rc_fit: $(FINAL)
	@mkdir -p $(REPORTS)
	$(RUN) $(OPENROAD) -exit -no_init flow/report/rc_fit.tcl > $(REPORTS)/rc_fit.log 2>&1 || (tail -5 $(REPORTS)/rc_fit.log; exit 1)
	@grep -E "^rc_fit:" $(REPORTS)/rc_fit.log

# M6 use over the bank block at global route
.PHONY: bank_tracks
bank_tracks: $(GROUTE)
	@mkdir -p $(REPORTS)
	$(OPENROAD) -exit -no_init flow/report/bank_tracks.tcl > $(REPORTS)/bank_tracks.log 2>&1 || (tail -5 $(REPORTS)/bank_tracks.log; exit 1)
	@grep -E "^bank_tracks:" $(REPORTS)/bank_tracks.log

# Routed wire against its global-route guides, and the tracks that the
# supply grid blocks
.PHONY: guide_fidelity
guide_fidelity: $(FINAL) $(SPEFS)
	@mkdir -p $(REPORTS)
	$(RUN) $(OPENROAD) -exit -no_init flow/report/guide_fidelity.tcl > $(REPORTS)/guide_fidelity.log 2>&1 || (tail -5 $(REPORTS)/guide_fidelity.log; exit 1)
	@grep -E "^guide_fidelity:" $(REPORTS)/guide_fidelity.log

# The global router's options screened on the finished netlist: for each, the
# correlation with the report's global route switched to that option, against
# the same extraction, and the routed wire against that route's guides. An
# analysis; the flow routes with the options of the settings.
.PHONY: router_screen clock_routes
SCREEN                  = $(REPORTS)/router_screen
ROUTERS                 = fastroute cugr resistance_aware
ROUTER_fastroute        =
ROUTER_cugr             = -use_cugr
ROUTER_resistance_aware = -resistance_aware

router_screen: $(FINAL) $(SPEFS)
	$(foreach router,$(ROUTERS),mkdir -p $(SCREEN)/$(router) && \
	    REPORT_DIR=$(SCREEN)/$(router) ROUTE=reroute ROUTER_OPTIONS="$(ROUTER_$(router))" \
	    $(RUN) $(OPENROAD) -exit -no_init flow/report/correlation.tcl > $(SCREEN)/$(router)/correlation.log 2>&1; \
	    grep -q "^correlation:" $(SCREEN)/$(router)/correlation.log || { tail -5 $(SCREEN)/$(router)/correlation.log; exit 1; }; \
	    REPORT_DIR=$(SCREEN)/$(router) GUIDES=$(SCREEN)/$(router)/correlation_guides.tsv \
	    $(RUN) $(OPENROAD) -exit -no_init flow/report/guide_fidelity.tcl > $(SCREEN)/$(router)/guide_fidelity.log 2>&1 || \
	    { tail -5 $(SCREEN)/$(router)/guide_fidelity.log; exit 1; };)
	$(foreach router,$(ROUTERS),echo "$(router): $$(grep -h "^correlation:" $(SCREEN)/$(router)/correlation.log)"; \
	    grep -h "^all " $(SCREEN)/$(router)/correlation_split.rpt | head -2; \
	    grep -h "^guide_fidelity:" $(SCREEN)/$(router)/guide_fidelity.log;) | tee $(SCREEN)/router_screen.rpt

# Clock nets: routed wire, the stage's guides and the report's global route by
# layer and cut, and each net's driver and wire delay on the extraction and on
# both estimates. An analysis.
clock_routes: $(FINAL) $(SPEFS)
	@mkdir -p $(REPORTS)
	$(RUN) $(OPENROAD) -exit -no_init flow/report/clock_routes.tcl > $(REPORTS)/clock_routes.log 2>&1 || (tail -5 $(REPORTS)/clock_routes.log; exit 1)
	@grep -E "^clock_routes:" $(REPORTS)/clock_routes.log

# The long nets' stage delay error, estimate against extraction, split by
# physical cause (length, layers and cuts of the global route, capacitance
# per length, resistance). An analysis.
.PHONY: stage_cause
stage_cause: $(FINAL) $(SPEFS)
	@mkdir -p $(REPORTS)
	REPORT_DIR=$(REPORTS) $(RUN) $(OPENROAD) -exit -no_init flow/report/stage_cause.tcl > $(REPORTS)/stage_cause.log 2>&1 || (tail -5 $(REPORTS)/stage_cause.log; exit 1)
	$(PYTHON) flow/report/stage_cause.py --extracted $(BUILD_DIR)/final/$(DESIGN)_SS.spef --probe $(REPORTS)/stage_cause \
	    --report $(REPORTS)/stage_cause.rpt >> $(REPORTS)/stage_cause.log 2>&1 || (tail -5 $(REPORTS)/stage_cause.log; exit 1)
	@grep -E "^stage_cause:" $(REPORTS)/stage_cause.log | tail -1

# Hold delay cells and the slack they leave, one corner a session, then joined
.PHONY: delay_cells
delay_cells: $(FINAL) $(SPEFS)
	@mkdir -p $(REPORTS)
	$(foreach corner,$(CORNERS),CORNER=$(corner) $(RUN) $(OPENROAD) -exit -no_init flow/report/delay_cells.tcl > $(REPORTS)/delay_cells_$(corner).log 2>&1 || { tail -5 $(REPORTS)/delay_cells_$(corner).log; exit 1; };)
	$(OPENROAD) -exit -no_init flow/report/delay_cells.tcl > $(REPORTS)/delay_cells.log 2>&1 || (tail -5 $(REPORTS)/delay_cells.log; exit 1)
	@grep -E "^delay_cells:" $(REPORTS)/delay_cells.log

# Pin and supply strap tables for the integration notes
.PHONY: pin_table
pin_table: $(FINAL)
	@mkdir -p $(REPORTS)
	$(OPENROAD) -exit -no_init flow/report/pin_table.tcl > $(REPORTS)/pin_table.log 2>&1 || (tail -5 $(REPORTS)/pin_table.log; exit 1)
	@grep -E "^pin_table:" $(REPORTS)/pin_table.log

# The final database holds the kit's layer resistance, as extraction needs;
# a copy that takes the estimate's fit must fail.
.PHONY: kit_rc kit_rc_cut
kit_rc: $(FINAL)
	@mkdir -p $(REPORTS)
	$(OPENROAD) -exit -no_init flow/report/kit_rc.tcl > $(REPORTS)/kit_rc.log 2>&1; status=$$?; \
	    grep -E "^(CHECK|check_kit_rc)" $(REPORTS)/kit_rc.log; exit $$status

kit_rc_cut: $(FINAL)
	@mkdir -p $(REPORTS)
	CUT=1 $(OPENROAD) -exit -no_init flow/report/kit_rc.tcl > $(REPORTS)/kit_rc_cut.log 2>&1; test $$? -eq 1
	grep -E "^CHECK FAIL: V[0-9] " $(REPORTS)/kit_rc_cut.log

# Floorplan, scan chain and threshold-voltage targets on the final database
check_final: $(FINAL)
	@mkdir -p $(REPORTS)
	CHECK_ODB=$(FINAL) CHECK_CHAINS=1 CHECK_FINAL=1 $(OPENROAD) -exit -no_init flow/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_final.log | grep -E "^(CHECK|scan chain|check_floorplan)"; \
	    test $${PIPESTATUS[0]} -eq 0

# Layout picture of the level, committed under doc/
picture: $(FINAL)
	@mkdir -p $(REPORTS)
	PICTURE_ODB=$(FINAL) BOXES=$(REPORTS)/layout_boxes.txt $(OPENROAD) -exit -no_init flow/report/layout_boxes.tcl > $(REPORTS)/layout_boxes.log 2>&1
	$(KLAYOUT) -zz -r flow/report/layout_picture.py -rd boxes_file=$(REPORTS)/layout_boxes.txt -rd png_file=$(PICTURE)

# Worst setup paths at SS and hold paths at FF, by unit and limiter
worst_paths: $(FINAL)
	@mkdir -p $(REPORTS)
	CORNER=SS $(OPENROAD) -exit -no_init flow/report/worst_paths.tcl > $(REPORTS)/worst_paths_SS.log 2>&1
	CORNER=FF $(OPENROAD) -exit -no_init flow/report/worst_paths.tcl > $(REPORTS)/worst_paths_FF.log 2>&1
	@cat $(REPORTS)/worst_paths_SS.rpt $(REPORTS)/worst_paths_FF.rpt

back_reports: clock_skew correlation stage_margins rc_fit

clean_back:
	rm -rf $(BUILD_DIR)/scan $(BUILD_DIR)/cts $(BUILD_DIR)/route $(BUILD_DIR)/final \
	       $(BUILD_DIR)/scan_shift $(BUILD_DIR)/scan_shift_cut $(VIEWS) $(CUT) $(REPORTS)
