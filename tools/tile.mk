# ==============================================================================
# tile.mk: gatesyn and laypnr rules of the packer tile
# ==============================================================================

TILE_DIR          := build/tile
TILE_SRC          := $(TILE_DIR)/src
TILE_LAYOUT_DIR   := $(TILE_DIR)/flow
TILE_SYNTH_DIR    := $(TILE_DIR)/synth
TILE_SYNTH_NETLIST = $(TILE_SYNTH_DIR)/packer_tile.v
TILE_SDC          := constraints/tile_func_1200.sdc
TILE_BLOCK_VIEWS  := views/eco
TILE_BLOCK_FILES   = $(TILE_BLOCK_VIEWS)/huffman_packer.lef \
                     $(patsubst %,$(TILE_BLOCK_VIEWS)/huffman_packer_%.lib,ss tt ff)
TILE_INSERTION    := $(TILE_DIR)/block_insertion_SS.tsv

# ------------------------------------------------------------------------------
# Synthesis of the tile's own logic
# ------------------------------------------------------------------------------

# The packer stays a black box, read by its slow model. The wrappers of the
# clock gate and the reset synchronizer are the patched copy's, which equal
# the base's.
TILE_RTL_FILES = $(ECO_SRC)/rtl/clock_gate.v $(ECO_SRC)/rtl/reset_sync.v $(sort $(wildcard tile/rtl/*.v))

.PHONY: tile-synth
tile-synth: $(TILE_SYNTH_NETLIST)

$(TILE_SYNTH_NETLIST): tools/synth_tile.tcl $(TILE_SDC) $(TILE_BLOCK_FILES) $(ECO_SRC)/design.json $(wildcard tile/rtl/*.v)
	rm -rf $(TILE_SYNTH_DIR)
	mkdir -p $(TILE_SYNTH_DIR)
	$(GATESYN) tools/synth_tile.tcl $(TILE_SDC) $(TILE_SYNTH_DIR) $(TILE_BLOCK_VIEWS)/huffman_packer_ss.lib \
	    $(TILE_BLOCK_VIEWS)/huffman_packer.lef $(TILE_RTL_FILES) > $(TILE_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 20 $(TILE_SYNTH_DIR)/synth.log; exit 1; }
	cat $(TILE_SYNTH_DIR)/summary.txt

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

tile_env = FLOW_BUILD=$(TILE_LAYOUT_DIR) STACK_DIR=$(STACK_DIR) BLOCK_VIEWS=$(TILE_BLOCK_VIEWS) \
    NETLIST=$(TILE_SYNTH_NETLIST) SDC=$(TILE_SDC) BLOCK_INSERTION=$(TILE_INSERTION)

# tile_stage NAME SCRIPT PREVIOUS INPUTS: a stage reruns when its script,
# the tile's settings, its inputs or the previous stage's DEF change in
# content. Stages that time the tile take the block's views as inputs.
define tile_stage
$(TILE_LAYOUT_DIR)/$(1).odb: $(call content,flow/$(2).tcl flow/tile_load.tcl flow/tile_settings.tcl \
        $(if $(3),$(TILE_LAYOUT_DIR)/$(3).def) $(4)) $(STACK_DIR)/check.txt
	@mkdir -p $(TILE_LAYOUT_DIR)/logs $(TILE_LAYOUT_DIR)/reports
	@rm -f $(TILE_LAYOUT_DIR)/$(1).odb $(TILE_LAYOUT_DIR)/$(1).def
	@echo "tile: $(1)"
	@$(tile_env) $(LAYOUT_RUN) flow/$(2).tcl > $(TILE_LAYOUT_DIR)/logs/$(1).log 2>&1 \
	    || { grep -E "ERROR|^Error" $(TILE_LAYOUT_DIR)/logs/$(1).log | head -n 20; exit 1; }
	@test -f $(TILE_LAYOUT_DIR)/$(1).def

$(TILE_LAYOUT_DIR)/$(1).def: $(TILE_LAYOUT_DIR)/$(1).odb ;
endef

$(eval $(call tile_stage,1_floorplan,tile_floorplan,,$(TILE_SYNTH_NETLIST) $(TILE_SDC) $(TILE_BLOCK_FILES)))
$(eval $(call tile_stage,2_scan_swap,tile_scan_swap,1_floorplan))
$(eval $(call tile_stage,3_power_grid,tile_power_grid,2_scan_swap))
$(eval $(call tile_stage,4_global_place,tile_global_place,3_power_grid,$(TILE_SDC) $(TILE_BLOCK_FILES)))
$(eval $(call tile_stage,5_scan_stitch,tile_scan_stitch,4_global_place))
$(eval $(call tile_stage,6_placed,tile_repair,5_scan_stitch,$(TILE_SDC) $(TILE_BLOCK_FILES)))
$(eval $(call tile_stage,7_cts,tile_cts,6_placed,$(TILE_SDC) $(TILE_INSERTION) $(TILE_BLOCK_FILES)))
$(eval $(call tile_stage,8_groute,tile_global_route,7_cts,$(TILE_SDC) $(TILE_BLOCK_FILES)))
$(eval $(call tile_stage,9_route,tile_route,8_groute,$(TILE_SDC) $(TILE_BLOCK_FILES)))
$(eval $(call tile_stage,10_eco,tile_eco,9_route,$(TILE_SDC) $(TILE_BLOCK_FILES)))
$(eval $(call tile_stage,11_fill,tile_fill,10_eco))
$(eval $(call tile_stage,12_final,tile_finish,11_fill,$(TILE_SDC) $(TILE_BLOCK_FILES)))

$(TILE_LAYOUT_DIR)/packer_tile.v $(TILE_LAYOUT_DIR)/packer_tile.spef: $(TILE_LAYOUT_DIR)/12_final.odb ;

.PHONY: tile-place tile-cts tile-layout
tile-place: $(TILE_LAYOUT_DIR)/6_placed.def
tile-cts: $(TILE_LAYOUT_DIR)/7_cts.def
tile-layout: $(TILE_LAYOUT_DIR)/12_final.def

# ------------------------------------------------------------------------------
# Trial of the drop with the blocks' feed points
# ------------------------------------------------------------------------------

# A copy of a tile's final DEF with the tile's M7 drawn onto each block's
# M7 supply pins, so that a drop run outside the release flow can take the
# blocks' feed points (runs/tile-03.rst). The tile's databases stay as they
# are. ir_trial DIR LAYOUT_DIR ENV: the packer tile and the pair tile.
define ir_trial
$(1)/ir_trial/12_final.def: $(2)/12_final.odb flow/tile_ir_trial.tcl
	@mkdir -p $$(@D)
	@$$($(3)) TRIAL_DEF=$$@.new TRIAL_REPORT=$$(@D)/block_pins.txt \
	    $$(LAYOUT_RUN) flow/tile_ir_trial.tcl > $$(@D)/trial.log 2>&1 \
	    || { grep -E "ERROR|^Error" $$(@D)/trial.log | head -n 20; exit 1; }
	@grep "^trial:" $$(@D)/trial.log
	@mv $$@.new $$@
endef

$(eval $(call ir_trial,$(TILE_DIR),$(TILE_LAYOUT_DIR),tile_env))
$(eval $(call ir_trial,$(PAIR_DIR),$(PAIR_LAYOUT_DIR),pair_env))

.PHONY: tile-ir-trial pair-ir-trial
tile-ir-trial: $(TILE_DIR)/ir_trial/12_final.def
pair-ir-trial: $(PAIR_DIR)/ir_trial/12_final.def

# ------------------------------------------------------------------------------
# Static drop of the tile's own grid
# ------------------------------------------------------------------------------

# One session a grade and corner, as in 833-SS. The block draws no current
# there, since its own feed points supply it; its drop is that of its runs.
# The table also holds the tile's drop next to the block's joins.
TILE_DROP_ACTIVITY := 0.5
tile_drop_supply    = $(if $(filter SS,$(1)),0.63,$(if $(filter TT,$(1)),0.70,0.77))
tile_drop_sdc       = $(if $(filter 833,$(1)),constraints/tile_func_1200.sdc,constraints/tile_func.sdc)

$(TILE_DIR)/drop/%.tsv: $(TILE_LAYOUT_DIR)/12_final.odb $(TILE_LAYOUT_DIR)/packer_tile.spef scripts/tile_drop.tcl \
        $(TILE_BLOCK_FILES) $(TILE_LAYOUT_DIR)/reports/3_feed_points.txt $(TILE_LAYOUT_DIR)/reports/3_block_joins.txt
	@mkdir -p $(@D)
	TILE_LAYOUT=$(TILE_LAYOUT_DIR) STACK_DIR=$(STACK_DIR) BLOCK_VIEWS=$(TILE_BLOCK_VIEWS) \
	    SDC=$(call tile_drop_sdc,$(firstword $(subst -, ,$*))) CORNER=$(lastword $(subst -, ,$*)) \
	    SUPPLY=$(call tile_drop_supply,$(lastword $(subst -, ,$*))) \
	    FEEDS=$(TILE_LAYOUT_DIR)/reports/3_feed_points.txt JOINS=$(TILE_LAYOUT_DIR)/reports/3_block_joins.txt \
	    ACTIVITY=$(TILE_DROP_ACTIVITY) OUTPUT=$@.new \
	    $(LAYPNR) -threads 4 -no_splash -exit scripts/tile_drop.tcl > $(@:.tsv=.log) 2>&1 \
	    || { tail -n 5 $(@:.tsv=.log); exit 1; }
	mv $@.new $@
