# ----------------------------------------------------------------------------
# formal.mk : equivalence proofs of mutants the bench cannot see
# ----------------------------------------------------------------------------

# ============================================================================
# Proofs
# ============================================================================

FORMAL_BUILD   ?= build/formal
FORMAL_TIMEOUT ?= 300
INT2_SOURCE    := rtl/halfband_interpolator.sv
INT2_PROOF     := tests/formal/int2_rounding.tcl
TAG_PROOF      := tests/formal/tag_reset.sby
TAG_FILES      := $(TAG_PROOF) tests/formal/tag_cone.ys tests/formal/tag_reset_check.sv

.PHONY: formal formal-fails formal-int2-bit1 formal-tag-reset

formal: formal-int2-bit1 formal-tag-reset

# INT2 copy with bit N of the I sum cleared ahead of the rounding constant.
# The copy must differ from the RTL, so that a changed line never passes as
# a proof.
$(FORMAL_BUILD)/halfband_interpolator_bit%.sv: $(INT2_SOURCE)
	@mkdir -p $(dir $@)
	sed -e "/22'sd8;/s/assign sum = \(.*\) + 22'sd8;/assign sum = ((\1) \& ~(22'(part) << $*)) + 22'sd8;/" $< > $@
	! cmp -s $< $@

formal-int2-bit1: $(FORMAL_BUILD)/halfband_interpolator_bit1.sv $(INT2_PROOF)
	MUTANT=$< timeout $(FORMAL_TIMEOUT) yosys -q -l $(FORMAL_BUILD)/int2_bit1.log -c $(INT2_PROOF)
	grep -q "Equivalence successfully proven" $(FORMAL_BUILD)/int2_bit1.log

# tag_stage[2] loaded while reset is applied, at the minimum reset length
formal-tag-reset: $(TAG_FILES)
	timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_BUILD)/tag_reset_proof $(TAG_PROOF) proof
	test -f $(FORMAL_BUILD)/tag_reset_proof/PASS

# ============================================================================
# Changes that must fail
# ============================================================================

# Bit 3 reaches the rounded result, and a reset of one clk_q edge leaves the
# mutant's tag_stage[2] to be read. Each must end in a failed proof, not in
# an error or a time-out.
formal-fails: $(FORMAL_BUILD)/halfband_interpolator_bit3.sv $(INT2_PROOF) $(TAG_FILES)
	if MUTANT=$< timeout $(FORMAL_TIMEOUT) yosys -q -l $(FORMAL_BUILD)/int2_bit3.log -c $(INT2_PROOF); then \
	    echo "INT2 proof passed with bit 3 cleared"; exit 1; fi
	grep -q "unproven \$$equiv cells in 'equiv_status -assert'" $(FORMAL_BUILD)/int2_bit3.log
	if timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_BUILD)/tag_reset_short $(TAG_PROOF) short_reset; then \
	    echo "tag reset proof passed with a reset of one clk_q edge"; exit 1; fi
	test -f $(FORMAL_BUILD)/tag_reset_short/FAIL
