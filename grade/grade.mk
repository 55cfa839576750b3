# ----------------------------------------------------------------------------
# grade.mk : release 2.1, the 1228.8 MHz grade of release 1.3
# ----------------------------------------------------------------------------

GRADE_BUILD       ?= build/g1228
GRADE_CONFIG      := signoff/dpd_1228.toml
GRADE_DESIGN      := $(GRADE_BUILD)/design.json
GRADE_SIGNOFF_OUT ?= build/signoff/dpd_1228
GRADE_SDC_SUFFIX  := _1228
GRADE_SDCS        := constraints/func$(GRADE_SDC_SUFFIX).sdc constraints/shift$(GRADE_SDC_SUFFIX).sdc

# Bench clock of the grade. A half period is a whole number of picoseconds
# in the bench, so 813.802 ps would run as 814 ps (1228.5 MSPS): the runs
# take 812 ps. The saturation run alone takes 814 ps, the period nearest the
# grade's, because its set-and-clear pairing needs 160 clk_f periods within
# 0.1 ns of a whole number of aclk periods (0.008 ns at 814 ps, 0.33 ns at
# 812 ps, where no read pairs with a clear).
GRADE_BENCH_NS      := 0.812
GRADE_SATURATION_NS := 0.814
GRADE_TARGET_NS     := 0.813802

.PHONY: grade grade-src grade-bench grade-function grade-bench-saturation-812

# ============================================================================
# Design description and database
# ============================================================================

GRADE_DESIGN_EDIT := .clocks[0].period_ns = $$bench | .clocks[0].target_ns = $$target \
    | .flow.sdc = ["constraints/func$(GRADE_SDC_SUFFIX).sdc"] \
    | .bench.plusargs |= map(if . == "+test=saturation" then $$saturation else . end)

$(GRADE_DESIGN): $(ECO3_DESIGN) grade/grade.mk
	@mkdir -p $(dir $@)
	jq --argjson bench $(GRADE_BENCH_NS) --argjson target $(GRADE_TARGET_NS) \
	    --arg saturation "+period_ns=$(GRADE_SATURATION_NS) +test=saturation" '$(GRADE_DESIGN_EDIT)' $< > $@.tmp
	jq -e '.bench.plusargs | index("+period_ns=$(GRADE_SATURATION_NS) +test=saturation")' $@.tmp > /dev/null
	mv $@.tmp $@

grade-src: $(GRADE_DESIGN)

# Release 1.3's layout met the grade unchanged, so the grade's database,
# netlist, DEF, GDS and scan chains are copies of release 1.3's
GRADE_COPIES := final.odb final.def final.v final.gds floorplan.odb reports/scan_chains.txt reports/scan_order.txt

$(addprefix $(GRADE_BUILD)/,$(GRADE_COPIES)): $(GRADE_BUILD)/%: $(ECO3_BUILD)/%
	@mkdir -p $(dir $@)
	cp $< $@

grade: $(GRADE_DESIGN) $(addprefix $(GRADE_BUILD)/,$(GRADE_COPIES))
	@mkdir -p $(GRADE_BUILD)/logs $(GRADE_BUILD)/reports

# ============================================================================
# Bench of the grade
# ============================================================================

grade-bench: $(GRADE_DESIGN)
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/grade-bench -j $(SIGNOFF_JOBS)

grade-function: $(GRADE_DESIGN)
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench,mutants --out build/signoff/grade-ci -j $(SIGNOFF_JOBS)

# Listed miss: every run at 812 ps, the saturation run too. The target
# passes while that run stops on its pairing and every other run passes,
# and fails on any other outcome, so that the list stays true.
GRADE_812 := $(GRADE_BUILD)/bench_812

grade-bench-saturation-812: $(GRADE_DESIGN)
	@mkdir -p $(GRADE_812)
	jq --argjson bench $(GRADE_BENCH_NS) '.bench.plusargs |= map(sub("^\\+period_ns=[0-9.]+ "; ""))' \
	    $< > $(GRADE_812)/design.json
	! grep -q "period_ns=$(GRADE_SATURATION_NS)" $(GRADE_812)/design.json
	$(SIGNOFF) run $(GRADE_CONFIG) -D grade=$(GRADE_812) --only lock,design,bench --out build/signoff/grade-bench-812 \
	    -j $(SIGNOFF_JOBS) > $(GRADE_812)/signoff.log 2>&1 || true
	cat $(GRADE_812)/signoff.log
	grep -q "^FAIL  bench        16 of 17 items passed" $(GRADE_812)/signoff.log
	grep -q "fail run/test=saturation: BENCH FAIL saturation: set and clear pairs did not span the setting" $(GRADE_812)/signoff.log

# ============================================================================
# Views, sign-off and own checks of the grade
# ============================================================================

GRADE_MAKE := SDC_SUFFIX=$(GRADE_SDC_SUFFIX) $(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_BUILD) \
              SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) HANDOFF_PER_CORNER=$(ECO_HANDOFF_PER_CORNER) \
              -o $(GRADE_BUILD)/final.odb -o $(GRADE_BUILD)/final.def -o $(GRADE_BUILD)/final.v \
              -o $(GRADE_BUILD)/final.gds

.PHONY: grade-views grade-signoff-run grade-own-checks grade-signoff grade-release

$(GRADE_BUILD)/views/stamp: $(addprefix $(GRADE_BUILD)/,$(GRADE_COPIES)) $(VIEWS_SCRIPT) $(HANDOFF_SCRIPT) \
        $(SURVEY_SCRIPT) $(FLOW_COMMON) $(GRADE_SDCS)
	rm -rf $(GRADE_BUILD)/views
	$(GRADE_MAKE) views
	touch $@

grade-views: $(GRADE_BUILD)/views/stamp

grade-signoff-run: grade
	$(SIGNOFF) run $(GRADE_CONFIG) --out $(GRADE_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
	    2>&1 | tee $(GRADE_BUILD)/signoff.log
	grep -q "^SIGNOFF PASS" $(GRADE_BUILD)/signoff.log

grade-flow-check: grade
	$(GRADE_MAKE) flow-check CHECK_STAGE=final

GRADE_FLOOR_CASE := $(GRADE_BUILD)/tests/floorplan_misplaced

grade-flow-check-case: grade tests/cases/floorplan_misplaced.tcl scripts/check_floorplan.tcl
	@mkdir -p $(GRADE_FLOOR_CASE)
	SDC_SUFFIX=$(GRADE_SDC_SUFFIX) FLOW_BUILD=$(GRADE_BUILD) CASE_SOURCE=$(GRADE_BUILD)/final.odb \
	    CASE_DIR=$(GRADE_FLOOR_CASE) $(OPENROAD_RUN) tests/cases/floorplan_misplaced.tcl > $(GRADE_FLOOR_CASE)/make.log 2>&1
	if SDC_SUFFIX=$(GRADE_SDC_SUFFIX) PLACED_ODB=$(GRADE_FLOOR_CASE)/detail_place.odb FLOW_BUILD=$(GRADE_BUILD) \
	    $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(GRADE_FLOOR_CASE)/check.log 2>&1; then \
	    echo "check_floorplan passed a misplaced design"; exit 1; fi
	grep "CHECK MISS: u_capture.u_ram_in" $(GRADE_FLOOR_CASE)/check.log
	grep "CHECK MISS: pin sync_in is on 'north'" $(GRADE_FLOOR_CASE)/check.log
	grep "CHECK MISS: die .* target 2:1" $(GRADE_FLOOR_CASE)/check.log
	grep "CHECK FAIL" $(GRADE_FLOOR_CASE)/check.log

grade-clock-report grade-clock-report-fails grade-vt-check grade-vt-check-fails \
grade-scan-flush grade-scan-flush-fails: grade-%: grade
	$(GRADE_MAKE) $* CHECK_ODB=$(GRADE_BUILD)/final.odb

grade-handoff-sdc-check grade-handoff-sdc-check-fails grade-liberty-check grade-liberty-check-fails: grade-%: grade-views
	$(GRADE_MAKE) $* HANDOFF_SIGNOFF=$(GRADE_SIGNOFF_OUT)

# The grade's LEF must equal release 1.3's but for its header
GRADE_LEF_CASE := $(GRADE_BUILD)/tests/lef_pin_moved

.PHONY: grade-lef-check grade-lef-check-fails

grade-lef-check: grade-views eco3-views grade/compare_lef.py
	python3 grade/compare_lef.py --reference $(ECO3_BUILD)/views/dpd.lef --lef $(GRADE_BUILD)/views/dpd.lef

grade-lef-check-fails: grade-views eco3-views grade/compare_lef.py
	@mkdir -p $(GRADE_LEF_CASE)
	python3 grade/compare_lef.py --move-pin "dout[30]" --lef $(GRADE_BUILD)/views/dpd.lef --out $(GRADE_LEF_CASE)/dpd.lef
	if python3 grade/compare_lef.py --reference $(ECO3_BUILD)/views/dpd.lef --lef $(GRADE_LEF_CASE)/dpd.lef \
	    > $(GRADE_LEF_CASE)/check.log 2>&1; then echo "compare_lef passed a moved pin"; exit 1; fi
	cat $(GRADE_LEF_CASE)/check.log
	grep "LEF MISS: pin dout\[30\]" $(GRADE_LEF_CASE)/check.log

# The grade's limits are the locked limits but for the lines marked
# 'grade:', each with the figure it changes
GRADE_LIMITS_CASE := $(GRADE_BUILD)/tests/limits_drift

.PHONY: grade-limits-diff grade-limits-diff-fails

grade-limits-diff: grade/compare_limits.py signoff/dpd.limits.toml signoff/dpd_1228.limits.toml
	python3 grade/compare_limits.py --locked signoff/dpd.limits.toml --grade signoff/dpd_1228.limits.toml

grade-limits-diff-fails: grade/compare_limits.py signoff/dpd.limits.toml signoff/dpd_1228.limits.toml
	@mkdir -p $(GRADE_LIMITS_CASE)
	sed 's/^ir_drop_pct = 2$$/ir_drop_pct = 2.5/' signoff/dpd_1228.limits.toml > $(GRADE_LIMITS_CASE)/dpd_1228.limits.toml
	! cmp -s signoff/dpd_1228.limits.toml $(GRADE_LIMITS_CASE)/dpd_1228.limits.toml
	if python3 grade/compare_limits.py --locked signoff/dpd.limits.toml \
	    --grade $(GRADE_LIMITS_CASE)/dpd_1228.limits.toml > $(GRADE_LIMITS_CASE)/check.log 2>&1; then \
	    echo "compare_limits passed a changed drop limit"; exit 1; fi
	cat $(GRADE_LIMITS_CASE)/check.log
	grep "LIMITS MISS: limits.ir_drop_pct" $(GRADE_LIMITS_CASE)/check.log

GRADE_OWN_CHECKS := grade-flow-check grade-flow-check-case grade-clock-report grade-clock-report-fails \
                    grade-vt-check grade-vt-check-fails grade-scan-flush grade-scan-flush-fails \
                    grade-xprop grade-xprop-fault grade-latency-sim grade-latency-sim-fails \
                    grade-limits-diff grade-limits-diff-fails grade-lef-check grade-lef-check-fails \
                    grade-handoff-sdc-check grade-handoff-sdc-check-fails grade-liberty-check grade-liberty-check-fails

grade-own-checks:
	scripts/run_checks.sh $(GRADE_OWN_CHECKS)

grade-signoff:
	scripts/run_checks.sh grade grade-views grade-signoff-run $(GRADE_OWN_CHECKS)

grade-release:
	$(MAKE) --no-print-directory grade-signoff SIGNOFF_RELEASE=--release

# ============================================================================
# Run record of the grade against release 1.3
# ============================================================================

# Every slack item of the two sign-off runs side by side; runs/ keeps a copy
.PHONY: grade-record

grade-record:
	@mkdir -p $(GRADE_BUILD)/reports
	python3 scripts/compare_slack.py --before $(ECO3_SIGNOFF_OUT)/report.json --after $(GRADE_SIGNOFF_OUT)/report.json \
	    --before-name "Release 1.3" --after-name "Release 2.1" --out $(GRADE_BUILD)/reports/slack_compare.rst
	cp $(GRADE_BUILD)/reports/slack_compare.rst runs/g1228-slack.rst
	python3 grade/compare_limits.py --locked signoff/dpd.limits.toml --grade signoff/dpd_1228.limits.toml \
	    > $(GRADE_BUILD)/reports/limits_compare.txt
	{ echo "# Written by 'make grade-record' (grade/compare_limits.py): the grade's limits against the locked file"; \
	  cat $(GRADE_BUILD)/reports/limits_compare.txt; } > runs/g1228-limits.txt
