# ==============================================================================
# layout.mk: laypnr rules for the layout stages
# ==============================================================================

LAYPNR         ?= laypnr
LAYOUT_THREADS := 8
LAYOUT_RUN      = $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit

layout_env = FLOW_BUILD=$(LAYOUT_DIR) STACK_DIR=$(STACK_DIR) TOP=$(TOP) \
    NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# layout_stage NAME SCRIPT PREVIOUS SECTIONS INPUTS: a stage reruns when its
# script, the settings sections that it reads, its inputs or the previous
# stage's DEF change in content.
define layout_stage
$(LAYOUT_DIR)/$(1).odb: $(call content,$(FLOW_SRC)/$(2).tcl $(FLOW_SRC)/load.tcl $(if $(3),$(LAYOUT_DIR)/$(3).def) $(5)) \
        $(call settings,Kit $(4)) $(STACK_DIR)/check.txt
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@rm -f $(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def
	@echo "layout: $(1)"
	@$(layout_env) $(LAYOUT_RUN) $(FLOW_SRC)/$(2).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	    || { grep -E "ERROR|^Error" $(LAYOUT_DIR)/logs/$(1).log | head -n 20; exit 1; }
	@test -f $(LAYOUT_DIR)/$(1).def

$(LAYOUT_DIR)/$(1).def: $(LAYOUT_DIR)/$(1).odb ;
endef

$(eval $(call layout_stage,1_floorplan,floorplan,,Floorplan,$(LAYOUT_NETLIST) $(LAYOUT_SDC)))
$(eval $(call layout_stage,2_scan_swap,scan_swap,1_floorplan,Scan))
$(eval $(call layout_stage,3_macro_place,macro_place,2_scan_swap,Macro))
$(eval $(call layout_stage,4_pin_place,pin_place,3_macro_place,Pins Scan))
$(eval $(call layout_stage,5_power_grid,power_grid,4_pin_place,Taps Macro))
$(eval $(call layout_stage,6_global_place,global_place,5_power_grid,Placement,$(LAYOUT_SDC)))
$(eval $(call layout_stage,7_scan_stitch,scan_stitch,6_global_place,Scan))
$(eval $(call layout_stage,7_spares,spares,7_scan_stitch,Spares,$(LAYOUT_SDC)))
$(eval $(call layout_stage,8_placed,repair,7_spares,Placement,$(LAYOUT_SDC)))

.PHONY: floorplan global-place place
floorplan: $(LAYOUT_DIR)/5_power_grid.def
global-place: $(LAYOUT_DIR)/7_scan_stitch.def
place: $(LAYOUT_DIR)/8_placed.def

CI_TARGETS += place

# ------------------------------------------------------------------------------
# Clock tree, routing, ECO and the final layout
# ------------------------------------------------------------------------------

LAYOUT_HOOK  := tools/layout_hook.tcl
LAYOUT_MODES := constraints/func_1200.sdc constraints/shift_1200.sdc
ECO_SIGNOFF  ?= $(LAYOUT_DIR)/so_timing
ROUTED_INPUTS = $(FLOW_SRC)/corners.tcl $(LAYOUT_MODES) $(LAYOUT_HOOK)

layout_env += LAYOUT_HOOK=$(LAYOUT_HOOK) ECO_SIGNOFF=$(ECO_SIGNOFF)

$(eval $(call layout_stage,9_cts,cts,8_placed,Placement Corners Clock Scan,$(ROUTED_INPUTS)))
$(eval $(call layout_stage,10_groute,global_route,9_cts,Placement Corners Clock Routing,$(ROUTED_INPUTS)))
$(eval $(call layout_stage,11_route,route,10_groute,Placement Corners Clock Routing,$(ROUTED_INPUTS)))
$(eval $(call layout_stage,12_fill,fill,11_route,Routing))
$(eval $(call layout_stage,13_eco,eco,12_fill,Placement Corners Clock Routing,$(ROUTED_INPUTS)))
$(eval $(call layout_stage,14_final,finish,13_eco,Corners Clock,$(ROUTED_INPUTS)))

# The final stage writes the netlist and parasitics beside its database.
$(LAYOUT_DIR)/$(TOP).v $(LAYOUT_DIR)/$(TOP).spef: $(LAYOUT_DIR)/14_final.odb
	@test -s $@ || { echo "layout: $@ is missing beside 14_final.odb"; exit 1; }

# ------------------------------------------------------------------------------
# Timing models and abstract, one corner a session
# ------------------------------------------------------------------------------

VIEW_DIR     := $(LAYOUT_DIR)/views
VIEW_CORNERS := ss tt ff
VIEW_LIBS    := $(patsubst %,$(VIEW_DIR)/$(TOP)_%.lib,$(VIEW_CORNERS))

# The models read the hand-off parasitics and functional SDC, with four
# threads, so that they can be written beside other runs.
VIEW_RUN = $(LAYPNR) -threads 4 -no_splash -exit

$(VIEW_DIR)/$(TOP)_%.lib: $(LAYOUT_DIR)/14_final.odb $(VIEW_DIR)/$(TOP).spef $(VIEW_DIR)/func.sdc $(FLOW_SRC)/views.tcl
	@mkdir -p $(VIEW_DIR) $(LAYOUT_DIR)/logs
	@echo "layout: views $*"
	@$(layout_env) $(view_commit_env) VIEW_CORNER=$$(echo $* | tr a-z A-Z) VIEW_DIR=$(VIEW_DIR) SDC=$(VIEW_DIR)/func.sdc \
	    $(VIEW_RUN) $(FLOW_SRC)/views.tcl > $(LAYOUT_DIR)/logs/views_$*.log 2>&1 \
	    || { grep -E "ERROR|^Error" $(LAYOUT_DIR)/logs/views_$*.log | head -n 20; exit 1; }
	@test -s $@

$(VIEW_DIR)/model/$(TOP).lef: $(VIEW_DIR)/$(TOP)_ss.lib ;
