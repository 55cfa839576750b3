# ----------------------------------------------------------------------------
# checks.mk : own checks of the 1228.8 MHz speed grade
# ----------------------------------------------------------------------------

GRADE_BUILD   ?= build/g1228
GRADE_NETLIST ?= $(GRADE_BUILD)/final.v
GRADE_SRC     ?= build/eco3/src
GRADE_HALF_NS ?= 0.406
GRADE_JOBS    ?= 4

GRADE_WORK    := $(GRADE_BUILD)/checks
GRADE_LATENCY := scripts/latency_sim.py
GRADE_RTL      = $(shell jq -r '.files[]' $(GRADE_SRC)/design.json)
GRADE_MODELS  := $(wildcard models/*.sv)

.PHONY: grade-latency-sim grade-latency-sim-fails grade-xprop grade-xprop-fault

# ============================================================================
# Latency of the final netlist
# ============================================================================

# The netlist is no prerequisite, so that the check never starts a flow
# stage. The script fails when the netlist is missing.
grade-latency-sim:
	python3 $(GRADE_LATENCY) --netlist $(GRADE_NETLIST) --half-ns $(GRADE_HALF_NS) \
	    --work $(GRADE_WORK)/latency/netlist --jobs $(GRADE_JOBS)
	grep -q "^LATENCY SIM PASS" $(GRADE_WORK)/latency/netlist/latency_sim.log

# A register added on every dout bit must fail on the latency, not in the
# set-up
grade-latency-sim-fails:
	python3 tests/grade/delay_dout.py --netlist $(GRADE_NETLIST) --out $(GRADE_WORK)/latency/fails/final.v
	if python3 $(GRADE_LATENCY) --netlist $(GRADE_WORK)/latency/fails/final.v --half-ns $(GRADE_HALF_NS) \
	    --work $(GRADE_WORK)/latency/fails --jobs $(GRADE_JOBS) > $(GRADE_WORK)/latency/fails/check.log 2>&1; then \
	    echo "latency simulation passed a netlist with dout one register late"; exit 1; fi
	grep "^LATENCY SIM FAIL: .*dout latency 83, specified 82" $(GRADE_WORK)/latency/fails/check.log

# ============================================================================
# Four-state check of the release 1.3 copy
# ============================================================================

GRADE_XPROP := $(GRADE_WORK)/xprop

$(GRADE_XPROP)/sim: $(GRADE_SRC)/design.json $(GRADE_RTL) $(GRADE_MODELS) tests/grade/dpd_xprop_tb.sv
	@mkdir -p $(GRADE_XPROP)
	iverilog -g2012 -o $@ -s dpd_xprop_tb $(GRADE_MODELS) $(GRADE_RTL) tests/grade/dpd_xprop_tb.sv

grade-xprop: $(GRADE_XPROP)/sim
	vvp -n $< +half_ns=$(GRADE_HALF_NS) > $(GRADE_XPROP)/xprop.log
	cat $(GRADE_XPROP)/xprop.log
	grep -q "^XPROP PASS" $(GRADE_XPROP)/xprop.log

# The same check without a reset must fail on unknown outputs
grade-xprop-fault: $(GRADE_XPROP)/sim
	vvp -n $< +half_ns=$(GRADE_HALF_NS) +skip_reset > $(GRADE_XPROP)/xprop_fault.log
	tail -n 3 $(GRADE_XPROP)/xprop_fault.log
	grep -q "^XPROP FAIL: [0-9]* unknown control outputs" $(GRADE_XPROP)/xprop_fault.log
