# ==============================================================================
# pair_checks.mk: scan flush and grid drop of the pair tile
# ==============================================================================

POPPY  ?= poppy
LAYPNR ?= laypnr

# ------------------------------------------------------------------------------
# Scan shift simulation through the pair tile
# ------------------------------------------------------------------------------

# Each chain runs through the packer's chain of its number, then the
# derivative's, then the tile's own flops. Each block is the layout that its
# sign-off run judged. PAIR_SCAN_DEF may name an earlier stage of the tile's
# layout once its chains are stitched.
PAIR_SCAN_DEF        ?= build/pair/flow/12_final.def
PAIR_SCAN_DIR         = $(CHECKS_DIR)/pair_scan
PAIR_SCAN_BLOCKS     := u_packer u_packer_l8
pair_scan_def_u_packer    := build/signoff/huffman_packer_eco/layout/final.def
pair_scan_def_u_packer_l8 := build/signoff/huffman_packer_l8/layout/final.def
pair_scan_lef_u_packer    := views/eco/huffman_packer.lef
pair_scan_lef_u_packer_l8 := views/l8/huffman_packer_l8.lef

PAIR_SCAN_LEFS       = $(foreach block,$(PAIR_SCAN_BLOCKS),$(pair_scan_lef_$(block)))
PAIR_SCAN_NETLISTS   = $(foreach block,$(PAIR_SCAN_BLOCKS),$(PAIR_SCAN_DIR)/$(block).v)
PAIR_SCAN_TRACE      = python3 tests/scan/trace_chains.py \
    $(foreach block,$(PAIR_SCAN_BLOCKS),--block $(block)=$(PAIR_SCAN_DIR)/$(block).v)
PAIR_SCAN_SIMULATION = env POPPY=$(POPPY) SCAN_TOP=packer_pair_tile SCAN_DEFINES=SCAN_L8_PORTS \
    SCAN_BLOCKS="$(PAIR_SCAN_NETLISTS)" tools/checks/scan.sh
PAIR_SCAN_SOURCE     = tile $(PAIR_SCAN_DEF) with u_packer from $(pair_scan_def_u_packer) and u_packer_l8 from \
    $(pair_scan_def_u_packer_l8)

# Every layout is written again on each run, so that no netlist of an
# earlier layout is simulated.
define pair_scan_netlists
	@rm -rf $(PAIR_SCAN_DIR)
	@mkdir -p $(PAIR_SCAN_DIR)
	@for file in $(PAIR_SCAN_DEF) $(PAIR_SCAN_LEFS) $(foreach block,$(PAIR_SCAN_BLOCKS),$(pair_scan_def_$(block))); do \
	    test -f $$file || { echo "scan FAIL: no file $$file"; exit 1; }; done
	$(call tile_scan_write,$(PAIR_SCAN_DEF),$(PAIR_SCAN_DIR)/tile.v,$(PAIR_SCAN_DIR)/tile_to_verilog.log,"$(PAIR_SCAN_LEFS)")
	$(call tile_scan_write,$(pair_scan_def_u_packer),$(PAIR_SCAN_DIR)/u_packer.v,$(PAIR_SCAN_DIR)/u_packer_to_verilog.log)
	$(call tile_scan_write,$(pair_scan_def_u_packer_l8),$(PAIR_SCAN_DIR)/u_packer_l8.v,$(PAIR_SCAN_DIR)/u_packer_l8_to_verilog.log)
endef

.PHONY: pair-check-scan pair-check-scan-bad
# The traced chains of a passed flush stay beside the check's folder for
# the integration notes, since the planted faults write that folder again.
PAIR_SCAN_CHAINS = $(CHECKS_DIR)/pair_scan_chains.txt

pair-check-scan: checks-models
	@rm -f $(PAIR_SCAN_CHAINS)
	$(pair_scan_netlists)
	$(call checks_run,scan,$(PAIR_SCAN_TRACE) $(PAIR_SCAN_DIR)/tile.v $(PAIR_SCAN_DIR)/chains.txt)
	$(call checks_run,scan,$(PAIR_SCAN_SIMULATION) $(PAIR_SCAN_DIR)/sim $(CHECKS_MODELS) \
	    $(PAIR_SCAN_DIR)/tile.v $(PAIR_SCAN_DIR)/chains.txt "$(PAIR_SCAN_SOURCE)")
	cp $(PAIR_SCAN_DIR)/chains.txt $(PAIR_SCAN_CHAINS)

# Copies of the tile's netlist, one with the scan enable of a tile flop tied
# low, which traces but does not shift, and one with its scan input tied
# low, which cuts its chain, then a copy of the derivative's netlist with
# the scan enable of one of its flops tied low
pair-check-scan-bad: checks-models
	$(pair_scan_netlists)
	python3 tests/cases/check_scan/tie_enable.py $(PAIR_SCAN_DIR)/tile.v $(PAIR_SCAN_DIR)/enable/tile.v --pin SE
	$(PAIR_SCAN_TRACE) $(PAIR_SCAN_DIR)/enable/tile.v $(PAIR_SCAN_DIR)/enable/chains.txt
	$(call checks_expect_fail,pair-check-scan-bad-enable,$(PAIR_SCAN_SIMULATION) $(PAIR_SCAN_DIR)/enable/sim \
	    $(CHECKS_MODELS) $(PAIR_SCAN_DIR)/enable/tile.v $(PAIR_SCAN_DIR)/enable/chains.txt "$(PAIR_SCAN_SOURCE)",chains wrong)
	python3 tests/cases/check_scan/tie_enable.py $(PAIR_SCAN_DIR)/tile.v $(PAIR_SCAN_DIR)/cut/tile.v --pin SI
	$(call checks_expect_fail,pair-check-scan-bad-cut,$(PAIR_SCAN_TRACE) $(PAIR_SCAN_DIR)/cut/tile.v \
	    $(PAIR_SCAN_DIR)/cut/chains.txt,chain [0-9]+: SI of .* is tied to 0)
	python3 tests/cases/check_scan/tie_enable.py $(PAIR_SCAN_DIR)/u_packer_l8.v $(PAIR_SCAN_DIR)/block/u_packer_l8.v --pin SE
	python3 tests/scan/trace_chains.py --block u_packer=$(PAIR_SCAN_DIR)/u_packer.v \
	    --block u_packer_l8=$(PAIR_SCAN_DIR)/block/u_packer_l8.v $(PAIR_SCAN_DIR)/tile.v $(PAIR_SCAN_DIR)/block/chains.txt
	$(call checks_expect_fail,pair-check-scan-bad-block,env POPPY=$(POPPY) SCAN_TOP=packer_pair_tile \
	    SCAN_DEFINES=SCAN_L8_PORTS SCAN_BLOCKS="$(PAIR_SCAN_DIR)/u_packer.v $(PAIR_SCAN_DIR)/block/u_packer_l8.v" \
	    tools/checks/scan.sh $(PAIR_SCAN_DIR)/block/sim $(CHECKS_MODELS) $(PAIR_SCAN_DIR)/tile.v \
	    $(PAIR_SCAN_DIR)/block/chains.txt "$(PAIR_SCAN_SOURCE)",chains wrong)

# ------------------------------------------------------------------------------
# Static drop of the pair tile's own grid
# ------------------------------------------------------------------------------

# One session a corner. Neither block draws current there, since its own
# feed points supply it; each block's drop is that of its own runs. The
# table also holds the tile's drop next to each block's joins.
PAIR_DROP_DIR := build/pair/drop

$(PAIR_DROP_DIR)/SS.tsv $(PAIR_DROP_DIR)/TT.tsv $(PAIR_DROP_DIR)/FF.tsv: $(PAIR_DROP_DIR)/%.tsv: build/pair/flow/12_final.odb \
        build/pair/flow/packer_pair_tile.spef scripts/tile_drop.tcl $(PAIR_BLOCK_FILES) \
        build/pair/flow/reports/3_feed_points.txt build/pair/flow/reports/3_block_joins.txt
	@mkdir -p $(@D)
	TILE_LAYOUT=build/pair/flow TILE_TOP=packer_pair_tile STACK_DIR=$(STACK_DIR) BLOCKS="$(PAIR_BLOCKS)" \
	    SDC=constraints/pair_func.sdc CORNER=$* SUPPLY=$(call tile_drop_supply,$*) \
	    FEEDS=build/pair/flow/reports/3_feed_points.txt JOINS=build/pair/flow/reports/3_block_joins.txt \
	    ACTIVITY=$(TILE_DROP_ACTIVITY) OUTPUT=$@.new \
	    $(LAYPNR) -threads 4 -no_splash -exit scripts/tile_drop.tcl > $(@:.tsv=.log) 2>&1 \
	    || { tail -n 5 $(@:.tsv=.log); exit 1; }
	mv $@.new $@
