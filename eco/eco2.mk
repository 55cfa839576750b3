# ----------------------------------------------------------------------------
# eco2.mk : release 1.2 functional ECO on release 1.1
# ----------------------------------------------------------------------------

# rtl/, the bench and the model stay release 1.0's, so that make rebuilds the
# released databases. Release 1.2's changes are one patch, which make applies
# to a copy in the ECO's build folder; the copy's design description names
# the patched files.

ECO2_BUILD  ?= build/eco2
ECO2_SRC    := $(ECO2_BUILD)/src
ECO2_PATCH  := eco/release_1_2.patch
ECO2_DESIGN := $(ECO2_SRC)/design.json
ECO2_CONFIG := signoff/dpd_eco2.toml

# The parts of the project that the patch may touch
ECO2_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv tb/*.py) model/dpd_model.py design.json

.PHONY: eco2-src eco2-bench eco2-mutants eco2-coverage eco2-function

# The copy is made afresh and then synchronized by content, so that a file
# that the new patch leaves as it was keeps its date and what is built from
# it stays up to date
$(ECO2_DESIGN): $(ECO2_PATCH) $(ECO2_SOURCES)
	rm -rf $(ECO2_SRC).new
	mkdir -p $(ECO2_SRC).new/tb $(ECO2_SRC)
	cp -r rtl model design.json $(ECO2_SRC).new/
	cp tb/*.sv tb/*.py $(ECO2_SRC).new/tb/
	patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC).new < $(ECO2_PATCH)
	jq --arg p "$(ECO2_SRC)/" \
	    '.files |= map($$p + .) | .bench.files |= map($$p + .) | .model = $$p + .model' \
	    $(ECO2_SRC).new/design.json > $(ECO2_SRC).new/design.json.tmp
	mv $(ECO2_SRC).new/design.json.tmp $(ECO2_SRC).new/design.json
	rsync -rc --delete $(ECO2_SRC).new/ $(ECO2_SRC)/
	rm -rf $(ECO2_SRC).new

eco2-src: $(ECO2_DESIGN)

# Bench, mutants and coverage of the 1.2 copy, as release 1.0's targets run
# them on rtl/
eco2-bench: $(ECO2_DESIGN)
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff/eco2-bench -j $(SIGNOFF_JOBS)

eco2-mutants: $(ECO2_DESIGN)
	$(SIGNOFF) run $(ECO2_CONFIG) --only mutants --out build/signoff/eco2-mutants -j $(SIGNOFF_JOBS)

eco2-coverage: $(ECO2_DESIGN)
	$(SIGNOFF) run $(ECO2_CONFIG) --only coverage --out build/signoff/eco2-coverage -j $(SIGNOFF_JOBS)

eco2-function: $(ECO2_DESIGN)
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench,mutants --out build/signoff/eco2-ci -j $(SIGNOFF_JOBS)

# ============================================================================
# Synthesis of the 1.2 copy and the netlist difference
# ============================================================================

# Release 1.0's synthesis script and settings, on the patched copy
# The make that it calls has FLOW_BUILD set to the copy's synthesis folder,
# where this rule would stand for the flow's own rule of the same file and
# call itself without end: there it is left out.
ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(ECO2_BUILD)/synth))
$(ECO2_BUILD)/synth/synth.v: $(ECO2_DESIGN) $(wildcard $(ECO2_SRC)/rtl/*.sv) $(FLOW_CONFIG) constraints/func.sdc
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO2_BUILD)/synth DESIGN_JSON=$(ECO2_DESIGN)
endif

.PHONY: eco2-synth
eco2-synth: $(ECO2_BUILD)/synth/synth.v

ECO2_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,\
               $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))

# Sign-off's equivalence check of release 1.1's layout against the 1.2
# netlist fails, since the logic differs; the registers that it leaves
# undecided (a restructured multiplier) are changed as well, so that the
# layout holds the logic that it compares. A difference equal to the last
# one keeps its date, so that the ECO rounds are not run again.
ECO2_START_EQUIV ?= build/signoff/dpd_eco2_start_equiv

$(ECO2_START_EQUIV)/equiv/points.txt: $(ECO2_BUILD)/synth/synth.v $(ECO_BUILD)/final.odb
	@mkdir -p $(ECO2_BUILD)/logs
	$(SIGNOFF) run $(ECO2_CONFIG) -D flow=$(ECO_BUILD) --only equiv --out $(ECO2_START_EQUIV) \
	    -j $(SIGNOFF_JOBS) > $(ECO2_BUILD)/logs/start_equiv.log 2>&1 || true
	jq -e '.checks.equiv.status == "fail" or .checks.equiv.status == "pass"' $(ECO2_START_EQUIV)/report.json
	test -f $@

$(ECO2_BUILD)/diff/diff.json: eco/netlist_diff.py $(FLOW_BUILD)/synth.v $(ECO2_BUILD)/synth/synth.v \
        $(ECO2_START_EQUIV)/equiv/points.txt
	@mkdir -p $(dir $@)
	python3 eco/netlist_diff.py --old $(FLOW_BUILD)/synth.v --new $(ECO2_BUILD)/synth/synth.v \
	    --liberty $(ECO2_LIBERTY) --unproven $(ECO2_START_EQUIV)/equiv/points.txt \
	    --work $(dir $@) --out $@.new 2>&1 | tee $(dir $@)/netlist_diff.log
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ============================================================================
# The ECO
# ============================================================================

# Round 1 makes the logic change on release 1.1's final database, with
# sign-off's parasitics of release 1.1 for the clock insertion. Round 2 is a
# hold round as release 1.1's, on sign-off's timing of round 1: rerouting
# moves untouched RAM write data wires, so every endpoint under the target
# is buffered again, new or old.
ECO2_ROUND1         := $(ECO2_BUILD)/round1
ECO2_ROUND1_SIGNOFF ?= build/signoff/dpd_eco2_round1
ECO2_SIGNOFF_OUT    ?= build/signoff/dpd_eco2

# Sign-off's parasitics of release 1.1, which round 1 reads: a run of the
# parasitics and slack checks alone, as for release 1.1's ECO, so that
# release 1.1's whole sign-off run can go on beside this ECO
ECO2_START_SIGNOFF ?= build/signoff/dpd_eco1_start

$(ECO2_START_SIGNOFF)/report.json: $(ECO_BUILD)/final.gds $(ECO_CONFIG)
	@mkdir -p $(ECO2_BUILD)/logs
	$(SIGNOFF) run $(ECO_CONFIG) -D flow=$(ECO_BUILD) --only parasitics,slack --out $(ECO2_START_SIGNOFF) \
	    -j $(SIGNOFF_JOBS) > $(ECO2_BUILD)/logs/start_signoff.log 2>&1 || true
	tail -n 3 $(ECO2_BUILD)/logs/start_signoff.log
	jq -e '.checks.parasitics.status == "pass" and (.checks.slack.status | IN("pass", "fail"))' $@

$(ECO2_ROUND1)/routed.odb: eco/functional_eco.tcl scripts/clock_report.tcl $(FLOW_COMMON) $(ECO2_BUILD)/diff/diff.json \
        $(ECO_BUILD)/final.odb $(ECO2_START_SIGNOFF)/report.json
	@mkdir -p $(ECO2_ROUND1)/logs $(ECO2_ROUND1)/reports
	FLOW_BUILD=$(ECO2_ROUND1) ECO_START=$(ECO_BUILD)/final.odb ECO_SIGNOFF=$(ECO2_START_SIGNOFF) \
	    ECO_DIFF=$(ECO2_BUILD)/diff/diff.json ECO_CHAINS=$(ECO_BUILD)/reports ECO_NAME=eco2 \
	    /usr/bin/time -f "functional_eco elapsed %e s, peak %M kB" \
	    $(OPENROAD_RUN) eco/functional_eco.tcl 2>&1 | tee $(ECO2_ROUND1)/logs/functional_eco.log

$(ECO2_ROUND1)/final.odb $(ECO2_ROUND1)/final.def $(ECO2_ROUND1)/final.v &: eco/fill.tcl $(FLOW_COMMON) $(ECO2_ROUND1)/routed.odb
	$(call eco_fill,$(ECO2_ROUND1),ECO2_FILLER_)

$(ECO2_ROUND1_SIGNOFF)/report.json: $(ECO2_ROUND1)/final.odb $(ECO2_CONFIG)
	$(SIGNOFF) run $(ECO2_CONFIG) -D flow=$(ECO2_ROUND1) --only parasitics,slack --out $(ECO2_ROUND1_SIGNOFF) \
	    -j $(SIGNOFF_JOBS) 2>&1 | tee $(ECO2_ROUND1)/logs/signoff.log || true
	jq -e '.checks.parasitics.status == "pass" and (.checks.slack.status | IN("pass", "fail"))' $@

# The new synchronizers' first stages are timed in shift, where every root
# takes scan_clk and aclk's tree is about 80 ps later than clk_f's; such a
# path misses hold by up to 65 ps after round 1 (eco2-r1), more than three
# buffers make up, so this round allows eight.
$(ECO2_BUILD)/routed.odb: $(ECO_SCRIPT) $(FLOW_COMMON) $(ECO2_ROUND1)/final.odb $(ECO2_ROUND1_SIGNOFF)/report.json
	$(call eco_round,$(ECO2_BUILD),$(ECO2_ROUND1)/final.odb,$(ECO2_ROUND1_SIGNOFF),eco2_hold,6,8)

$(ECO2_BUILD)/final.odb $(ECO2_BUILD)/final.def $(ECO2_BUILD)/final.v &: eco/fill.tcl $(FLOW_COMMON) $(ECO2_BUILD)/routed.odb
	$(call eco_fill,$(ECO2_BUILD),ECO2_FILLER2_)

$(ECO2_BUILD)/final.gds: $(ECO2_BUILD)/final.def scripts/stream_gds.py
	klayout -zz \
	    -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(abspath $(GDS_LEFS))" \
	    -rd in_def=$(abspath $<) \
	    -rd gds_files="$(abspath $(GDS_CELLS))" \
	    -rd top=dpd \
	    -rd out_gds=$(abspath $@) \
	    -rd allow_empty='$(GDS_EMPTY_OK)' \
	    -r scripts/stream_gds.py 2>&1 | tee $(ECO2_BUILD)/logs/final_gds.log

# The chains are release 1.2's own, with the new flops stitched in; the
# floorplan is release 1.0's
$(ECO2_BUILD)/reports/scan_chains.txt: $(ECO2_ROUND1)/routed.odb
	@mkdir -p $(dir $@)
	cp $(ECO2_ROUND1)/reports/scan_chains.txt $(ECO2_ROUND1)/reports/scan_order.txt $(dir $@)

$(ECO2_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.odb
	@mkdir -p $(dir $@)
	cp $< $@

.PHONY: eco2 eco2-views eco2-signoff-run eco2-own-checks eco2-signoff eco2-release

eco2: $(ECO2_BUILD)/final.gds $(ECO2_BUILD)/reports/scan_chains.txt $(ECO2_BUILD)/floorplan.odb

# ============================================================================
# Views, sign-off and own checks of release 1.2
# ============================================================================

ECO2_MAKE := $(MAKE) --no-print-directory FLOW_BUILD=$(ECO2_BUILD) SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) \
             HANDOFF_PER_CORNER=$(ECO_HANDOFF_PER_CORNER) \
             -o $(ECO2_BUILD)/final.odb -o $(ECO2_BUILD)/final.def -o $(ECO2_BUILD)/final.v \
             -o $(ECO2_BUILD)/final.gds

$(ECO2_BUILD)/views/stamp: $(ECO2_BUILD)/final.odb $(ECO2_BUILD)/final.gds $(ECO2_BUILD)/final.v \
        $(VIEWS_SCRIPT) $(HANDOFF_SCRIPT) $(SURVEY_SCRIPT) $(FLOW_COMMON) constraints/func.sdc constraints/shift.sdc
	rm -rf $(ECO2_BUILD)/views
	$(ECO2_MAKE) views
	touch $@

eco2-views: $(ECO2_BUILD)/views/stamp

eco2-signoff-run: eco2
	$(SIGNOFF) run $(ECO2_CONFIG) --out $(ECO2_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
	    2>&1 | tee $(ECO2_BUILD)/logs/signoff.log
	grep -q "^SIGNOFF PASS" $(ECO2_BUILD)/logs/signoff.log

eco2-flow-check: eco2
	$(ECO2_MAKE) flow-check CHECK_STAGE=final

ECO2_FLOOR_CASE := $(ECO2_BUILD)/tests/floorplan_misplaced

eco2-flow-check-case: eco2 tests/cases/floorplan_misplaced.tcl scripts/check_floorplan.tcl
	@mkdir -p $(ECO2_FLOOR_CASE)
	FLOW_BUILD=$(ECO2_BUILD) CASE_SOURCE=$(ECO2_BUILD)/final.odb CASE_DIR=$(ECO2_FLOOR_CASE) \
	    $(OPENROAD_RUN) tests/cases/floorplan_misplaced.tcl > $(ECO2_FLOOR_CASE)/make.log 2>&1
	if PLACED_ODB=$(ECO2_FLOOR_CASE)/detail_place.odb FLOW_BUILD=$(ECO2_BUILD) \
	    $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(ECO2_FLOOR_CASE)/check.log 2>&1; then \
	    echo "check_floorplan passed a misplaced design"; exit 1; fi
	grep "CHECK MISS: u_capture.u_ram_in" $(ECO2_FLOOR_CASE)/check.log
	grep "CHECK MISS: pin sync_in is on 'north'" $(ECO2_FLOOR_CASE)/check.log
	grep "CHECK MISS: die .* target 2:1" $(ECO2_FLOOR_CASE)/check.log
	grep "CHECK FAIL" $(ECO2_FLOOR_CASE)/check.log

# The clock report gives each new flop of the netlist difference on a line
# of its own
ECO2_NEW_FLOPS := $(ECO2_BUILD)/reports/new_flops.txt

$(ECO2_NEW_FLOPS): $(ECO2_BUILD)/diff/diff.json
	@mkdir -p $(dir $@)
	jq -r '"# new flops of release 1.2, from $<", (.new_registers[].instance)' $< > $@

eco2-clock-report eco2-clock-report-fails: eco2-%: eco2 $(ECO2_NEW_FLOPS)
	$(ECO2_MAKE) $* CHECK_ODB=$(ECO2_BUILD)/final.odb CLOCK_NEW_FLOPS=$(ECO2_NEW_FLOPS)

eco2-vt-check eco2-vt-check-fails eco2-scan-flush eco2-scan-flush-fails: eco2-%: eco2
	$(ECO2_MAKE) $* CHECK_ODB=$(ECO2_BUILD)/final.odb

eco2-handoff-sdc-check eco2-handoff-sdc-check-fails eco2-liberty-check eco2-liberty-check-fails: eco2-%: eco2-views
	$(ECO2_MAKE) $* HANDOFF_SIGNOFF=$(ECO2_SIGNOFF_OUT)

ECO2_OWN_CHECKS := eco2-flow-check eco2-flow-check-case eco2-clock-report eco2-clock-report-fails \
                   eco2-vt-check eco2-vt-check-fails eco2-scan-flush eco2-scan-flush-fails \
                   eco2-handoff-sdc-check eco2-handoff-sdc-check-fails eco2-liberty-check eco2-liberty-check-fails

eco2-own-checks:
	scripts/run_checks.sh $(ECO2_OWN_CHECKS)

eco2-signoff:
	scripts/run_checks.sh eco2 eco2-views eco2-signoff-run $(ECO2_OWN_CHECKS)

eco2-release:
	$(MAKE) --no-print-directory eco2-signoff SIGNOFF_RELEASE=--release

# ============================================================================
# Run record of release 1.2 against release 1.1
# ============================================================================

# Every slack item of sign-off's runs side by side, and the worst paths of
# the changed logic; runs/ keeps a copy of each
.PHONY: eco2-record
eco2-record: $(ECO2_BUILD)/diff/diff.json
	@mkdir -p $(ECO2_BUILD)/reports
	python3 scripts/compare_slack.py --before $(ECO_SIGNOFF_OUT)/report.json --after $(ECO2_SIGNOFF_OUT)/report.json \
	    --before-name "Release 1.1" --after-name "Release 1.2" --out $(ECO2_BUILD)/reports/slack_compare.rst
	python3 scripts/eco_new_paths.py --diff $< --after $(ECO2_SIGNOFF_OUT) --before $(ECO_SIGNOFF_OUT) \
	    --out $(ECO2_BUILD)/reports/new_paths.txt
