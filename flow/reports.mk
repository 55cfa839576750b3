# ----------------------------------------------------------------------------
# reports.mk : path excerpts, unit and congestion pictures, power by unit
# ----------------------------------------------------------------------------

REPORTS_DIR     ?= $(FLOW_BUILD)/reports
RUNS_DIR        ?= runs
REPORTS_RUN     ?= $(notdir $(FLOW_BUILD))
REPORTS_THREADS ?= 3
SIGNOFF_OUT     ?= build/signoff/dpd
SIGNOFF_CONFIG  ?= signoff/dpd.toml
REPORTS_OPENROAD = openroad -no_init -no_splash -exit -threads $(REPORTS_THREADS)

# The databases are no prerequisites, so that a report never starts the flow.
# The scripts fail when an input is missing.
.PHONY: path-report unit-map unit-images power-breakdown power-breakdown-fails pin-map

# ============================================================================
# Worst paths
# ============================================================================

# One session per mode and corner, on the final database and its SPEF
PATH_SESSIONS := func:slow func:fast shift:fast
PATH_SPEF     ?= $(FLOW_BUILD)/eco_shift.after.spef
PATH_FILES    := paths_func_SS.txt paths_func_FF.txt paths_shift_FF.txt path_classes.txt

path-report:
	@mkdir -p $(REPORTS_DIR) $(RUNS_DIR)
	for session in $(PATH_SESSIONS); do \
	    mode=$${session%:*}; corner=$${session#*:}; \
	    FLOW_BUILD=$(FLOW_BUILD) PATH_MODE=$$mode PATH_CORNER=$$corner PATH_SPEF=$(PATH_SPEF) \
	    PATH_OUT=$(REPORTS_DIR) $(REPORTS_OPENROAD) scripts/path_report.tcl \
	        > $(REPORTS_DIR)/path_report_$${mode}_$${corner}.log 2>&1 \
	        || { tail -n 20 $(REPORTS_DIR)/path_report_$${mode}_$${corner}.log; exit 1; }; \
	done
	python3 scripts/path_classes.py --setup $(REPORTS_DIR)/classes_func_SS.tsv \
	    --hold $(REPORTS_DIR)/classes_func_FF.tsv --out $(REPORTS_DIR)/path_classes.txt
	for file in $(PATH_FILES); do cp $(REPORTS_DIR)/$$file $(RUNS_DIR)/$$file; done

# ============================================================================
# Units and clock domains of the final database
# ============================================================================

UNIT_MAP := $(REPORTS_DIR)/unit_map.tsv

unit-map:
	@mkdir -p $(REPORTS_DIR)
	FLOW_BUILD=$(FLOW_BUILD) UNIT_MAP=$(UNIT_MAP) $(REPORTS_OPENROAD) scripts/unit_map.tcl \
	    2>&1 | tee $(REPORTS_DIR)/unit_map.log | grep "UNIT MAP\|FLOW ERROR"

# ============================================================================
# Pictures
# ============================================================================

# Placement coloured by unit, and global routing usage above the routed
# layout as layout-image draws it
CONGESTION_MAP := $(REPORTS_DIR)/congestion_map.tsv

unit-images: unit-map
	@mkdir -p $(RUNS_DIR)
	python3 scripts/report_images.py placement --map $(UNIT_MAP) --run $(REPORTS_RUN) \
	    --out $(REPORTS_DIR)/placement_units.png --places $(REPORTS_DIR)/unit_places.txt
	FLOW_BUILD=$(FLOW_BUILD) CONGESTION_MAP=$(CONGESTION_MAP) $(REPORTS_OPENROAD) scripts/congestion_map.tcl \
	    2>&1 | tee $(REPORTS_DIR)/congestion_map.log | grep "CONGESTION MAP\|FLOW ERROR"
	klayout -zz -r scripts/layout_image.py -rd layout=$(FLOW_BUILD)/final.gds -rd out=$(REPORTS_DIR)/layout.png
	python3 scripts/report_images.py congestion --congestion $(CONGESTION_MAP) --map $(UNIT_MAP) \
	    --routed $(REPORTS_DIR)/layout.png --run $(REPORTS_RUN) --out $(REPORTS_DIR)/congestion.png
	cp $(REPORTS_DIR)/placement_units.png $(REPORTS_DIR)/congestion.png $(RUNS_DIR)/

# ============================================================================
# Power by unit and clock domain
# ============================================================================

POWER_TABLE := $(SIGNOFF_OUT)/power/instances.tsv

power-breakdown: unit-map
	@mkdir -p $(RUNS_DIR)
	python3 scripts/power_breakdown.py --power $(POWER_TABLE) --report $(SIGNOFF_OUT)/report.json \
	    --map $(UNIT_MAP) --config $(SIGNOFF_CONFIG) --out $(REPORTS_DIR)/power_breakdown.txt
	cp $(REPORTS_DIR)/power_breakdown.txt $(RUNS_DIR)/

# A power table cut off in the middle of a line must fail on that line
POWER_CASE := $(REPORTS_DIR)/tests/power_truncated

power-breakdown-fails: unit-map
	@mkdir -p $(POWER_CASE)
	head -n 20000 $(POWER_TABLE) > $(POWER_CASE)/instances.tsv
	sed -n 20001p $(POWER_TABLE) | cut -c 1-12 | tr -d '\n' >> $(POWER_CASE)/instances.tsv
	if python3 scripts/power_breakdown.py --power $(POWER_CASE)/instances.tsv --report $(SIGNOFF_OUT)/report.json \
	    --map $(UNIT_MAP) --config $(SIGNOFF_CONFIG) --out $(POWER_CASE)/power_breakdown.txt \
	    > $(POWER_CASE)/check.log 2>&1; then \
	    echo "power_breakdown passed a truncated power table"; exit 1; fi
	grep "POWER BREAKDOWN FAIL: .*instances.tsv line [0-9]*: " $(POWER_CASE)/check.log

# ============================================================================
# Pin map
# ============================================================================

pin-map:
	@mkdir -p $(REPORTS_DIR) $(RUNS_DIR)
	PIN_ODB=$(FLOW_BUILD)/final.odb PIN_MAP=$(REPORTS_DIR)/pin_map.txt $(REPORTS_OPENROAD) scripts/pin_map.tcl
	cp $(REPORTS_DIR)/pin_map.txt $(RUNS_DIR)/
