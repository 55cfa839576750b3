# ----------------------------------------------------------------------------
# views.mk : hand-off views, their checks and the SLVT share check
# ----------------------------------------------------------------------------

# ============================================================================
# Hand-off views
# ============================================================================

VIEWS_DIR      ?= $(FLOW_BUILD)/views
VIEWS_SCRIPT   := scripts/write_views.tcl
HANDOFF_SCRIPT := scripts/write_handoff_sdc.tcl
ICG_LIBRARIES  := scripts/open_icg_libraries.tcl
# A mode named in HANDOFF_PER_CORNER gets a hand-off SDC for each corner
# (dpd_MODE_slow.sdc, dpd_MODE_fast.sdc) in place of one for both, where no
# pin of the layout matches sign-off's reference registers at both corners
HANDOFF_PER_CORNER ?=
# A speed grade's constraints carry a suffix (constraints/func_1228.sdc), which
# the scripts take from the environment
SDC_SUFFIX ?=
export SDC_SUFFIX
HANDOFF_SDCS   := $(foreach mode,func shift,$(if $(filter $(mode),$(HANDOFF_PER_CORNER)),\
                      dpd_$(mode)_slow.sdc dpd_$(mode)_fast.sdc,dpd_$(mode).sdc))
VIEWS_FILES    := dpd.gds dpd.lef dpd_slow.lib dpd_fast.lib dpd_slow.spef dpd_fast.spef dpd.v \
                  $(HANDOFF_SDCS)
VIEWS          := $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
VIEWS_INPUTS   := $(FLOW_BUILD)/final.odb $(VIEWS_SCRIPT) $(FLOW_COMMON) constraints/func$(SDC_SUFFIX).sdc

.PHONY: views views-list $(VIEWS_FILES) vt-check vt-check-fails

views: $(VIEWS)
	@ls -l $^

views-list:
	@ls -l $(VIEWS)

$(VIEWS_FILES): %: $(VIEWS_DIR)/%

# One openroad session a corner
define write_views
	@mkdir -p $(VIEWS_DIR)/logs
	FLOW_BUILD=$(FLOW_BUILD) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$(1) \
	    /usr/bin/time -f "views $(1) elapsed %e s, peak %M kB" \
	    $(OPENROAD_RUN) $(VIEWS_SCRIPT) 2>&1 | tee $(VIEWS_DIR)/logs/views_$(1).log
endef

# The slow session writes the abstract as well
$(VIEWS_DIR)/dpd_slow.lib $(VIEWS_DIR)/dpd_slow.spef $(VIEWS_DIR)/dpd.lef &: $(VIEWS_INPUTS)
	$(call write_views,slow)

$(VIEWS_DIR)/dpd_fast.lib $(VIEWS_DIR)/dpd_fast.spef &: $(VIEWS_INPUTS)
	$(call write_views,fast)

$(VIEWS_DIR)/dpd.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/dpd.v: $(FLOW_BUILD)/final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Self-contained SDC of a mode. One sta session a mode and corner surveys the
# clock arrivals on the hand-off netlist and parasitics, with the source SDC
# read through the sign-off helper; the writer then picks one reference pin
# for both corners and writes the budgets against it.
SURVEY_SCRIPT := scripts/survey_handoff_reference.tcl
SURVEY_DIR    := $(VIEWS_DIR)/work

define survey_rule
$(SURVEY_DIR)/handoff_$(1)_$(2).tsv: constraints/$(1)$(SDC_SUFFIX).sdc $(VIEWS_DIR)/dpd.v $(VIEWS_DIR)/dpd_$(2).spef \
        $(SURVEY_SCRIPT) $(ICG_LIBRARIES) $(FLOW_COMMON)
	@mkdir -p $(VIEWS_DIR)/logs $(SURVEY_DIR)
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) VIEWS_DIR=$(VIEWS_DIR) HANDOFF_SURVEY=$$@ \
	    sta -no_init -no_splash -exit -threads $$(NUM_CORES) $(SURVEY_SCRIPT) \
	    > $(VIEWS_DIR)/logs/survey_$(1)_$(2).log 2>&1 || { tail -n 5 $(VIEWS_DIR)/logs/survey_$(1)_$(2).log; exit 1; }
	grep "^HANDOFF SURVEY" $(VIEWS_DIR)/logs/survey_$(1)_$(2).log
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call survey_rule,$(mode),$(corner)))))

$(VIEWS_DIR)/dpd_%.sdc: constraints/%$(SDC_SUFFIX).sdc $(SURVEY_DIR)/handoff_%_slow.tsv $(SURVEY_DIR)/handoff_%_fast.tsv \
        $(HANDOFF_SCRIPT)
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_DIR=$(VIEWS_DIR) HANDOFF_SURVEYS=$(SURVEY_DIR) HANDOFF_MODE=$* \
	    tclsh $(HANDOFF_SCRIPT) 2>&1 | tee $(VIEWS_DIR)/logs/handoff_$*.log

# A mode's SDC for one corner alone
define handoff_corner_rule
$(VIEWS_DIR)/dpd_%_$(1).sdc: constraints/%$(SDC_SUFFIX).sdc $(SURVEY_DIR)/handoff_%_slow.tsv $(SURVEY_DIR)/handoff_%_fast.tsv \
        $(HANDOFF_SCRIPT)
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_DIR=$(VIEWS_DIR) HANDOFF_SURVEYS=$(SURVEY_DIR) HANDOFF_MODE=$$* HANDOFF_CORNER=$(1) \
	    tclsh $(HANDOFF_SCRIPT) 2>&1 | tee $(VIEWS_DIR)/logs/handoff_$$*_$(1).log
endef
$(foreach corner,slow fast,$(eval $(call handoff_corner_rule,$(corner))))

# ============================================================================
# Hand-off SDC and timing model checks
# ============================================================================

STA_RUN         := sta -no_init -no_splash -exit -threads $(NUM_CORES)
VIEWS_CHECKS    ?= $(VIEWS_DIR)/checks
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_CHECK   := scripts/check_handoff_sdc.tcl
LIBERTY_CHECK   := scripts/check_liberty_model.tcl
HANDOFF_VIEWS   := $(addprefix $(VIEWS_DIR)/,dpd.v dpd_slow.spef dpd_fast.spef $(HANDOFF_SDCS))
HANDOFF_CASE    := $(VIEWS_CHECKS)/cases/handoff_budget_shifted
LIBERTY_CASE    := $(VIEWS_CHECKS)/cases/liberty_arc_shifted

.PHONY: handoff-sdc-check handoff-sdc-check-fails liberty-check liberty-check-fails

# Port group slacks of each hand-off SDC, read without the sign-off helper,
# against sign-off's timing of the same layout in HANDOFF_SIGNOFF, both
# modes at both corners. The func sessions also write the flat figures that
# liberty-check compares against.
handoff-sdc-check: $(HANDOFF_VIEWS) $(HANDOFF_CHECK) $(ICG_LIBRARIES)
	@mkdir -p $(VIEWS_CHECKS)
	status=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        log=$(VIEWS_CHECKS)/handoff_$${mode}_$$corner.log; \
	        CHECK_MODE=$$mode CHECK_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEWS_CHECKS) \
	            SIGNOFF_OUT=$(HANDOFF_SIGNOFF) $(STA_RUN) $(HANDOFF_CHECK) > $$log 2>&1 || status=1; \
	        grep -E "^(mode|func|shift|HANDOFF) " $$log || tail -n 5 $$log; \
	    done; \
	done; \
	exit $$status

# The check must fail on a hand-off SDC whose din setup budget is 20 ps later
handoff-sdc-check-fails: $(HANDOFF_VIEWS) $(HANDOFF_CHECK) tests/cases/handoff_budget_shifted.tcl
	@mkdir -p $(HANDOFF_CASE)
	tclsh tests/cases/handoff_budget_shifted.tcl $(VIEWS_DIR)/dpd_func.sdc $(HANDOFF_CASE)/dpd_func.sdc
	if CHECK_MODE=func CHECK_CORNER=slow VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(HANDOFF_CASE) \
	    HANDOFF_SDC=$(HANDOFF_CASE)/dpd_func.sdc SIGNOFF_OUT=$(HANDOFF_SIGNOFF) \
	    $(STA_RUN) $(HANDOFF_CHECK) > $(HANDOFF_CASE)/check.log 2>&1; then \
	    echo "check_handoff_sdc passed a din budget 20 ps later"; exit 1; fi
	grep "HANDOFF MISS: func slow setup west_in" $(HANDOFF_CASE)/check.log
	grep "HANDOFF CHECK FAIL" $(HANDOFF_CASE)/check.log

# Each timing model in a wrapper with the hand-off func budgets, against the
# flat timing of its corner that the func sessions of handoff-sdc-check write
liberty-check: $(VIEWS_CHECKS)/flat_slow.tsv $(VIEWS_CHECKS)/flat_fast.tsv \
        $(VIEWS_DIR)/dpd_slow.lib $(VIEWS_DIR)/dpd_fast.lib $(LIBERTY_CHECK)
	status=0; \
	for corner in slow fast; do \
	    log=$(VIEWS_CHECKS)/liberty_$$corner.log; \
	    CHECK_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEWS_CHECKS) \
	        $(STA_RUN) $(LIBERTY_CHECK) > $$log 2>&1 || status=1; \
	    grep -E "^(corner|slow|fast|LIBERTY) " $$log || tail -n 5 $$log; \
	done; \
	exit $$status

$(VIEWS_CHECKS)/flat_%.tsv:
	@echo "$@ is written by make handoff-sdc-check"; exit 1

# The check must fail on a copy of the slow model whose din[0] setup
# constraint is 30 ps larger
liberty-check-fails: $(VIEWS_DIR)/dpd_slow.lib $(VIEWS_CHECKS)/flat_slow.tsv $(LIBERTY_CHECK) \
        tests/cases/liberty_arc_shifted.tcl
	@mkdir -p $(LIBERTY_CASE)
	tclsh tests/cases/liberty_arc_shifted.tcl $(VIEWS_DIR)/dpd_slow.lib $(LIBERTY_CASE)/dpd_slow.lib
	if CHECK_CORNER=slow VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(LIBERTY_CASE) \
	    LIBERTY_MODEL=$(LIBERTY_CASE)/dpd_slow.lib FLAT_FIGURES=$(VIEWS_CHECKS)/flat_slow.tsv \
	    $(STA_RUN) $(LIBERTY_CHECK) > $(LIBERTY_CASE)/check.log 2>&1; then \
	    echo "check_liberty_model passed a din[0] setup arc 30 ps larger"; exit 1; fi
	grep "LIBERTY MISS: slow setup din\[0\]" $(LIBERTY_CASE)/check.log
	grep "LIBERTY CHECK FAIL" $(LIBERTY_CASE)/check.log

# ============================================================================
# SLVT share
# ============================================================================

CHECK_ODB ?= $(FLOW_BUILD)/final.odb
VT_SCRIPT := scripts/check_vt.tcl

vt-check: $(CHECK_ODB) $(VT_SCRIPT)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD_RUN) $(VT_SCRIPT)

# The check must fail on the same database with LVT cells swapped to SLVT
VT_CASE ?= $(FLOW_BUILD)/tests/vt_swapped

vt-check-fails: $(CHECK_ODB) $(VT_SCRIPT) tests/cases/vt_swapped.tcl
	@mkdir -p $(VT_CASE)
	CHECK_ODB=$(CHECK_ODB) CASE_DIR=$(VT_CASE) $(OPENROAD_RUN) tests/cases/vt_swapped.tcl \
	    > $(VT_CASE)/make.log 2>&1
	if CHECK_ODB=$(VT_CASE)/final.odb $(OPENROAD_RUN) $(VT_SCRIPT) > $(VT_CASE)/check.log 2>&1; then \
	    echo "check_vt passed a database with swapped cells"; exit 1; fi
	grep "VT CHECK FAIL: SLVT" $(VT_CASE)/check.log

# ============================================================================
# Excerpt for runs/
# ============================================================================

.PHONY: handoff-report

# The tables of the last handoff-sdc-check and the writer's choice of
# reference pins, as kept in runs/
handoff-report:
	@mkdir -p $(RUNS_DIR)
	{ echo "# Hand-off SDC check of $(FLOW_BUILD) against the sign-off run $(HANDOFF_SIGNOFF)"; \
	  echo "# Written by 'make handoff-report' from $(VIEWS_CHECKS)/MODE_CORNER.txt"; \
	  echo "# and the hand-off SDC writer's logs. Limit 0.5 ps."; echo; \
	  for mode in func shift; do for corner in slow fast; do \
	      cat $(VIEWS_CHECKS)/$${mode}_$$corner.txt; echo; done; done; \
	  echo "# Reference pins (scripts/write_handoff_sdc.tcl)"; \
	  grep -h "^FLOW" $(VIEWS_DIR)/logs/handoff_func.log $(VIEWS_DIR)/logs/handoff_shift.log; \
	} > $(RUNS_DIR)/handoff_sdc_check.txt
