# ----------------------------------------------------------------------------
# formal_1_3.mk : mutant proofs on the release 1.3 copy
# ----------------------------------------------------------------------------

# ============================================================================
# Proofs
# ============================================================================

FORMAL_1_3_BUILD    ?= build/formal_1_3
FORMAL_TIMEOUT      ?= 300
TAG_1_3_PROOF       := tests/formal/tag_reset_1_3.sby
TAG_1_3_FILES       := $(TAG_1_3_PROOF) tests/formal/tag_cone.ys tests/formal/tag_reset_check_1_3.sv
INT2_1_3_SOURCE      = $(ECO3_SRC)/rtl/halfband_interpolator.sv
TAG_1_3_SOURCE       = $(ECO3_SRC)/rtl/correction_path.sv

.PHONY: formal-1.3 formal-1.3-fails formal-1.3-int2-source formal-1.3-tag-reset

formal-1.3: formal-1.3-int2-source formal-1.3-tag-reset

# The INT2 proof of the formal target stands for the copy only while the
# copy's interpolator is the RTL's own
formal-1.3-int2-source: $(ECO3_DESIGN)
	cmp $(INT2_1_3_SOURCE) rtl/halfband_interpolator.sv

# tag_stage[2] loaded while reset is applied, at the minimum reset length.
# The proof names its files itself, so it is first held to the copy that
# make writes.
formal-1.3-tag-reset: $(ECO3_DESIGN) $(TAG_1_3_FILES)
	@mkdir -p $(FORMAL_1_3_BUILD)
	grep -qx "$(TAG_1_3_SOURCE)" $(TAG_1_3_PROOF)
	timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_1_3_BUILD)/tag_reset_proof $(TAG_1_3_PROOF) proof
	test -f $(FORMAL_1_3_BUILD)/tag_reset_proof/PASS

# ============================================================================
# Changes that must fail
# ============================================================================

# A reset of one clk_q edge leaves the mutant's tag_stage[2] to be read. It
# must end in a failed proof, not in an error or a time-out.
formal-1.3-fails: $(ECO3_DESIGN) $(TAG_1_3_FILES)
	@mkdir -p $(FORMAL_1_3_BUILD)
	grep -qx "$(TAG_1_3_SOURCE)" $(TAG_1_3_PROOF)
	if timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_1_3_BUILD)/tag_reset_short $(TAG_1_3_PROOF) short_reset; then \
	    echo "tag reset proof passed on the 1.3 copy with a reset of one clk_q edge"; exit 1; fi
	test -f $(FORMAL_1_3_BUILD)/tag_reset_short/FAIL
