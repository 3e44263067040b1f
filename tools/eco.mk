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
	SYNTH_TOP=$(TOP) $(GATESYN) tools/synth.tcl $(SYNTH_SDC) $(ECO_SYNTH_DIR) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/summary.txt

# ------------------------------------------------------------------------------
# Layout stages of the ECO on the frozen base
# ------------------------------------------------------------------------------

ECO_LAYOUT_DIR := $(ECO_DIR)/flow
ECO_BASE_DB    := $(LAYOUT_DIR)/14_final.odb
ECO_EDITS      := eco/no_gain_edits.tcl eco/core_reset_edits.tcl
ECO_FINAL_DEF  := $(ECO_LAYOUT_DIR)/14_final.def

eco_env = FLOW_BUILD=$(ECO_LAYOUT_DIR) STACK_DIR=$(STACK_DIR) ECO_BASE=$(ECO_BASE_DB) ECO_EDITS="$(ECO_EDITS)" \
    SDC=$(LAYOUT_SDC) LAYOUT_HOOK=$(LAYOUT_HOOK) ECO_SIGNOFF=

# eco_step NAME SCRIPT ENVIRONMENT: one laypnr session, its log in logs/.
define eco_step
	@mkdir -p $(ECO_LAYOUT_DIR)/logs
	@echo "eco: $(1)"
	@$(eco_env) $(3) $(LAYOUT_RUN) flow/$(2).tcl > $(ECO_LAYOUT_DIR)/logs/$(1).log 2>&1 \
	    || { grep -E "ERROR|^Error|FAIL" $(ECO_LAYOUT_DIR)/logs/$(1).log | head -n 20; exit 1; }
endef

.PHONY: eco-edit eco-route eco-final
eco-edit: $(ECO_LAYOUT_DIR)/1_edit.odb
eco-route: $(ECO_LAYOUT_DIR)/route/check.txt
eco-final: $(ECO_FINAL_DEF)

$(ECO_LAYOUT_DIR)/1_edit.odb: $(call content,$(ECO_BASE_DB) $(ECO_EDITS) flow/eco_edit.tcl flow/load.tcl) \
        $(call settings,Kit ECO)
	@rm -f $@
	$(call eco_step,1_edit,eco_edit)

$(ECO_LAYOUT_DIR)/1_edit.v $(ECO_LAYOUT_DIR)/1_edit.def: $(ECO_LAYOUT_DIR)/1_edit.odb ;

# Kept nets with wire above the ECO's top layer are routed first, with a top
# layer that leaves that wire in place, and every other changed net after.
ECO_ROUTE_INPUTS := flow/eco_route.tcl flow/eco_wires.tcl scripts/eco_splice.py

$(ECO_LAYOUT_DIR)/route_first/eco_route.def: $(call content,$(ECO_LAYOUT_DIR)/1_edit.def $(ECO_ROUTE_INPUTS)) \
        $(call settings,Kit Routing ECO)
	@rm -rf $(@D)
	$(call eco_step,2_route_first,eco_route,ECO_EDITED=$(ECO_LAYOUT_DIR)/1_edit.def \
	    ECO_NETS=$(ECO_LAYOUT_DIR)/1_edit_high.txt ECO_KEPT=$(ECO_LAYOUT_DIR)/1_edit_high.txt ECO_ROUTE_DIR=$(@D))

$(ECO_LAYOUT_DIR)/route/eco_route.def: $(call content,$(ECO_LAYOUT_DIR)/route_first/eco_route.def $(ECO_ROUTE_INPUTS)) \
        $(call settings,Kit Routing ECO)
	@rm -rf $(@D)
	$(call eco_step,3_route,eco_route,ECO_EDITED=$(ECO_LAYOUT_DIR)/route_first/eco_route.def \
	    ECO_NETS=$(ECO_LAYOUT_DIR)/1_edit_rest.txt ECO_KEPT=$(ECO_LAYOUT_DIR)/1_edit_rest_kept.txt ECO_ROUTE_DIR=$(@D))

# Rules, antennas, opens and the clock trunks' spacing, and every net but
# the changed ones as the edit left it
$(ECO_LAYOUT_DIR)/route/check.txt: $(ECO_LAYOUT_DIR)/route/eco_route.def flow/eco_route_check.tcl
	$(call eco_step,4_route_check,eco_route_check,ECO_EDITED=$(ECO_LAYOUT_DIR)/1_edit.def \
	    ECO_NETS=$(ECO_LAYOUT_DIR)/1_edit_nets.txt ECO_ROUTE_DIR=$(ECO_LAYOUT_DIR)/route ECO_CHECKED=$<)
	cp $(ECO_LAYOUT_DIR)/route/reports/eco_route_check.rpt $@

$(ECO_LAYOUT_DIR)/13_eco.odb: $(ECO_LAYOUT_DIR)/route/check.txt flow/eco_load.tcl
	$(call eco_step,13_eco,eco_load,ECO_ROUTED=$(ECO_LAYOUT_DIR)/route/eco_route.def)

# The base's last stage writes the final layout, netlist and parasitics.
$(ECO_FINAL_DEF): $(ECO_LAYOUT_DIR)/13_eco.odb flow/finish.tcl flow/corners.tcl flow/settings.tcl \
        constraints/func_1200.sdc constraints/shift_1200.sdc tools/layout_hook.tcl
	$(call eco_step,14_final,finish)

$(ECO_LAYOUT_DIR)/14_final.odb $(ECO_LAYOUT_DIR)/huffman_packer.v: $(ECO_FINAL_DEF) ;

# The routed DEF with one planted fault of each kind must fail its check,
# for that fault.
ECO_BAD_DIR   := $(CHECKS_DIR)/eco_route
ECO_ROUTED    := $(ECO_LAYOUT_DIR)/route/eco_route.def
eco_bad_check = env $(eco_env) ECO_EDITED=$(ECO_LAYOUT_DIR)/1_edit.def ECO_NETS=$(ECO_LAYOUT_DIR)/1_edit_nets.txt \
    ECO_ROUTE_DIR=$(ECO_BAD_DIR)/$(1) ECO_CHECKED=$(ECO_BAD_DIR)/$(1).def $(LAYOUT_RUN) flow/eco_route_check.tcl

.PHONY: check-eco-route-bad
check-eco-route-bad: $(ECO_LAYOUT_DIR)/route/check.txt
	@mkdir -p $(ECO_BAD_DIR)
	@for kind in held open short ndr; do \
	    python3 tests/cases/eco_route/make_bad.py $(ECO_ROUTED) $(ECO_LAYOUT_DIR)/1_edit_nets.txt $$kind \
	        $(ECO_BAD_DIR)/$$kind.def || exit 1; done
	$(call checks_expect_fail,check-eco-route-held,$(call eco_bad_check,held),differs from the edited DEF beyond the routed nets)
	$(call checks_expect_fail,check-eco-route-open,$(call eco_bad_check,open),routed nets open)
	$(call checks_expect_fail,check-eco-route-short,$(call eco_bad_check,short),[0-9]+ rule violations)
	$(call checks_expect_fail,check-eco-route-ndr,$(call eco_bad_check,ndr),inside the spacing of a non-default rule)
