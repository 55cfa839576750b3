# ----------------------------------------------------------------------------
# scan.mk : scan chain flush of the final netlist
# ----------------------------------------------------------------------------

# ============================================================================
# Scan flush
# ============================================================================

SCAN_FLUSH   := scripts/scan_flush.py
SCAN_NETLIST  = $(FLOW_BUILD)/final.v
SCAN_CHAINS   = $(FLOW_BUILD)/reports/scan_chains.txt
SCAN_LOG      = $(FLOW_BUILD)/logs/scan_flush.log
SCAN_WORK     = build/scan/$(notdir $(FLOW_BUILD))
SCAN_JOBS    ?= $(NUM_CORES)
SCAN_CASES   := skip cross swap

.PHONY: scan-flush scan-flush-fails

# The netlist is no prerequisite, so that a flush never starts the routing
# stages. The script fails when the netlist or the chain report is missing.
scan-flush:
	@mkdir -p $(dir $(SCAN_LOG))
	python3 $(SCAN_FLUSH) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --work $(SCAN_WORK)/flush --jobs $(SCAN_JOBS) 2>&1 | tee $(SCAN_LOG)
	grep -q "^SCAN FLUSH PASS" $(SCAN_LOG)

# Each broken netlist must fail on a chain and not in the set-up. The skip
# and cross cases test the flush itself, the swap case the stitch order.
scan-flush-fails:
	for case in $(SCAN_CASES); do \
	    dir=$(SCAN_WORK)/cases/$$case; \
	    python3 tests/scan/break_chain.py --case $$case \
	        --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $$dir/final.v; \
	    extra=$$([ $$case = swap ] || echo --no-order); \
	    if python3 $(SCAN_FLUSH) --netlist $$dir/final.v --chains $(SCAN_CHAINS) $$extra \
	        --work $$dir --jobs $(SCAN_JOBS) > $$dir/check.log 2>&1; then \
	        echo "scan flush passed the $$case case"; exit 1; fi; \
	    grep "^SCAN FLUSH FAIL: chain" $$dir/check.log; \
	done
