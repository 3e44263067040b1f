# ==============================================================================
# eco.mk: synthesis and layout rules of the metal-only ECO
# ==============================================================================

ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/huffman_packer.v
ECO_RTL_FILES      = $(sort $(wildcard $(ECO_SRC)/rtl/*.v))

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------

# The same script and constraints as the base, so that the ECO netlist is
# proved against what the base's synthesis makes of the patched RTL.
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SRC)/design.json tools/synth.tcl $(SYNTH_SDC)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_SDC) $(ECO_SYNTH_DIR) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/summary.txt

# ------------------------------------------------------------------------------
# Layout stages of the ECO on the frozen base
# ------------------------------------------------------------------------------

ECO_LAYOUT_DIR := $(ECO_DIR)/flow
ECO_BASE_DB    := $(LAYOUT_DIR)/14_final.odb
ECO_EDITS      := eco/no_gain_edits.tcl

eco_env = FLOW_BUILD=$(ECO_LAYOUT_DIR) STACK_DIR=$(STACK_DIR) ECO_BASE=$(ECO_BASE_DB) ECO_EDITS=$(ECO_EDITS) \
    SDC=$(LAYOUT_SDC) LAYOUT_HOOK=$(LAYOUT_HOOK) ECO_SIGNOFF=

$(ECO_LAYOUT_DIR)/1_edit.odb: $(ECO_BASE_DB) $(ECO_EDITS) flow/eco_edit.tcl flow/load.tcl flow/settings.tcl
	@mkdir -p $(ECO_LAYOUT_DIR)/logs
	@echo "eco: 1_edit"
	@$(eco_env) $(LAYOUT_RUN) flow/eco_edit.tcl > $(ECO_LAYOUT_DIR)/logs/1_edit.log 2>&1 \
	    || { grep -E "ERROR|^Error" $(ECO_LAYOUT_DIR)/logs/1_edit.log | head -n 20; exit 1; }

$(ECO_LAYOUT_DIR)/1_edit.v $(ECO_LAYOUT_DIR)/1_edit.def $(ECO_LAYOUT_DIR)/1_edit_nets.txt: $(ECO_LAYOUT_DIR)/1_edit.odb ;
