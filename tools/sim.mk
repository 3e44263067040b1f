# ==============================================================================
# sim.mk: simulator rules for the testbench and its own checks
# ==============================================================================

PYTHON    ?= python3
SIM_BUILD ?= build/tb

.PHONY: cases sim sim-verilator lanes8 latency eco-latency latency-bad mutant-lanes8

# ------------------------------------------------------------------------------
# Cases from the reference model
# ------------------------------------------------------------------------------

cases:
	$(PYTHON) model/make_cases.py

# ------------------------------------------------------------------------------
# Every run of design.json, in each simulator
# ------------------------------------------------------------------------------

sim:
	tools/sim/run_bench.sh poppy $(SIM_BUILD)/poppy

sim-verilator:
	tools/sim/run_bench.sh verilator $(SIM_BUILD)/verilator

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

lanes8:
	tests/lanes8/lanes8_rtl.sh $(SIM_BUILD)/lanes8/rtl
	tools/sim/run_bench.sh poppy $(SIM_BUILD)/lanes8 --rtl-dir $(SIM_BUILD)/lanes8/rtl --lanes 8

# The level's top, lane count, RTL, design description and cases (see
# checks.mk)
latency:
	tools/sim/run_latency.sh $(SIM_BUILD)/latency --top $(TOP) --lanes $(LEVEL_LANES) --rtl-dir $(LEVEL_RTL) \
	    --design $(LEVEL_DESIGN) --cases $(LEVEL_CASES)

# The same measurement on the patched copy of the ECO
eco-latency: $(ECO_SRC)/design.json
	tools/sim/run_latency.sh $(SIM_BUILD)/eco_latency --rtl-dir $(ECO_SRC)/rtl --design $(ECO_SRC)/design.json \
	    --cases $(ECO_SRC)/tests/cases

# The bench at the other lane count must stop on the port width, and a limit
# of 5 cycles, below the shortest path to the accumulator, must fail.
LATENCY_BAD   = $(SIM_BUILD)/latency_bad
latency_level = tools/sim/run_latency.sh $(LATENCY_BAD)/$(1) --top $(TOP) --rtl-dir $(LEVEL_RTL) \
    --design $(LEVEL_DESIGN) --cases $(LEVEL_CASES) $(2)

latency-bad:
	$(call checks_expect_fail,latency-bad-lanes,$(call latency_level,lanes,--lanes $(LEVEL_OTHER_LANES)),lit_data has [0-9]+ bits)
	$(call checks_expect_fail,latency-bad-limit,$(call latency_level,limit,--lanes $(LEVEL_LANES) --limit 5),max [0-9]+ cycles. limit 5)

# ------------------------------------------------------------------------------
# Surviving rotate mutant at 8 lanes
# ------------------------------------------------------------------------------

MUTANT_LANES8_DIR   := $(SIM_BUILD)/mutant_lanes8
MUTANT_LANES8_BENCH := tools/sim/run_bench.sh poppy $(MUTANT_LANES8_DIR) --rtl-dir $(MUTANT_LANES8_DIR)/rtl --lanes 8

# The patched copy must fail the bench on the tail word of a page whose
# last beat starts at bit 63 of a half (slots 30 and 31 at 8 lanes).
mutant-lanes8:
	rm -rf $(MUTANT_LANES8_DIR)
	tests/lanes8/lanes8_rtl.sh $(MUTANT_LANES8_DIR)/rtl
	patch -s -p1 --fuzz=0 -d $(MUTANT_LANES8_DIR) < tests/cases/mutant_rotate/rotate_bit234.patch
	! cmp -s rtl/merge_unit.v $(MUTANT_LANES8_DIR)/rtl/merge_unit.v
	$(call checks_expect_fail,mutant-lanes8,$(MUTANT_LANES8_BENCH),slot 3[01] word [0-9]+: bits above the packed length)

CI_TARGETS += latency-bad mutant-lanes8
