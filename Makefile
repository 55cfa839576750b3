# ----------------------------------------------------------------------------
# Makefile : build, flow and sign-off targets of dpd
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := flow-route

# ============================================================================
# Flow: synthesis, floorplan, scan and placement
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 6
DESIGN_JSON  ?= design.json
FLOW_BUILD   ?= build/flow
FLOW_CONFIG  := flow/config.mk
ORFS_WORK    := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/dpd/base
RTL_FILES     = $(shell jq -r '.files[]' $(DESIGN_JSON))
OPENROAD_RUN := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# Cells that synthesis must not use. The platform sets this list itself, so
# it is passed on make's command line. DFFHQx4 has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_COMMON  := flow/common.tcl flow/pins.tcl constraints/func.sdc

# Each stage reads the database of the one before and writes its own
FLOW_STAGES  := floorplan scan_swap tapcell pdn global_place scan_stitch repair detail_place

$(FLOW_BUILD)/floorplan.odb:    $(FLOW_BUILD)/synth.v
$(FLOW_BUILD)/scan_swap.odb:    $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/tapcell.odb:      $(FLOW_BUILD)/scan_swap.odb
$(FLOW_BUILD)/pdn.odb:          $(FLOW_BUILD)/tapcell.odb
$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/pdn.odb
$(FLOW_BUILD)/scan_stitch.odb:  $(FLOW_BUILD)/global_place.odb
$(FLOW_BUILD)/repair.odb:       $(FLOW_BUILD)/scan_stitch.odb
$(FLOW_BUILD)/detail_place.odb: $(FLOW_BUILD)/repair.odb

.PHONY: synth $(FLOW_STAGES) flow-ci flow-place flow-check flow-check-case flow-stage-faults flow-early flow-clean

synth: $(FLOW_BUILD)/synth.v
$(FLOW_STAGES): %: $(FLOW_BUILD)/%.odb

# CI stops after global placement; the whole flow ends at detailed placement
flow-ci: global_place flow-stage-faults
flow-place: detail_place flow-check

$(FLOW_BUILD)/synth.v: $(RTL_FILES) $(DESIGN_JSON) $(FLOW_CONFIG) constraints/func.sdc
	@mkdir -p $(FLOW_BUILD)/logs
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	    DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	    DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	    WORK_HOME=$(abspath $(ORFS_WORK)) \
	    NUM_CORES=$(NUM_CORES) \
	    DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	    clean_synth synth 2>&1 | tee $(FLOW_BUILD)/logs/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/dpd/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt

$(FLOW_BUILD)/%.odb: flow/%.tcl $(FLOW_COMMON)
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	FLOW_BUILD=$(FLOW_BUILD) /usr/bin/time -f "$* elapsed %e s, peak %M kB" \
	    $(OPENROAD_RUN) flow/$*.tcl 2>&1 | tee $(FLOW_BUILD)/logs/$*.log

# Floorplan and scan targets of a placed and stitched stage
CHECK_STAGE ?= detail_place

flow-check: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	PLACED_ODB=$< FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(FLOW_BUILD)/logs/check_floorplan.log

# The check must fail on a placed design with a turned RAM and a stray pin
FLOOR_CASE := $(FLOW_BUILD)/tests/floorplan_misplaced

flow-check-case: $(FLOW_BUILD)/detail_place.odb tests/cases/floorplan_misplaced.tcl scripts/check_floorplan.tcl
	@mkdir -p $(FLOOR_CASE)
	FLOW_BUILD=$(FLOW_BUILD) CASE_DIR=$(FLOOR_CASE) $(OPENROAD_RUN) tests/cases/floorplan_misplaced.tcl \
	    > $(FLOOR_CASE)/make.log 2>&1
	if PLACED_ODB=$(FLOOR_CASE)/detail_place.odb FLOW_BUILD=$(FLOW_BUILD) \
	    $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(FLOOR_CASE)/check.log 2>&1; then \
	    echo "check_floorplan passed a misplaced design"; exit 1; fi
	grep "CHECK MISS: u_capture.u_ram_in" $(FLOOR_CASE)/check.log
	grep "CHECK MISS: pin sync_in is on 'north'" $(FLOOR_CASE)/check.log
	grep "CHECK MISS: die .* target 2:1" $(FLOOR_CASE)/check.log
	grep "CHECK FAIL" $(FLOOR_CASE)/check.log

# Each stage check must stop its fault
STAGE_FAULTS := unmatched unconstrained macro supply

flow-stage-faults: $(FLOW_BUILD)/pdn.odb tests/cases/stage_checks.tcl
	@mkdir -p $(FLOW_BUILD)/tests/stage_checks
	for fault in $(STAGE_FAULTS); do \
	    log=$(FLOW_BUILD)/tests/stage_checks/$$fault.log; \
	    if FAULT=$$fault FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) tests/cases/stage_checks.tcl > $$log 2>&1; then \
	        echo "stage checks passed the fault $$fault"; exit 1; fi; \
	    grep "FLOW ERROR" $$log; \
	done

# Sign-off's early checks on a placed stage; it writes to build/signoff/dpd.early
EARLY_STAGE ?= detail_place

flow-early: $(FLOW_BUILD)/$(EARLY_STAGE).odb
	signoff run signoff/dpd.toml --early $<

flow-clean:
	rm -rf $(FLOW_BUILD)

# Clock tree, routing, scan flush and the hand-off views
include flow/route.mk
include flow/scan.mk
include flow/views.mk
include flow/reports.mk
include tests/formal/formal.mk

# ============================================================================
# Function: bench, mutants, vectors and the four-state check
# ============================================================================

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
CONFIG       := signoff/dpd.toml
XPROP_BUILD  := build/xprop
SIM_MODELS   := $(wildcard models/*.sv)

.PHONY: bench mutants coverage capture-status faults function vectors-check xprop xprop-fault layout-image layout-image-placed ci

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_JOBS)

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage -j $(SIGNOFF_JOBS)

# STATUS through two captures, read at the ports (tests/capture/)
CAPTURE_BUILD := build/capture

$(CAPTURE_BUILD)/sim: $(RTL_FILES) $(SIM_MODELS) tests/capture/capture_status_tb.sv
	@mkdir -p $(CAPTURE_BUILD)
	iverilog -g2012 -o $@ -s capture_status_tb $(SIM_MODELS) $(RTL_FILES) tests/capture/capture_status_tb.sv

capture-status: $(CAPTURE_BUILD)/sim
	vvp -n $< | tee $(CAPTURE_BUILD)/capture_status.log
	grep -q "^CAPTURE STATUS PASS" $(CAPTURE_BUILD)/capture_status.log

# Sign-off's faults check of signoff/dpd.toml: each fault planted in a copy of
# the project must fail the test it names
faults:
	$(SIGNOFF) run $(CONFIG) --only faults --out build/signoff/faults -j $(SIGNOFF_JOBS)

# The committed vectors must be what the model gives now
vectors-check:
	python3 tb/make_vectors.py --check

$(XPROP_BUILD)/sim: $(RTL_FILES) $(SIM_MODELS) tests/xprop/dpd_xprop_tb.sv
	@mkdir -p $(XPROP_BUILD)
	iverilog -g2012 -o $@ -s dpd_xprop_tb $(SIM_MODELS) $(RTL_FILES) tests/xprop/dpd_xprop_tb.sv

# No control output is unknown after reset, in four-state simulation
xprop: $(XPROP_BUILD)/sim
	vvp -n $< | tee $(XPROP_BUILD)/xprop.log
	grep -q "^XPROP PASS" $(XPROP_BUILD)/xprop.log

# The same check without a reset must fail
xprop-fault: $(XPROP_BUILD)/sim
	vvp -n $< +skip_reset | tee $(XPROP_BUILD)/xprop_fault.log
	grep -q "^XPROP FAIL" $(XPROP_BUILD)/xprop_fault.log

# Layout picture for the README: routing layers of the GDS, or a stage's
# placement
LAYOUT_STAGE ?= detail_place

$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb
	echo 'source flow/common.tcl; read_libraries; read_db $<; write_def $@' > $(FLOW_BUILD)/write_def.tcl
	$(OPENROAD_RUN) $(FLOW_BUILD)/write_def.tcl

layout-image: $(FLOW_BUILD)/final.gds
	klayout -zz -r scripts/layout_image.py -rd layout=$< -rd out=runs/layout.png

layout-image-placed: $(FLOW_BUILD)/$(LAYOUT_STAGE).def
	klayout -zz -r scripts/layout_image.py -rd layout=$< -rd out=runs/layout.png

# ============================================================================
# Sign-off: the flow to GDS, the views, sign-off and the own checks
# ============================================================================

SIGNOFF_OUT    ?= build/signoff/dpd
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=

.PHONY: signoff signoff-1.0 signoff-run own-checks release release-1.0

signoff-run: $(FLOW_BUILD)/final.gds
	$(SIGNOFF) run $(CONFIG) -D flow=$(FLOW_BUILD) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
	    2>&1 | tee $(FLOW_BUILD)/logs/signoff.log
	grep -q "^SIGNOFF PASS" $(FLOW_BUILD)/logs/signoff.log

# Own checks of what sign-off does not measure, each with its bad input
OWN_CHECKS := flow-check flow-check-case clock-report clock-report-fails vt-check vt-check-fails \
              scan-flush scan-flush-fails xprop xprop-fault formal formal-fails \
              handoff-sdc-check handoff-sdc-check-fails liberty-check liberty-check-fails

own-checks:
	scripts/run_checks.sh $(OWN_CHECKS)

# Release 1.0 alone: the flow to GDS, the views, sign-off and the own checks
signoff-1.0:
	scripts/run_checks.sh flow-route views signoff-run $(OWN_CHECKS)

release-1.0:
	$(MAKE) --no-print-directory signoff-1.0 SIGNOFF_RELEASE=--release

# Release 1.1: the hold-margin ECO on the release 1.0 database
include eco/eco.mk

# Release 1.2: the functional ECO (STATUS.SATURATED) on the release 1.1
# database
include eco/eco2.mk

# Release 1.3: the functional ECO of the blank window and the end of a
# pending swap on the release 1.2 database
include eco/eco3.mk
include tests/formal/formal_1_3.mk

# Release 2.1: the 1228.8 MHz grade of release 1.3, its layout under its own
# constraints and sign-off configuration
include grade/grade.mk
include grade/checks.mk
include grade/classes.mk
include grade/image.mk

# Every release from a clean checkout: release 1.0 to GDS and the ECOs of
# 1.1, 1.2 and 1.3, each on the one before, each with its views, its
# sign-off run and its own checks, and the 1228.8 MHz grade of 1.3. An ECO
# reads only sign-off's parasitics and endpoint slacks of the release before
# (a run of those two checks), so the ECOs follow one another while each
# release's whole sign-off run, its views and its own checks run beside the
# next ECO, in a lane of four jobs. The synthesis of the 1.2 and 1.3 copies
# runs beside release 1.0's flow, and the grade's sign-off run beside the
# last checks of 1.3 and the grade's views and own checks. Eight threads of an ECO, the flow or a
# sign-off run and a lane of four use 12 of 15 cores.
SIDE_JOBS ?= 4
GRADE_CHECKS_LATE := grade-handoff% grade-liberty% grade-lef%
RELEASE_STEPS := \
    route       flow-route \| eco2-synth eco3-synth \; \
    eco-1.1     eco \| SIGNOFF_JOBS=$(SIDE_JOBS) signoff-run views $(OWN_CHECKS) \; \
    eco-1.2     eco2 \| SIGNOFF_JOBS=$(SIDE_JOBS) eco-signoff-run eco-views $(ECO_OWN_CHECKS) \; \
    eco-1.3     eco3 \| SIGNOFF_JOBS=$(SIDE_JOBS) eco2-signoff-run eco2-views $(ECO2_OWN_CHECKS) \; \
    signoff-1.3 eco3-signoff-run \| eco3-views grade \| $(filter-out eco3-handoff% eco3-liberty%,$(ECO3_OWN_CHECKS)) \; \
    grade       grade-signoff-run \| NUM_CORES=$(SIDE_JOBS) SIGNOFF_JOBS=$(SIDE_JOBS) SCAN_JOBS=$(SIDE_JOBS) \
                $(filter eco3-handoff% eco3-liberty%,$(ECO3_OWN_CHECKS)) grade-views \
                $(filter-out $(GRADE_CHECKS_LATE),$(GRADE_OWN_CHECKS)) \; \
    checks-2.1  $(filter $(GRADE_CHECKS_LATE),$(GRADE_OWN_CHECKS))

signoff:
	SCAN_JOBS=4 scripts/run_releases.sh $(RELEASE_STEPS)

# A release build: the same, with sign-off's release bars, under which
# nothing may be open
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_RELEASE=--release


# ============================================================================
# Continuous integration
# ============================================================================

# Function checks with mutants and coverage, of release 1.0's RTL and of the
# release 1.3 copy, the bench of the 1228.8 MHz grade, the own checks, then
# the flow through detailed placement with its checks and sign-off's early
# run
CI_CHECKS := function capture-status faults coverage eco3-function eco3-capture-status eco3-coverage grade-bench grade-bench-saturation-812 \
             grade-limits-diff grade-limits-diff-fails vectors-check xprop xprop-fault formal formal-fails \
             formal-1.3 formal-1.3-fails \
             flow-place flow-check-case flow-stage-faults flow-early

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/ci -j $(SIGNOFF_JOBS)

ci:
	scripts/run_checks.sh $(CI_CHECKS)

# ============================================================================
# End of flow
# ============================================================================
