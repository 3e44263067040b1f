# ==============================================================================
# mutant.mk: equivalence of patched RTL copies to the RTL
# ==============================================================================

MUTANT_DIR     ?= build/mutant
MUTANT_CASES   := tests/cases/mutant_rotate
MUTANT_PATCHES := rotate_bit234 rotate_bit234_level7
MUTANT_BUDGET  ?= 1800
MUTANT_RUNS    := $(addprefix mutant-proof-,$(MUTANT_PATCHES))

.PHONY: mutant-proof mutant-proof-bad $(MUTANT_RUNS)

$(MUTANT_RUNS): EQ_BUDGET = $(MUTANT_BUDGET)

# ------------------------------------------------------------------------------
# Patched copy, synthesized as the RTL is
# ------------------------------------------------------------------------------

# diff exits 1 when the copy differs, and 2 when it cannot compare.
define mutant_synth
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)/synth
	cp -r rtl $(MUTANT_DIR)/$(1)/rtl
	patch -s -p1 --fuzz=0 -d $(MUTANT_DIR)/$(1) < $(MUTANT_CASES)/$(1).patch
	diff -rq rtl $(MUTANT_DIR)/$(1)/rtl > /dev/null; test $$? -eq 1
	SYNTH_TOP=$(TOP) $(GATESYN) tools/synth.tcl $(SYNTH_SDC) $(MUTANT_DIR)/$(1)/synth \
	    $(patsubst rtl/%,$(MUTANT_DIR)/$(1)/rtl/%,$(RTL_FILES)) > $(MUTANT_DIR)/$(1)/synth/synth.log 2>&1 \
	    || { tail -n 20 $(MUTANT_DIR)/$(1)/synth/synth.log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Proof against the clean RTL
# ------------------------------------------------------------------------------

# Only exit 0 passes. The reference is the unpatched RTL.
$(MUTANT_RUNS): mutant-proof-%:
	$(call mutant_synth,$*)
	$(call eq_run,$(MUTANT_DIR)/$*/synth/$(TOP).v,$(MUTANT_DIR)/$*/eq,$(MUTANT_DIR)/$*/synth)

mutant-proof: mutant-proof-rotate_bit234
	@echo "mutant-proof PASS: rotate_bit234 proved equal to the RTL"

# The level 7 patch changes packed bits, so its proof must end with a
# difference. No answer within the budget is not such an end.
mutant-proof-bad: MUTANT_BAD_LOG = $(MUTANT_DIR)/rotate_bit234_level7/eq/run.log
mutant-proof-bad:
	@mkdir -p $(MUTANT_DIR)
	@if $(MAKE) --no-print-directory mutant-proof-rotate_bit234_level7 > $(MUTANT_DIR)/bad.log 2>&1; then \
	    cat $(MUTANT_DIR)/bad.log; echo "mutant-proof-bad FAIL: the proof passed a changed design"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(MUTANT_BAD_LOG) \
	    || { cat $(MUTANT_DIR)/bad.log; echo "mutant-proof-bad FAIL: the proof failed, but found no difference"; exit 1; }
	@echo "mutant-proof-bad PASS: failed as it must: $$(grep -o 'Found difference for PO: [^ ]*' $(MUTANT_BAD_LOG) | head -n 1)"
