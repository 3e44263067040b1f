# ==============================================================================
# checks.mk: own checks of layers, cells, outline, views, reset and scan
# ==============================================================================

POPPY  ?= poppy
LAYPNR ?= laypnr

CHECKS_DIR     ?= build/checks
CHECKS_KIT     ?= $(FLOW_HOME)/platforms/asap7
CHECKS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
CHECKS_TIMEOUT ?= 900

# Level under check: lane count, RTL, design description, cases and layout.
# The packer's are the defaults, and a derivative names its own.
LEVEL_LANES  ?= 12
LEVEL_RTL    ?= rtl
LEVEL_DESIGN ?= design.json
LEVEL_CASES  ?= tests/cases

# A bench run at this lane count on the level's design must stop.
LEVEL_OTHER_LANES = $(if $(filter 8,$(LEVEL_LANES)),12,8)

LAYERS_GDS    ?= $(LAYOUT_DIR)/$(TOP).gds
SLVT_NETLIST  ?= $(LAYOUT_NETLIST)
OUTLINE_DEF   ?= $(LAYOUT_DIR)/1_floorplan.def
RESET_NETLIST ?=
SCAN_NETLIST  ?= $(LAYOUT_DIR)/8_placed.def

.PHONY: checks checks-bad
checks: check-layers check-slvt check-outline check-views check-reset check-scan
checks-bad: check-layers-bad check-slvt-bad check-outline-bad check-views-bad check-reset-bad check-scan-bad

# The final GDS comes after routing, which CI does not reach.
CI_TARGETS += check-slvt check-outline check-reset check-scan checks-bad

# A check that hangs fails with a line of its own.
define checks_run
	@mkdir -p $(CHECKS_DIR)
	@timeout $(CHECKS_TIMEOUT) $(2); status=$$?; \
	    if [ $$status -eq 124 ]; then echo "$(1) FAIL: time-out after $(CHECKS_TIMEOUT) s"; fi; \
	    exit $$status
endef

# A bad input must fail, and for the reason planted in it, which is shown.
define checks_expect_fail
	@mkdir -p $(CHECKS_DIR)
	@if timeout $(CHECKS_TIMEOUT) $(2) > $(CHECKS_DIR)/$(1).log 2>&1; then \
	    cat $(CHECKS_DIR)/$(1).log; echo "$(1) FAIL: the check passed a bad input"; exit 1; fi
	@if ! grep -q -E '$(3)' $(CHECKS_DIR)/$(1).log; then \
	    cat $(CHECKS_DIR)/$(1).log; echo "$(1) FAIL: the check failed, but not on '$(3)'"; exit 1; fi
	@echo "$(1) PASS: failed as it must: $$(grep -E '$(3)' $(CHECKS_DIR)/$(1).log | head -n 1)"
endef

# ------------------------------------------------------------------------------
# Layers of the final GDS
# ------------------------------------------------------------------------------

.PHONY: check-layers check-layers-bad
check-layers:
	$(call checks_run,layers,$(CHECKS_PYTHON) scripts/check_layers.py $(LAYERS_GDS))

check-layers-bad:
	@mkdir -p $(CHECKS_DIR)/layers
	@$(CHECKS_PYTHON) tests/cases/check_layers/make_gds.py $(CHECKS_DIR)/layers/clean.gds
	$(call checks_run,layers,$(CHECKS_PYTHON) scripts/check_layers.py $(CHECKS_DIR)/layers/clean.gds)
	@$(CHECKS_PYTHON) tests/cases/check_layers/make_gds.py $(CHECKS_DIR)/layers/m8.gds --m8
	$(call checks_expect_fail,check-layers-bad,$(CHECKS_PYTHON) scripts/check_layers.py $(CHECKS_DIR)/layers/m8.gds,M8 80/0: 1[^0-9])

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

.PHONY: check-slvt check-slvt-bad
check-slvt: $(SLVT_NETLIST)
	$(call checks_run,slvt,python3 scripts/check_slvt.py $(SLVT_NETLIST))

check-slvt-bad:
	$(call checks_expect_fail,check-slvt-bad,python3 scripts/check_slvt.py tests/cases/check_slvt/slvt_over_limit.v,3 of 8 cells are SLVT)

# ------------------------------------------------------------------------------
# Outline and starting utilization
# ------------------------------------------------------------------------------

.PHONY: check-outline check-outline-bad
check-outline: $(OUTLINE_DEF)
	$(call checks_run,outline,python3 scripts/check_outline.py $(OUTLINE_DEF))

check-outline-bad:
	@mkdir -p $(CHECKS_DIR)/outline
	@python3 tests/cases/check_outline/make_def.py $(CHECKS_DIR)/outline/good.def --width 120 --height 80 --utilization 46
	$(call checks_run,outline,python3 scripts/check_outline.py $(CHECKS_DIR)/outline/good.def)
	@python3 tests/cases/check_outline/make_def.py $(CHECKS_DIR)/outline/tall.def --width 80 --height 120 --utilization 46
	$(call checks_expect_fail,check-outline-bad-tall,python3 scripts/check_outline.py $(CHECKS_DIR)/outline/tall.def,long edges east and west)
	@python3 tests/cases/check_outline/make_def.py $(CHECKS_DIR)/outline/sparse.def --width 120 --height 80 --utilization 30
	$(call checks_expect_fail,check-outline-bad-sparse,python3 scripts/check_outline.py $(CHECKS_DIR)/outline/sparse.def,outside 2 points)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS_DIR ?= $(LAYOUT_DIR)/views
VIEWS_DEF ?= $(LAYOUT_DIR)/14_final.def
VIEWS_GDS ?= $(LAYOUT_DIR)/$(TOP).gds

# Level of the views, the packer's unless a level gives its own
VIEWS_RTL       ?= rtl/huffman_packer.v
VIEWS_INTERFACE ?= doc/interface.rst
VIEWS_LANES     ?= 12
VIEWS_DIE       ?= 172.53 115.02
VIEWS_PERIODS   ?= 943 833
VIEWS_SIZE       = --lanes $(VIEWS_LANES) --die $(VIEWS_DIE)

# No view of one level may carry the top of the other.
VIEWS_OTHER_TOP ?= $(if $(filter huffman_packer,$(TOP)),huffman_packer_l8,huffman_packer)

# views_check DIR PERIOD [DEF GDS]: the views in DIR against the clk period
# of a grade in ps, 943 at 1.06 GHz and 833 at 1.2 GHz. The DEF and GDS are
# those of the layout unless given.
views_check = $(CHECKS_PYTHON) scripts/check_views.py --top $(TOP) --other-top $(VIEWS_OTHER_TOP) \
    --lef $(1)/$(TOP).lef $(foreach corner,ss tt ff,--liberty $(corner)=$(1)/$(TOP)_$(corner).lib) \
    --netlist $(1)/$(TOP).v --spef $(1)/$(TOP).spef --def $(or $(3),$(VIEWS_DEF)) --gds $(or $(4),$(VIEWS_GDS)) \
    --clk-period $(2) --rtl $(VIEWS_RTL) --interface $(VIEWS_INTERFACE) $(VIEWS_SIZE)

# One check of VIEWS_DIR a grade of the level
define views_grade
$(call checks_run,views,$(call views_check,$(VIEWS_DIR),$(1)))

endef

.PHONY: check-views check-views-bad check-views-bad-name
check-views:
	@test -n "$(strip $(VIEWS_PERIODS))" || { echo "views FAIL: VIEWS_PERIODS names no grade"; exit 1; }
	$(foreach period,$(VIEWS_PERIODS),$(call views_grade,$(period)))

# Small generated views at the level's lane count, die and top, whole and
# with one fault each
VIEWS_CASES = $(CHECKS_DIR)/views
views_case  = $(call views_check,$(VIEWS_CASES)/$(1),$(2),$(VIEWS_CASES)/$(1)/14_final.def, \
    $(VIEWS_CASES)/$(1)/$(TOP).gds)

check-views-bad:
	@rm -rf $(VIEWS_CASES)
	@for damage in edge m8 hold budget budget1200 scan_en join open name; do \
	    $(CHECKS_PYTHON) tests/cases/check_views/make_views.py $(VIEWS_CASES)/$$damage --damage $$damage $(VIEWS_SIZE) \
	        --top $(TOP) --other $(VIEWS_OTHER_TOP) || exit 1; done
	@$(CHECKS_PYTHON) tests/cases/check_views/make_views.py $(VIEWS_CASES)/whole $(VIEWS_SIZE) --top $(TOP)
	$(call checks_run,views,$(call views_case,whole,943))
	$(call checks_run,views,$(call views_case,whole,833))
	$(call checks_expect_fail,check-views-bad-edge,$(call views_case,edge,943),pk_tdata\[0\] .* off the east edge)
	$(call checks_expect_fail,check-views-bad-m8,$(call views_case,m8,943),shapes on M8, above M7)
	$(call checks_expect_fail,check-views-bad-hold,$(call views_case,hold,943),FF Liberty input lit_valid has no hold_rising)
	$(call checks_expect_fail,check-views-bad-budget,$(call views_case,budget,943),lit_data\[0\]: setup 400.0 ps)
	$(call checks_run,views,$(call views_case,budget1200,943))
	$(call checks_expect_fail,check-views-bad-budget1200,$(call views_case,budget1200,833),lit_data\[0\]: setup 250.0 ps .* 833 ps)
	$(call checks_expect_fail,check-views-bad-scan-en,$(call views_case,scan_en,943),TT Liberty input scan_en has no hold_rising arc to ring_clk)
	$(call checks_expect_fail,check-views-bad-join,$(call views_case,join,943),M7 obstruction covers the join strip of VDD at 20 0 20.544 1.071)
	$(call checks_expect_fail,check-views-bad-open,$(call views_case,open,943),M7 obstruction leaves [0-9.]+ um2 of the outline open)
	$(call checks_expect_fail,check-views-bad-gds-name,$(call views_case,name,943),GDS .* has the top cell $(VIEWS_OTHER_TOP). not $(TOP))

# Copies of the level's built views, in each of which one view carries the
# other level's top, must each fail on that view's name.
VIEWS_NAME_DIR   = $(CHECKS_DIR)/views_name
VIEWS_NAME_VIEWS = lef ss netlist spef def gds
views_name_check = $(call views_check,$(VIEWS_NAME_DIR)/$(1),$(firstword $(VIEWS_PERIODS)), \
    $(VIEWS_NAME_DIR)/$(1)/14_final.def,$(VIEWS_NAME_DIR)/$(1)/$(TOP).gds)
views_name_fault = $(VIEWS_OTHER_TOP). not $(TOP)

check-views-bad-name:
	@rm -rf $(VIEWS_NAME_DIR)
	@for view in $(VIEWS_NAME_VIEWS); do \
	    $(CHECKS_PYTHON) tests/cases/check_views/plant_name.py $(VIEWS_DIR) $(VIEWS_DEF) $(VIEWS_GDS) \
	        $(VIEWS_NAME_DIR)/$$view --top $(TOP) --name $(VIEWS_OTHER_TOP) --view $$view || exit 1; done
	$(call checks_expect_fail,check-views-bad-name-lef,$(call views_name_check,lef),LEF .* names its macro $(views_name_fault))
	$(call checks_expect_fail,check-views-bad-name-liberty,$(call views_name_check,ss),SS Liberty .* names its cell $(views_name_fault))
	$(call checks_expect_fail,check-views-bad-name-netlist,$(call views_name_check,netlist),netlist .* has the top module $(views_name_fault))
	$(call checks_expect_fail,check-views-bad-name-spef,$(call views_name_check,spef),SPEF .* names its design $(views_name_fault))
	$(call checks_expect_fail,check-views-bad-name-def,$(call views_name_check,def),DEF .* names its design $(views_name_fault))
	$(call checks_expect_fail,check-views-bad-name-gds,$(call views_name_check,gds),GDS .* has the top cell $(views_name_fault))

# ------------------------------------------------------------------------------
# Simulation models
# ------------------------------------------------------------------------------

CHECKS_MODELS = $(CHECKS_DIR)/models
CHECKS_CELLS  = $(addprefix $(CHECKS_KIT)/verilog/stdcell/asap7sc7p5t_, \
    AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v \
    SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) $(CHECKS_KIT)/verilog/stdcell/empty.v

.PHONY: checks-models
checks-models: $(CHECKS_MODELS)/cells_R.v $(CHECKS_MODELS)/cells_L.v $(CHECKS_MODELS)/cells_SL.v \
    $(CHECKS_MODELS)/fakeram7_256x32.v $(CHECKS_MODELS)/fakeram_256x128.v

# Flip-flop and latch outputs get 20 ps, because with zero delays a flop
# behind a clock gate or buffer could take its neighbour's new value.
$(CHECKS_MODELS)/cells_R.v: $(CHECKS_CELLS)
	@mkdir -p $(@D)
	cat $^ | sed -E 's/^(\s*)buf \((QN?), int_fwire_(IQN?)\);/\1buf #(0.02) (\2, int_fwire_\3);/' > $@.tmp
	test "$$(grep -c 'buf #(0.02)' $@.tmp)" -eq 23
	mv $@.tmp $@

# The other flavours share the primitives of the RVT file.
$(CHECKS_MODELS)/cells_%.v: $(CHECKS_MODELS)/cells_R.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

# The kit's memory models OR each write into the old word.
$(CHECKS_MODELS)/fakeram%.v: $(CHECKS_KIT)/verilog/fakeram%.v
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@.tmp
	grep -q 'mem\[addr_in\] <= wd_in;' $@.tmp
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------------------

RESET_CHECK_DESIGN = $(if $(RESET_NETLIST),netlist $(RESET_NETLIST),rtl $(LEVEL_RTL))
reset_check        = env POPPY=$(POPPY) LANES=$(1) RESET_TOP=$(TOP) tools/checks/reset.sh
RESET_CHECK        = $(call reset_check,$(LEVEL_LANES))

.PHONY: check-reset check-reset-bad
check-reset: checks-models
	$(call checks_run,reset,$(RESET_CHECK) $(CHECKS_DIR)/reset $(CHECKS_MODELS) $(RESET_CHECK_DESIGN))

# Copies of the level's RTL, one without the early clear of lit_ready and
# one without the ring register's reset, then the bench at the other lane
# count
check-reset-bad: checks-models
	rm -rf $(CHECKS_DIR)/reset_bad
	mkdir -p $(CHECKS_DIR)/reset_bad/ready $(CHECKS_DIR)/reset_bad/ring
	cp $(LEVEL_RTL)/*.v $(CHECKS_DIR)/reset_bad/ready
	cp $(LEVEL_RTL)/*.v $(CHECKS_DIR)/reset_bad/ring
	perl -0 -i -pe 's/if \(port_reset\)\s*ready_q <= 1.b0;\s*else\s*//' $(CHECKS_DIR)/reset_bad/ready/literal_input.v
	perl -0 -i -pe 's/if \(ring_reset\)\s*ring <= 3.d0;\s*else //' $(CHECKS_DIR)/reset_bad/ring/config_ring.v
	! cmp -s $(LEVEL_RTL)/literal_input.v $(CHECKS_DIR)/reset_bad/ready/literal_input.v
	! cmp -s $(LEVEL_RTL)/config_ring.v $(CHECKS_DIR)/reset_bad/ring/config_ring.v
	$(call checks_expect_fail,check-reset-bad-ready,$(RESET_CHECK) $(CHECKS_DIR)/reset_bad/ready_run $(CHECKS_MODELS) rtl $(CHECKS_DIR)/reset_bad/ready,lit_ready is x)
	$(call checks_expect_fail,check-reset-bad-ring,$(RESET_CHECK) $(CHECKS_DIR)/reset_bad/ring_run $(CHECKS_MODELS) rtl $(CHECKS_DIR)/reset_bad/ring,ring_so is x)
	$(call checks_expect_fail,check-reset-bad-lanes,$(call reset_check,$(LEVEL_OTHER_LANES)) $(CHECKS_DIR)/reset_bad/lanes_run $(CHECKS_MODELS) rtl $(LEVEL_RTL),lit_data has [0-9]+ bits)

# ------------------------------------------------------------------------------
# Short core reset pulses in mid-traffic
# ------------------------------------------------------------------------------

RESET_PULSE_DIR  ?= $(CHECKS_DIR)/reset_pulse
reset_pulse_check = env POPPY=$(POPPY) LANES=$(1) RESET_TOP=$(2) tools/checks/reset_pulse.sh

.PHONY: check-reset-pulse eco-reset-pulse l8-reset-pulse reset-pulse-bad
check-reset-pulse: checks-models
	$(call checks_run,reset-pulse,$(call reset_pulse_check,$(LEVEL_LANES),$(TOP)) $(RESET_PULSE_DIR) \
	    $(CHECKS_MODELS) $(RESET_CHECK_DESIGN))

eco-reset-pulse: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory check-reset-pulse LEVEL_RTL=$(ECO_SRC)/rtl LEVEL_LANES=12 RESET_NETLIST= \
	    RESET_PULSE_DIR=$(CHECKS_DIR)/eco_reset_pulse

# The derivative's copy is made first, since its folder is named only
# further down the Makefile.
l8-reset-pulse:
	$(MAKE) --no-print-directory l8-source
	$(L8_CHECK_MAKE) check-reset-pulse RESET_NETLIST=

# The base RTL lacks the port clear of the ECO, so a pulse that one edge
# samples low lets a transfer through at e + 4.
reset-pulse-bad: checks-models
	$(call checks_expect_fail,reset-pulse-bad,$(call reset_pulse_check,12,huffman_packer) $(CHECKS_DIR)/reset_pulse_bad \
	    $(CHECKS_MODELS) rtl rtl,reset-pulse FAIL: .* first: .*edge e \+ 4 = r \+ 3: [a-z_]+ is 1 with [a-z_]+ 1. so .* transferred)

# On the frozen base, the packer's own level, the check is the bad input
# above, so CI runs it on the two copies that carry the port clear.
CI_TARGETS += eco-reset-pulse l8-reset-pulse reset-pulse-bad

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

SCAN_CHECK_DIR     = $(CHECKS_DIR)/scan
SCAN_CHECK_NETLIST = $(if $(filter %.def,$(SCAN_NETLIST)),$(SCAN_CHECK_DIR)/netlist.v,$(SCAN_NETLIST))
scan_check         = env POPPY=$(POPPY) LANES=$(1) SCAN_TOP=$(TOP) tools/checks/scan.sh
SCAN_CHECK         = $(call scan_check,$(LEVEL_LANES))

# A layout DEF is written out as a netlist first.
define scan_netlist
	@mkdir -p $(SCAN_CHECK_DIR)
	@test -f $(SCAN_NETLIST) || { echo "scan FAIL: no layout at $(SCAN_NETLIST)"; exit 1; }
	$(if $(filter %.def,$(SCAN_NETLIST)), \
	    @DEF_IN=$(SCAN_NETLIST) VERILOG_OUT=$(SCAN_CHECK_NETLIST) $(LAYPNR) -exit -no_init tests/scan/def_to_verilog.tcl \
	        > $(SCAN_CHECK_DIR)/def_to_verilog.log 2>&1 \
	        || { tail -n 5 $(SCAN_CHECK_DIR)/def_to_verilog.log; echo "scan FAIL: cannot write $(SCAN_NETLIST) as a netlist"; exit 1; })
endef

.PHONY: check-scan check-scan-bad
check-scan: $(SCAN_NETLIST) checks-models
	$(scan_netlist)
	$(call checks_run,scan,python3 tests/scan/trace_chains.py $(SCAN_CHECK_NETLIST) $(SCAN_CHECK_DIR)/chains.txt)
	$(call checks_run,scan,$(SCAN_CHECK) $(SCAN_CHECK_DIR)/sim $(CHECKS_MODELS) $(SCAN_CHECK_NETLIST) $(SCAN_CHECK_DIR)/chains.txt $(SCAN_NETLIST))

# A copy of the netlist with the scan enable of one flop tied low, so that
# the chain traces but does not shift, then the whole netlist under the bench
# at the other lane count
check-scan-bad: $(SCAN_NETLIST) checks-models
	$(scan_netlist)
	python3 tests/cases/check_scan/tie_enable.py $(SCAN_CHECK_NETLIST) $(SCAN_CHECK_DIR)/bad/netlist.v
	python3 tests/scan/trace_chains.py $(SCAN_CHECK_DIR)/bad/netlist.v $(SCAN_CHECK_DIR)/bad/chains.txt
	$(call checks_expect_fail,check-scan-bad,$(SCAN_CHECK) $(SCAN_CHECK_DIR)/bad/sim $(CHECKS_MODELS) $(SCAN_CHECK_DIR)/bad/netlist.v $(SCAN_CHECK_DIR)/bad/chains.txt,chains wrong)
	$(call checks_expect_fail,check-scan-bad-lanes,$(call scan_check,$(LEVEL_OTHER_LANES)) $(SCAN_CHECK_DIR)/bad/lanes_sim $(CHECKS_MODELS) $(SCAN_CHECK_NETLIST) $(SCAN_CHECK_DIR)/bad/chains.txt,lit_data has [0-9]+ bits)

# ------------------------------------------------------------------------------
# Scan shift simulation through the tile
# ------------------------------------------------------------------------------

TILE_SCAN_DEF       ?= build/tile/flow/12_final.def
TILE_SCAN_BLOCK_DEF ?= build/eco/flow/14_final.def
TILE_SCAN_BLOCK_LEF ?= views/eco/huffman_packer.lef
TILE_SCAN_DIR        = $(CHECKS_DIR)/tile_scan
TILE_SCAN_TRACE      = python3 tests/scan/trace_chains.py --block u_packer=$(TILE_SCAN_DIR)/block.v
TILE_SCAN_SIMULATION = env POPPY=$(POPPY) SCAN_TOP=packer_tile SCAN_BLOCKS=$(TILE_SCAN_DIR)/block.v tools/checks/scan.sh
TILE_SCAN_SOURCE     = tile $(TILE_SCAN_DEF) with u_packer from $(TILE_SCAN_BLOCK_DEF)

# tile_scan_write DEF NETLIST LOG [LEF]
define tile_scan_write
	@DEF_IN=$(1) VERILOG_OUT=$(2) $(if $(4),BLOCK_LEFS=$(4)) $(LAYPNR) -exit -no_init tests/scan/def_to_verilog.tcl \
	    > $(3) 2>&1 && test -s $(2) \
	    || { tail -n 5 $(3); echo "scan FAIL: cannot write $(1) as a netlist"; exit 1; }
endef

# Both layouts are written again on every run, so that no netlist of an
# earlier layout is simulated.
define tile_scan_netlists
	@rm -rf $(TILE_SCAN_DIR)
	@mkdir -p $(TILE_SCAN_DIR)
	@for file in $(TILE_SCAN_DEF) $(TILE_SCAN_BLOCK_DEF) $(TILE_SCAN_BLOCK_LEF); do \
	    test -f $$file || { echo "scan FAIL: no file $$file"; exit 1; }; done
	$(call tile_scan_write,$(TILE_SCAN_DEF),$(TILE_SCAN_DIR)/tile.v,$(TILE_SCAN_DIR)/tile_to_verilog.log,$(TILE_SCAN_BLOCK_LEF))
	$(call tile_scan_write,$(TILE_SCAN_BLOCK_DEF),$(TILE_SCAN_DIR)/block.v,$(TILE_SCAN_DIR)/block_to_verilog.log)
endef

.PHONY: tile-check-scan tile-check-scan-bad
tile-check-scan: checks-models
	$(tile_scan_netlists)
	$(call checks_run,scan,$(TILE_SCAN_TRACE) $(TILE_SCAN_DIR)/tile.v $(TILE_SCAN_DIR)/chains.txt)
	$(call checks_run,scan,$(TILE_SCAN_SIMULATION) $(TILE_SCAN_DIR)/sim $(CHECKS_MODELS) \
	    $(TILE_SCAN_DIR)/tile.v $(TILE_SCAN_DIR)/chains.txt "$(TILE_SCAN_SOURCE)")

# Copies of the tile's netlist, one with the scan enable of a tile flop tied
# low, which traces but does not shift, and one with its scan input tied
# low, which cuts its chain
tile-check-scan-bad: checks-models
	$(tile_scan_netlists)
	python3 tests/cases/check_scan/tie_enable.py $(TILE_SCAN_DIR)/tile.v $(TILE_SCAN_DIR)/enable/tile.v --pin SE
	$(TILE_SCAN_TRACE) $(TILE_SCAN_DIR)/enable/tile.v $(TILE_SCAN_DIR)/enable/chains.txt
	$(call checks_expect_fail,tile-check-scan-bad-enable,$(TILE_SCAN_SIMULATION) $(TILE_SCAN_DIR)/enable/sim $(CHECKS_MODELS) \
	    $(TILE_SCAN_DIR)/enable/tile.v $(TILE_SCAN_DIR)/enable/chains.txt "$(TILE_SCAN_SOURCE)",chains wrong)
	python3 tests/cases/check_scan/tie_enable.py $(TILE_SCAN_DIR)/tile.v $(TILE_SCAN_DIR)/cut/tile.v --pin SI
	$(call checks_expect_fail,tile-check-scan-bad-cut,$(TILE_SCAN_TRACE) $(TILE_SCAN_DIR)/cut/tile.v \
	    $(TILE_SCAN_DIR)/cut/chains.txt,chain [0-9]+: SI of .* is tied to 0)
