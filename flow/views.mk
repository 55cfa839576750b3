# ----------------------------------------------------------------------------
# views.mk : hand-off views and the SLVT share check
# ----------------------------------------------------------------------------

# ============================================================================
# Hand-off views
# ============================================================================

VIEWS_DIR    ?= $(FLOW_BUILD)/views
VIEWS_SCRIPT := scripts/write_views.tcl
VIEWS_FILES  := dpd.gds dpd.lef dpd_slow.lib dpd_fast.lib dpd_slow.spef dpd_fast.spef dpd.v dpd.sdc
VIEWS        := $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
VIEWS_INPUTS := $(FLOW_BUILD)/final.odb $(VIEWS_SCRIPT) $(FLOW_COMMON)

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

$(VIEWS_DIR)/dpd.sdc: constraints/func.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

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
