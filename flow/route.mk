# ----------------------------------------------------------------------------
# route.mk : clock tree, routing and final view targets
# ----------------------------------------------------------------------------

# ============================================================================
# Stages after placement
# ============================================================================

ROUTE_STAGES := cts cts_repair shift_repair global_route detail_route eco eco_shift
CLOCK_REPORT := scripts/clock_report.tcl

# Made by the pattern rule of the placement stages
$(FLOW_BUILD)/cts.odb:          $(FLOW_BUILD)/detail_place.odb $(CLOCK_REPORT)
$(FLOW_BUILD)/cts_repair.odb:   $(FLOW_BUILD)/cts.odb $(CLOCK_REPORT)
$(FLOW_BUILD)/shift_repair.odb: $(FLOW_BUILD)/cts_repair.odb constraints/shift.sdc $(CLOCK_REPORT)
$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/shift_repair.odb $(CLOCK_REPORT)
$(FLOW_BUILD)/detail_route.odb: $(FLOW_BUILD)/global_route.odb

# Parasitics of a routed database for the ECO, from a session of its own
$(FLOW_BUILD)/%.spef: $(FLOW_BUILD)/%.odb flow/extract.tcl $(FLOW_COMMON)
	FLOW_BUILD=$(FLOW_BUILD) EXTRACT_STAGE=$* $(OPENROAD_RUN) flow/extract.tcl 2>&1 \
	    | tee $(FLOW_BUILD)/logs/extract_$*.log

# Hold ECO on the routed block, func first and then shift, one script
ECO_INPUTS := flow/eco.tcl $(FLOW_COMMON) $(CLOCK_REPORT)

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/detail_route.odb $(FLOW_BUILD)/detail_route.spef $(ECO_INPUTS)
	FLOW_BUILD=$(FLOW_BUILD) ECO_MODE=func /usr/bin/time -f "eco elapsed %e s, peak %M kB" \
	    $(OPENROAD_RUN) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/eco.log

$(FLOW_BUILD)/eco_shift.odb: $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco.spef constraints/shift.sdc $(ECO_INPUTS)
	FLOW_BUILD=$(FLOW_BUILD) ECO_MODE=shift /usr/bin/time -f "eco_shift elapsed %e s, peak %M kB" \
	    $(OPENROAD_RUN) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/eco_shift.log

.PHONY: $(ROUTE_STAGES) finish gds flow-route clock-report clock-report-fails

$(ROUTE_STAGES): %: $(FLOW_BUILD)/%.odb

# Fill and the final database, DEF and netlist come from one session
$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v &: \
        flow/finish.tcl $(FLOW_COMMON) $(FLOW_BUILD)/eco_shift.odb
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	FLOW_BUILD=$(FLOW_BUILD) \
	    /usr/bin/time -f "finish elapsed %e s, peak %M kB" \
	    $(OPENROAD_RUN) flow/finish.tcl 2>&1 | tee $(FLOW_BUILD)/logs/finish.log

finish: $(FLOW_BUILD)/final.odb

# ============================================================================
# GDS
# ============================================================================

# The LEFs are those that the flow reads, given by absolute path so that
# the vias survive wherever the DEF lies. The RAMs have no layout in the kit.
ASAP7_DIR     := $(FLOW_HOME)/platforms/asap7
GDS_LEFS      := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(ASAP7_DIR)/lef/fakeram_256x64.lef \
                 $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS     := $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_EMPTY_OK  := fake.*

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def scripts/stream_gds.py
	klayout -zz \
	    -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(abspath $(GDS_LEFS))" \
	    -rd in_def=$(abspath $<) \
	    -rd gds_files="$(abspath $(GDS_CELLS))" \
	    -rd top=dpd \
	    -rd out_gds=$(abspath $@) \
	    -rd allow_empty='$(GDS_EMPTY_OK)' \
	    -r scripts/stream_gds.py 2>&1 | tee $(FLOW_BUILD)/logs/final_gds.log

gds: $(FLOW_BUILD)/final.gds

flow-route: $(FLOW_BUILD)/final.gds clock-report

# ============================================================================
# Clock report
# ============================================================================

# Insertion and crossing skew of a database, one corner a session. The
# report gives functional crossings apart from the shift-only ones through
# the lockup latches; the clock tree stages use the procedures alone.
CLOCK_ODB ?= $(FLOW_BUILD)/final.odb
CLOCK_TAG  = $(basename $(notdir $(CLOCK_ODB)))
CLOCK_REPORT_RUN := scripts/clock_report_modes.tcl
CLOCK_NEW_FLOPS  ?=

clock-report: $(CLOCK_ODB) $(CLOCK_REPORT) $(CLOCK_REPORT_RUN)
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	status=0; \
	for corner in slow fast; do \
	    CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$$corner FLOW_BUILD=$(FLOW_BUILD) CLOCK_NEW_FLOPS=$(CLOCK_NEW_FLOPS) \
	    CLOCK_REPORT=$(FLOW_BUILD)/reports/$(CLOCK_TAG).clock_$$corner.txt \
	        $(OPENROAD_RUN) $(CLOCK_REPORT_RUN) > $(FLOW_BUILD)/logs/clock_$(CLOCK_TAG)_$$corner.log 2>&1 \
	        || status=1; \
	    cat $(FLOW_BUILD)/reports/$(CLOCK_TAG).clock_$$corner.txt || status=1; \
	done; \
	exit $$status

# The report must fail on targets tighter than any tree meets
CLOCK_CASE := $(FLOW_BUILD)/tests/clock_tight_targets

clock-report-fails: $(CLOCK_ODB) $(CLOCK_REPORT) $(CLOCK_REPORT_RUN) tests/cases/clock_tight_targets.tcl
	@mkdir -p $(CLOCK_CASE)
	if CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=slow FLOW_BUILD=$(FLOW_BUILD) CLOCK_NEW_FLOPS=$(CLOCK_NEW_FLOPS) \
	    CLOCK_TARGETS=tests/cases/clock_tight_targets.tcl CLOCK_REPORT=$(CLOCK_CASE)/report.txt \
	    $(OPENROAD_RUN) $(CLOCK_REPORT_RUN) > $(CLOCK_CASE)/check.log 2>&1; then \
	    echo "clock_report passed targets that no tree meets"; exit 1; fi
	grep "CHECK MISS: clk_f mean insertion" $(CLOCK_CASE)/report.txt
	grep "CHECK MISS: clk_f/clk_h crossing skew" $(CLOCK_CASE)/report.txt
	$(if $(CLOCK_NEW_FLOPS),grep "CHECK MISS: new flop" $(CLOCK_CASE)/report.txt)
	grep "CLOCK REPORT FAIL" $(CLOCK_CASE)/report.txt
