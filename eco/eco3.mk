# ----------------------------------------------------------------------------
# eco3.mk : release 1.3 functional ECO on release 1.2
# ----------------------------------------------------------------------------

# Release 1.3's changes are one patch on top of release 1.2's. Make applies
# both to a copy in the ECO's build folder, whose design description names
# the patched files; rtl/ and the bench stay release 1.0's.

ECO3_BUILD  ?= build/eco3
ECO3_SRC    := $(ECO3_BUILD)/src
ECO3_PATCH  := eco/release_1_3.patch
ECO3_DESIGN := $(ECO3_SRC)/design.json
ECO3_CONFIG := signoff/dpd_eco3.toml

# The parts of the project that the patch may touch
ECO3_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv tb/*.py) model/dpd_model.py design.json $(ECO2_PATCH)

.PHONY: eco3-src eco3-bench eco3-mutants eco3-coverage eco3-function eco3-capture-status

# The copy is made afresh and then synchronized by content, so that a file
# that the new patch leaves as it was keeps its date and what is built from
# it stays up to date
$(ECO3_DESIGN): $(ECO3_PATCH) $(ECO3_SOURCES)
	rm -rf $(ECO3_SRC).new
	mkdir -p $(ECO3_SRC).new/tb $(ECO3_SRC)
	cp -r rtl model design.json $(ECO3_SRC).new/
	cp tb/*.sv tb/*.py $(ECO3_SRC).new/tb/
	patch -p1 --no-backup-if-mismatch -d $(ECO3_SRC).new < $(ECO2_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(ECO3_SRC).new < $(ECO3_PATCH)
	jq --arg p "$(ECO3_SRC)/" \
	    '.files |= map($$p + .) | .bench.files |= map($$p + .) | .model = $$p + .model' \
	    $(ECO3_SRC).new/design.json > $(ECO3_SRC).new/design.json.tmp
	mv $(ECO3_SRC).new/design.json.tmp $(ECO3_SRC).new/design.json
	rsync -rc --delete $(ECO3_SRC).new/ $(ECO3_SRC)/
	rm -rf $(ECO3_SRC).new

eco3-src: $(ECO3_DESIGN)

# Bench, mutants and coverage of the 1.3 copy, as release 1.0's targets run
# them on rtl/
eco3-bench: $(ECO3_DESIGN)
	$(SIGNOFF) run $(ECO3_CONFIG) --only lock,design,bench --out build/signoff/eco3-bench -j $(SIGNOFF_JOBS)

eco3-mutants: $(ECO3_DESIGN)
	$(SIGNOFF) run $(ECO3_CONFIG) --only mutants --out build/signoff/eco3-mutants -j $(SIGNOFF_JOBS)

eco3-coverage: $(ECO3_DESIGN)
	$(SIGNOFF) run $(ECO3_CONFIG) --only coverage --out build/signoff/eco3-coverage -j $(SIGNOFF_JOBS)

eco3-function: $(ECO3_DESIGN)
	$(SIGNOFF) run $(ECO3_CONFIG) --only lock,design,bench,mutants --out build/signoff/eco3-ci -j $(SIGNOFF_JOBS)

# STATUS through two captures, read at the ports, on the 1.3 copy
# (tests/capture/, as capture-status runs it on rtl/)
eco3-capture-status: $(ECO3_DESIGN) $(SIM_MODELS) tests/capture/capture_status_tb.sv
	@mkdir -p $(ECO3_BUILD)/capture
	iverilog -g2012 -o $(ECO3_BUILD)/capture/sim -s capture_status_tb $(SIM_MODELS) \
	    $$(jq -r '.files[]' $(ECO3_DESIGN)) tests/capture/capture_status_tb.sv
	vvp -n $(ECO3_BUILD)/capture/sim | tee $(ECO3_BUILD)/capture/capture_status.log
	grep -q "^CAPTURE STATUS PASS" $(ECO3_BUILD)/capture/capture_status.log

# ============================================================================
# Synthesis of the 1.3 copy and the netlist difference
# ============================================================================

# Release 1.0's synthesis script and settings, on the patched copy
# The make that it calls has FLOW_BUILD set to the copy's synthesis folder,
# where this rule would stand for the flow's own rule of the same file and
# call itself without end: there it is left out.
ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(ECO3_BUILD)/synth))
$(ECO3_BUILD)/synth/synth.v: $(ECO3_DESIGN) $(wildcard $(ECO3_SRC)/rtl/*.sv) $(FLOW_CONFIG) constraints/func.sdc
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO3_BUILD)/synth DESIGN_JSON=$(ECO3_DESIGN)
endif

.PHONY: eco3-synth
eco3-synth: $(ECO3_BUILD)/synth/synth.v

ECO3_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,\
               $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))

# As for release 1.2: the registers that sign-off's equivalence check of
# release 1.2's layout against the 1.3 netlist leaves undecided are changed
# as well. The old netlist is the 1.2 copy's, whose logic the layout holds.
ECO3_START_EQUIV ?= build/signoff/dpd_eco3_start_equiv

$(ECO3_START_EQUIV)/equiv/points.txt: $(ECO3_BUILD)/synth/synth.v $(ECO2_BUILD)/final.odb
	@mkdir -p $(ECO3_BUILD)/logs
	$(SIGNOFF) run $(ECO3_CONFIG) -D flow=$(ECO2_BUILD) --only equiv --out $(ECO3_START_EQUIV) \
	    -j $(SIGNOFF_JOBS) > $(ECO3_BUILD)/logs/start_equiv.log 2>&1 || true
	jq -e '.checks.equiv.status == "fail" or .checks.equiv.status == "pass"' $(ECO3_START_EQUIV)/report.json
	test -f $@

$(ECO3_BUILD)/diff/diff.json: eco/netlist_diff.py $(ECO2_BUILD)/synth/synth.v $(ECO3_BUILD)/synth/synth.v \
        $(ECO3_START_EQUIV)/equiv/points.txt
	@mkdir -p $(dir $@)
	python3 eco/netlist_diff.py --old $(ECO2_BUILD)/synth/synth.v --new $(ECO3_BUILD)/synth/synth.v \
	    --liberty $(ECO3_LIBERTY) --unproven $(ECO3_START_EQUIV)/equiv/points.txt \
	    --work $(dir $@) --out $@.new 2>&1 | tee $(dir $@)/netlist_diff.log
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ============================================================================
# The ECO
# ============================================================================

# The two rounds of release 1.2: the logic change on release 1.2's final
# database with sign-off's parasitics of it, then a hold round on sign-off's
# timing of round 1.
ECO3_ROUND1         := $(ECO3_BUILD)/round1
ECO3_ROUND1_SIGNOFF ?= build/signoff/dpd_eco3_round1
ECO3_SIGNOFF_OUT    ?= build/signoff/dpd_eco3

# Sign-off's parasitics of release 1.2, which round 1 reads, from a run of
# the parasitics and slack checks alone
ECO3_START_SIGNOFF ?= build/signoff/dpd_eco2_start

$(ECO3_START_SIGNOFF)/report.json: $(ECO2_BUILD)/final.gds $(ECO2_CONFIG)
	@mkdir -p $(ECO3_BUILD)/logs
	$(SIGNOFF) run $(ECO2_CONFIG) -D flow=$(ECO2_BUILD) --only parasitics,slack --out $(ECO3_START_SIGNOFF) \
	    -j $(SIGNOFF_JOBS) > $(ECO3_BUILD)/logs/start_signoff.log 2>&1 || true
	tail -n 3 $(ECO3_BUILD)/logs/start_signoff.log
	jq -e '.checks.parasitics.status == "pass" and (.checks.slack.status | IN("pass", "fail"))' $@

$(ECO3_ROUND1)/routed.odb: eco/functional_eco.tcl scripts/clock_report.tcl $(FLOW_COMMON) $(ECO3_BUILD)/diff/diff.json \
        $(ECO2_BUILD)/final.odb $(ECO3_START_SIGNOFF)/report.json
	@mkdir -p $(ECO3_ROUND1)/logs $(ECO3_ROUND1)/reports
	FLOW_BUILD=$(ECO3_ROUND1) ECO_START=$(ECO2_BUILD)/final.odb ECO_SIGNOFF=$(ECO3_START_SIGNOFF) \
	    ECO_DIFF=$(ECO3_BUILD)/diff/diff.json ECO_CHAINS=$(ECO2_BUILD)/reports ECO_NAME=eco3 \
	    /usr/bin/time -f "functional_eco elapsed %e s, peak %M kB" \
	    $(OPENROAD_RUN) eco/functional_eco.tcl 2>&1 | tee $(ECO3_ROUND1)/logs/functional_eco.log

$(ECO3_ROUND1)/final.odb $(ECO3_ROUND1)/final.def $(ECO3_ROUND1)/final.v &: eco/fill.tcl $(FLOW_COMMON) $(ECO3_ROUND1)/routed.odb
	$(call eco_fill,$(ECO3_ROUND1),ECO3_FILLER_)

# Not on the configuration, whose frozen list names the gates that round 1
# removes, so that writing the list in does not start round 2 again
$(ECO3_ROUND1_SIGNOFF)/report.json: $(ECO3_ROUND1)/final.odb
	$(SIGNOFF) run $(ECO3_CONFIG) -D flow=$(ECO3_ROUND1) --only parasitics,slack --out $(ECO3_ROUND1_SIGNOFF) \
	    -j $(SIGNOFF_JOBS) 2>&1 | tee $(ECO3_ROUND1)/logs/signoff.log || true
	jq -e '.checks.parasitics.status == "pass" and (.checks.slack.status | IN("pass", "fail"))' $@

# Up to eight buffers an endpoint, as in release 1.2's hold round
$(ECO3_BUILD)/routed.odb: $(ECO_SCRIPT) $(FLOW_COMMON) $(ECO3_ROUND1)/final.odb $(ECO3_ROUND1_SIGNOFF)/report.json
	$(call eco_round,$(ECO3_BUILD),$(ECO3_ROUND1)/final.odb,$(ECO3_ROUND1_SIGNOFF),eco3_hold,6,8)

$(ECO3_BUILD)/final.odb $(ECO3_BUILD)/final.def $(ECO3_BUILD)/final.v &: eco/fill.tcl $(FLOW_COMMON) $(ECO3_BUILD)/routed.odb
	$(call eco_fill,$(ECO3_BUILD),ECO3_FILLER2_)

$(ECO3_BUILD)/final.gds: $(ECO3_BUILD)/final.def scripts/stream_gds.py
	klayout -zz \
	    -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(abspath $(GDS_LEFS))" \
	    -rd in_def=$(abspath $<) \
	    -rd gds_files="$(abspath $(GDS_CELLS))" \
	    -rd top=dpd \
	    -rd out_gds=$(abspath $@) \
	    -rd allow_empty='$(GDS_EMPTY_OK)' \
	    -r scripts/stream_gds.py 2>&1 | tee $(ECO3_BUILD)/logs/final_gds.log

# The chains are release 1.3's own, with the new flops stitched in; the
# floorplan is release 1.0's
$(ECO3_BUILD)/reports/scan_chains.txt: $(ECO3_ROUND1)/routed.odb
	@mkdir -p $(dir $@)
	cp $(ECO3_ROUND1)/reports/scan_chains.txt $(ECO3_ROUND1)/reports/scan_order.txt $(dir $@)

$(ECO3_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.odb
	@mkdir -p $(dir $@)
	cp $< $@

.PHONY: eco3 eco3-views eco3-signoff-run eco3-own-checks eco3-signoff eco3-release

eco3: $(ECO3_BUILD)/final.gds $(ECO3_BUILD)/reports/scan_chains.txt $(ECO3_BUILD)/floorplan.odb

# ============================================================================
# Views, sign-off and own checks of release 1.3
# ============================================================================

ECO3_MAKE := $(MAKE) --no-print-directory FLOW_BUILD=$(ECO3_BUILD) SIGNOFF_OUT=$(ECO3_SIGNOFF_OUT) \
             HANDOFF_PER_CORNER=$(ECO_HANDOFF_PER_CORNER) \
             -o $(ECO3_BUILD)/final.odb -o $(ECO3_BUILD)/final.def -o $(ECO3_BUILD)/final.v \
             -o $(ECO3_BUILD)/final.gds

$(ECO3_BUILD)/views/stamp: $(ECO3_BUILD)/final.odb $(ECO3_BUILD)/final.gds $(ECO3_BUILD)/final.v \
        $(VIEWS_SCRIPT) $(HANDOFF_SCRIPT) $(SURVEY_SCRIPT) $(FLOW_COMMON) constraints/func.sdc constraints/shift.sdc
	rm -rf $(ECO3_BUILD)/views
	$(ECO3_MAKE) views
	touch $@

eco3-views: $(ECO3_BUILD)/views/stamp

eco3-signoff-run: eco3
	$(SIGNOFF) run $(ECO3_CONFIG) --out $(ECO3_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
	    2>&1 | tee $(ECO3_BUILD)/logs/signoff.log
	grep -q "^SIGNOFF PASS" $(ECO3_BUILD)/logs/signoff.log

eco3-flow-check: eco3
	$(ECO3_MAKE) flow-check CHECK_STAGE=final

ECO3_FLOOR_CASE := $(ECO3_BUILD)/tests/floorplan_misplaced

eco3-flow-check-case: eco3 tests/cases/floorplan_misplaced.tcl scripts/check_floorplan.tcl
	@mkdir -p $(ECO3_FLOOR_CASE)
	FLOW_BUILD=$(ECO3_BUILD) CASE_SOURCE=$(ECO3_BUILD)/final.odb CASE_DIR=$(ECO3_FLOOR_CASE) \
	    $(OPENROAD_RUN) tests/cases/floorplan_misplaced.tcl > $(ECO3_FLOOR_CASE)/make.log 2>&1
	if PLACED_ODB=$(ECO3_FLOOR_CASE)/detail_place.odb FLOW_BUILD=$(ECO3_BUILD) \
	    $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(ECO3_FLOOR_CASE)/check.log 2>&1; then \
	    echo "check_floorplan passed a misplaced design"; exit 1; fi
	grep "CHECK MISS: u_capture.u_ram_in" $(ECO3_FLOOR_CASE)/check.log
	grep "CHECK MISS: pin sync_in is on 'north'" $(ECO3_FLOOR_CASE)/check.log
	grep "CHECK MISS: die .* target 2:1" $(ECO3_FLOOR_CASE)/check.log
	grep "CHECK FAIL" $(ECO3_FLOOR_CASE)/check.log

# The clock report gives each new flop of the netlist difference on a line
# of its own
ECO3_NEW_FLOPS := $(ECO3_BUILD)/reports/new_flops.txt

$(ECO3_NEW_FLOPS): $(ECO3_BUILD)/diff/diff.json
	@mkdir -p $(dir $@)
	jq -r '"# new flops of release 1.3, from $<", (.new_registers[].instance)' $< > $@

eco3-clock-report eco3-clock-report-fails: eco3-%: eco3 $(ECO3_NEW_FLOPS)
	$(ECO3_MAKE) $* CHECK_ODB=$(ECO3_BUILD)/final.odb CLOCK_NEW_FLOPS=$(ECO3_NEW_FLOPS)

eco3-vt-check eco3-vt-check-fails eco3-scan-flush eco3-scan-flush-fails: eco3-%: eco3
	$(ECO3_MAKE) $* CHECK_ODB=$(ECO3_BUILD)/final.odb

eco3-handoff-sdc-check eco3-handoff-sdc-check-fails eco3-liberty-check eco3-liberty-check-fails: eco3-%: eco3-views
	$(ECO3_MAKE) $* HANDOFF_SIGNOFF=$(ECO3_SIGNOFF_OUT)

ECO3_OWN_CHECKS := eco3-flow-check eco3-flow-check-case eco3-clock-report eco3-clock-report-fails \
                   eco3-vt-check eco3-vt-check-fails eco3-scan-flush eco3-scan-flush-fails \
                   eco3-handoff-sdc-check eco3-handoff-sdc-check-fails eco3-liberty-check eco3-liberty-check-fails

eco3-own-checks:
	scripts/run_checks.sh $(ECO3_OWN_CHECKS)

eco3-signoff:
	scripts/run_checks.sh eco3 eco3-views eco3-signoff-run $(ECO3_OWN_CHECKS)

eco3-release:
	$(MAKE) --no-print-directory eco3-signoff SIGNOFF_RELEASE=--release

# ============================================================================
# Run record of release 1.3 against release 1.2
# ============================================================================

# Every slack item of sign-off's runs side by side, and the worst paths of
# the changed logic; runs/ keeps a copy of each
.PHONY: eco3-record
eco3-record: $(ECO3_BUILD)/diff/diff.json
	@mkdir -p $(ECO3_BUILD)/reports
	python3 scripts/compare_slack.py --before $(ECO2_SIGNOFF_OUT)/report.json --after $(ECO3_SIGNOFF_OUT)/report.json \
	    --before-name "Release 1.2" --after-name "Release 1.3" --out $(ECO3_BUILD)/reports/slack_compare.rst
	python3 scripts/eco_new_paths.py --diff $< --after $(ECO3_SIGNOFF_OUT) --before $(ECO2_SIGNOFF_OUT) \
	    --out $(ECO3_BUILD)/reports/new_paths.txt
	cp $(ECO3_BUILD)/reports/slack_compare.rst runs/eco3-slack.rst
	{ echo "# Written by 'make eco3-record' (scripts/eco_new_paths.py), against $(ECO2_SIGNOFF_OUT)"; \
	  cat $(ECO3_BUILD)/reports/new_paths.txt; } > runs/eco3-new-paths.txt
