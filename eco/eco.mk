# ----------------------------------------------------------------------------
# eco.mk : release 1.1 hold-margin ECO on release 1.0
# ----------------------------------------------------------------------------

ECO_BUILD         ?= build/eco1
ECO_CONFIG        := signoff/dpd_eco1.toml
ECO_SIGNOFF_OUT   ?= build/signoff/dpd_eco1
ECO_START_SIGNOFF ?= build/signoff/dpd_start
ECO_HOLD_TARGET   ?= 12.0
ECO_SCRIPT        := eco/hold_margin.tcl

.PHONY: eco eco-views eco-signoff-run eco-signoff eco-release eco-own-checks \
        eco-flow-check eco-flow-check-case eco-clock-report eco-clock-report-fails \
        eco-vt-check eco-vt-check-fails eco-scan-flush eco-scan-flush-fails \
        eco-handoff-sdc-check eco-handoff-sdc-check-fails eco-liberty-check eco-liberty-check-fails

# ============================================================================
# Sign-off's parasitics and timing of release 1.0, which the ECO reads
# ============================================================================

# The ECO reads only the SPEF and the endpoint slacks, which a run of
# sign-off's parasitics and slack checks alone gives in about 3 minutes,
# equal to a whole run's (the same SPEF but for its date line, the same
# endpoint slacks). Release 1.0's whole sign-off run can then go on beside
# the ECO.
$(ECO_START_SIGNOFF)/report.json: $(FLOW_BUILD)/final.gds
	@mkdir -p $(FLOW_BUILD)/logs
	$(SIGNOFF) run $(CONFIG) -D flow=$(FLOW_BUILD) --only parasitics,slack --out $(ECO_START_SIGNOFF) \
	    -j $(SIGNOFF_JOBS) > $(FLOW_BUILD)/logs/eco_start_signoff.log 2>&1 || true
	tail -n 3 $(FLOW_BUILD)/logs/eco_start_signoff.log
	jq -e '.checks.parasitics.status == "pass" and (.checks.slack.status | IN("pass", "fail"))' $@

# ============================================================================
# The ECO
# ============================================================================

# Two rounds, each from a signed-off database and sign-off's timing of it.
# Round 1 buffers every endpoint under the target in release 1.0. Its
# routing moves some long RAM write data wires that it did not buffer
# (eco1-r1: up to 5.6 ps of hold), so round 2 buffers what sign-off's timing
# of round 1 finds under the target, with the other loads of the nets that
# it reroutes.
ECO_ROUND1         := $(ECO_BUILD)/round1
ECO_ROUND1_SIGNOFF ?= build/signoff/dpd_eco1_round1

define eco_round
	@mkdir -p $(1)/logs $(1)/reports
	FLOW_BUILD=$(1) ECO_START=$(2) ECO_SIGNOFF=$(3) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
	    ECO_NAME=$(4) ECO_SIBLING_GUARD=$(5) ECO_MAX_BUFFERS=$(if $(6),$(6),3) \
	    /usr/bin/time -f "hold_margin elapsed %e s, peak %M kB" \
	    $(OPENROAD_RUN) $(ECO_SCRIPT) 2>&1 | tee $(1)/logs/hold_margin.log
endef

define eco_fill
	FLOW_BUILD=$(1) ECO_FILL_PREFIX=$(2) /usr/bin/time -f "fill elapsed %e s, peak %M kB" \
	    $(OPENROAD_RUN) eco/fill.tcl 2>&1 | tee $(1)/logs/fill.log
endef

$(ECO_ROUND1)/routed.odb: $(ECO_SCRIPT) $(FLOW_COMMON) $(FLOW_BUILD)/final.odb $(ECO_START_SIGNOFF)/report.json
	$(call eco_round,$(ECO_ROUND1),$(FLOW_BUILD)/final.odb,$(ECO_START_SIGNOFF),eco1_hold,0)

$(ECO_ROUND1)/final.odb $(ECO_ROUND1)/final.def $(ECO_ROUND1)/final.v &: eco/fill.tcl $(FLOW_COMMON) $(ECO_ROUND1)/routed.odb
	$(call eco_fill,$(ECO_ROUND1),ECO1_FILLER_)

# Sign-off's parasitics and timing of round 1, which round 2 reads
$(ECO_ROUND1_SIGNOFF)/report.json: $(ECO_ROUND1)/final.odb $(ECO_CONFIG)
	$(SIGNOFF) run $(ECO_CONFIG) -D flow=$(ECO_ROUND1) --only parasitics,slack --out $(ECO_ROUND1_SIGNOFF) \
	    -j $(SIGNOFF_JOBS) 2>&1 | tee $(ECO_ROUND1)/logs/signoff.log
	grep -q "^SIGNOFF PARTIAL" $(ECO_ROUND1)/logs/signoff.log

$(ECO_BUILD)/routed.odb: $(ECO_SCRIPT) $(FLOW_COMMON) $(ECO_ROUND1)/final.odb $(ECO_ROUND1_SIGNOFF)/report.json
	$(call eco_round,$(ECO_BUILD),$(ECO_ROUND1)/final.odb,$(ECO_ROUND1_SIGNOFF),eco1_hold2,6)

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: eco/fill.tcl $(FLOW_COMMON) $(ECO_BUILD)/routed.odb
	$(call eco_fill,$(ECO_BUILD),ECO1_FILLER2_)

# The GDS as release 1.0 streams it
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def scripts/stream_gds.py
	klayout -zz \
	    -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(abspath $(GDS_LEFS))" \
	    -rd in_def=$(abspath $<) \
	    -rd gds_files="$(abspath $(GDS_CELLS))" \
	    -rd top=dpd \
	    -rd out_gds=$(abspath $@) \
	    -rd allow_empty='$(GDS_EMPTY_OK)' \
	    -r scripts/stream_gds.py 2>&1 | tee $(ECO_BUILD)/logs/final_gds.log

# The chains and the floorplan are release 1.0's: the scan flush traces the
# ECO netlist against 1.0's stitch order, and the floorplan check compares
# the ECO database with 1.0's floorplan
$(ECO_BUILD)/reports/scan_chains.txt: $(FLOW_BUILD)/final.odb
	@mkdir -p $(dir $@)
	cp $(FLOW_BUILD)/reports/scan_chains.txt $(FLOW_BUILD)/reports/scan_order.txt $(dir $@)

$(ECO_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.odb
	@mkdir -p $(dir $@)
	cp $< $@

eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/reports/scan_chains.txt $(ECO_BUILD)/floorplan.odb

# ============================================================================
# Targets of the flow, run on the ECO's build folder
# ============================================================================

# The ECO's final files are made here, never by release 1.0's finishing
# rules, which would start from the flow's ECO stages
# In shift no pin of the ECO layout comes within 0.25 ps of sign-off's
# reference registers at both corners (0.68 ps at best), so that mode's
# hand-off SDC is written for each corner.
ECO_HANDOFF_PER_CORNER := shift
ECO_MAKE := $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
            HANDOFF_PER_CORNER=$(ECO_HANDOFF_PER_CORNER) \
            -o $(ECO_BUILD)/final.odb -o $(ECO_BUILD)/final.def -o $(ECO_BUILD)/final.v \
            -o $(ECO_BUILD)/final.gds

# Views of the ECO database, written again whenever it changes
$(ECO_BUILD)/views/stamp: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v \
        $(VIEWS_SCRIPT) $(HANDOFF_SCRIPT) $(SURVEY_SCRIPT) $(FLOW_COMMON) constraints/func.sdc constraints/shift.sdc
	rm -rf $(ECO_BUILD)/views
	$(ECO_MAKE) views
	touch $@

eco-views: $(ECO_BUILD)/views/stamp

eco-signoff-run: eco
	$(SIGNOFF) run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
	    2>&1 | tee $(ECO_BUILD)/logs/signoff.log
	grep -q "^SIGNOFF PASS" $(ECO_BUILD)/logs/signoff.log

# ============================================================================
# Own checks of release 1.1, each with its bad input
# ============================================================================

eco-flow-check: eco
	$(ECO_MAKE) flow-check CHECK_STAGE=final

ECO_FLOOR_CASE := $(ECO_BUILD)/tests/floorplan_misplaced

eco-flow-check-case: eco tests/cases/floorplan_misplaced.tcl scripts/check_floorplan.tcl
	@mkdir -p $(ECO_FLOOR_CASE)
	FLOW_BUILD=$(ECO_BUILD) CASE_SOURCE=$(ECO_BUILD)/final.odb CASE_DIR=$(ECO_FLOOR_CASE) \
	    $(OPENROAD_RUN) tests/cases/floorplan_misplaced.tcl > $(ECO_FLOOR_CASE)/make.log 2>&1
	if PLACED_ODB=$(ECO_FLOOR_CASE)/detail_place.odb FLOW_BUILD=$(ECO_BUILD) \
	    $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(ECO_FLOOR_CASE)/check.log 2>&1; then \
	    echo "check_floorplan passed a misplaced design"; exit 1; fi
	grep "CHECK MISS: u_capture.u_ram_in" $(ECO_FLOOR_CASE)/check.log
	grep "CHECK MISS: pin sync_in is on 'north'" $(ECO_FLOOR_CASE)/check.log
	grep "CHECK MISS: die .* target 2:1" $(ECO_FLOOR_CASE)/check.log
	grep "CHECK FAIL" $(ECO_FLOOR_CASE)/check.log

eco-clock-report eco-clock-report-fails eco-vt-check eco-vt-check-fails \
eco-scan-flush eco-scan-flush-fails: eco-%: eco
	$(ECO_MAKE) $* CHECK_ODB=$(ECO_BUILD)/final.odb

eco-handoff-sdc-check eco-handoff-sdc-check-fails eco-liberty-check eco-liberty-check-fails: eco-%: eco-views
	$(ECO_MAKE) $* HANDOFF_SIGNOFF=$(ECO_SIGNOFF_OUT)

ECO_OWN_CHECKS := eco-flow-check eco-flow-check-case eco-clock-report eco-clock-report-fails \
                  eco-vt-check eco-vt-check-fails eco-scan-flush eco-scan-flush-fails \
                  eco-handoff-sdc-check eco-handoff-sdc-check-fails eco-liberty-check eco-liberty-check-fails

eco-own-checks:
	scripts/run_checks.sh $(ECO_OWN_CHECKS)

# Release 1.0 to GDS with its sign-off run, the ECO, its views, its sign-off
# and its own checks. The hand-off checks compare with the ECO's sign-off
# run, so they come after it.
eco-signoff:
	scripts/run_checks.sh flow-route eco-start-signoff eco eco-views eco-signoff-run $(ECO_OWN_CHECKS)

.PHONY: eco-start-signoff
eco-start-signoff: $(ECO_START_SIGNOFF)/report.json

# The same under sign-off's release bars, under which nothing may be open
eco-release:
	$(MAKE) --no-print-directory eco-signoff SIGNOFF_RELEASE=--release
