# ==============================================================================
# tools.mk: tool names, synthesis and equivalence rules
# ==============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

TOP       ?= huffman_packer
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
ASAP7_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR     ?= build/synth
SYNTH_SDC     ?= constraints/func_1200.sdc
SYNTH_NETLIST  = $(SYNTH_DIR)/$(TOP).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(TOP) $(GATESYN) tools/synth.tcl $(SYNTH_SDC) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-046" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.txt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# EQ_NETLIST names any netlist of the packer, and EQ_NAME its job folder. The
# synthesis stages guide the search for later netlists too. A third argument
# of eq_run names another synthesis folder whose stages guide it.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME    ?= synth
EQ_DIR      = build/eqcheck/$(EQ_NAME)
EQ_BUDGET  ?= 3600
EQ_THREADS ?= 8
EQ_GOLDEN_X ?= free
EQ_IGNORED ?=

EQ_VT_LIBS = $(foreach vt,RVT LVT SLVT, \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
EQ_LIBS = $(EQ_VT_LIBS) $(ASAP7_LIB)/fakeram7_256x32.lib $(ASAP7_LIB)/fakeram_256x128.lib

# The verdict line of a proof that found a difference, for the checks that
# must fail on a changed design
EQ_DIFFERENT := Verdict: NOT-EQUIVALENT

eq_comma := ,
eq_quoted = $(subst ' ','$(eq_comma) ',$(patsubst %,'%',$(strip $(1))))

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real job folder with its inputs one folder below.
define eq_run
	test -d $(or $(3),$(SYNTH_DIR))/stages
	rm -rf $(2)
	mkdir -p $(2)/ref $(2)/net
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(2)/ref/findings.txt -o $(2)/ref/$(TOP).v $(RTL_FILES) > $(2)/ref.log 2>&1 \
	    || { tail -n 20 $(2)/ref.log; exit 1; }
	tclsh tools/eqcheck/drop_output.tcl $(1) $(2)/net/$(TOP).v scan_out
	cp -r $(or $(3),$(SYNTH_DIR))/stages $(2)/stages
	sed -e "s|@TOP@|$(TOP)|g" \
	    -e "s|@LIBERTY@|$(call eq_quoted,$(EQ_LIBS))|" \
	    -e "s|@IGNORED@|$(call eq_quoted,$(EQ_IGNORED))|" \
	    -e "s|@GOLDEN_X@|$(EQ_GOLDEN_X)|" \
	    -e "s|@THREADS@|$(EQ_THREADS)|" \
	    -e "s|@BUDGET@|$(EQ_BUDGET)|" \
	    tools/eqcheck/job.yaml.in > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -n 3 run.log; exit $$status
endef

.PHONY: eqcheck eqcheck-synth
eqcheck: $(EQ_NETLIST)
	$(call eq_run,$(EQ_NETLIST),$(EQ_DIR))

eqcheck-synth: $(SYNTH_NETLIST)
	$(call eq_run,$(SYNTH_NETLIST),build/eqcheck/synth)

# The placed netlist holds taps and scan, which the equivalence job holds at
# their functional values.
.PHONY: equivalence-layout
equivalence-layout: $(LAYOUT_DIR)/8_placed.def
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(LAYOUT_DIR)/8_placed.v EQ_NAME=layout \
	    EQ_IGNORED="TAPCELL* FILLER* DECAP*"
