# ==============================================================================
# Makefile: build targets of the Huffman literal packer
# ==============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.PHONY: all
all: place

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

KIT_DIR        := $(FLOW_HOME)/platforms/asap7
STACK_DIR      := build/stack
LAYOUT_DIR     := build/flow
FLOW_SRC       ?= flow
comma          := ,
empty          :=
space          := $(empty) $(empty)
TOP            ?= huffman_packer
LAYOUT_NETLIST ?= build/synth/$(TOP).v
LAYOUT_SDC     ?= constraints/func_1200.sdc
STAMP_DIR      := build/flow/stamps
ECO_DIR        := build/eco
ECO_SRC        := $(ECO_DIR)/src

CI_TARGETS :=

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the checksum of a file and is rewritten only when that
# changes, so a stage reruns only when the content of an input changed.
content = $(patsubst %,$(STAMP_DIR)/%.sum,$(1))

$(STAMP_DIR)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum $< | cut -d ' ' -f 1); \
	    [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo $$sum > $@

# A settings stamp holds one titled section of the flow's settings.tcl, so
# a stage reruns only when the settings that it reads change.
settings = $(patsubst %,$(STAMP_DIR)/settings/%.txt,$(1))

$(STAMP_DIR)/settings/%.txt: $(FLOW_SRC)/settings.tcl FORCE
	@mkdir -p $(@D)
	@awk -v want=$* '/^# -+$$/ { ruler = 1; next } \
	    ruler && /^# [A-Z]/ { section = $$2 } { ruler = 0 } section == want' $< > $@.new
	@test -s $@.new || { echo "no settings section $*"; rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Reduced metal stack
# ------------------------------------------------------------------------------

STACK_FILES := $(addprefix $(STACK_DIR)/,asap7_tech_m7.lef setRC.tcl make_tracks.tcl asap7_m7.lyt)

.PHONY: stack
stack: $(STACK_DIR)/check.txt

$(STACK_DIR)/asap7_tech_m7.lef: $(call content,flow/stack.tcl)
	tclsh flow/stack.tcl $(KIT_DIR) $(STACK_DIR)

$(filter-out %.lef,$(STACK_FILES)): $(STACK_DIR)/asap7_tech_m7.lef

$(STACK_DIR)/check.txt: $(STACK_FILES) scripts/check_stack.tcl
	tclsh scripts/check_stack.tcl $(KIT_DIR) $(STACK_DIR) | tee $@.new
	mv $@.new $@

# ------------------------------------------------------------------------------
# Tool rules
# ------------------------------------------------------------------------------

include $(sort $(wildcard tools/*.mk))

# ------------------------------------------------------------------------------
# Checks and picture of the placed design
# ------------------------------------------------------------------------------

.PHONY: check-floorplan early layout-picture
check-floorplan: $(LAYOUT_DIR)/check_floorplan.txt
early: $(LAYOUT_DIR)/early/report.json
layout-picture: doc/layout/placement.png

# Spares may take at most this share of the placed cells, in percent
SPARE_SHARE_MAX ?= 4

$(LAYOUT_DIR)/check_floorplan.txt: $(LAYOUT_DIR)/8_placed.def $(LAYOUT_NETLIST) scripts/check_floorplan.tcl \
        $(FLOW_SRC)/settings.tcl
	CHECK_DEF=$< CHECK_NETLIST=$(LAYOUT_NETLIST) STACK_DIR=$(STACK_DIR) CHECK_SETTINGS=$(FLOW_SRC)/settings.tcl \
	    CHECK_SPARE_SHARE_MAX=$(SPARE_SHARE_MAX) \
	    openroad -exit scripts/check_floorplan.tcl > $@.log 2>&1 || { grep check_floorplan $@.log; exit 1; }
	grep check_floorplan $@.log | tee $@

$(LAYOUT_DIR)/early/report.json: $(LAYOUT_DIR)/8_placed.def signoff/huffman_packer_1200.toml $(LAYOUT_SDC)
	signoff run signoff/huffman_packer_1200.toml --early $< --out $(LAYOUT_DIR)/early

# Cells vanish from a picture drawn narrower, so it is drawn at 900 pixels
# and then scaled down to eight colours.
doc/layout/placement.png: $(LAYOUT_DIR)/8_placed.def flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(LAYOUT_DIR)/placement.png PICTURE_WIDTH=900 \
	    STACK_DIR=$(STACK_DIR) openroad -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1
	convert $(LAYOUT_DIR)/placement.png -resize 75% -colors 8 -strip PNG8:$@
	test -s $@

# An untied spare input must fail the check.
.PHONY: check-floorplan-bad
check-floorplan-bad: $(LAYOUT_DIR)/8_placed.def $(LAYOUT_NETLIST) scripts/check_floorplan.tcl
	@mkdir -p build/checks/floorplan
	python3 tests/cases/check_floorplan/untie_spare.py $< build/checks/floorplan/untied.def
	$(call checks_expect_fail,check-floorplan-bad,env CHECK_DEF=build/checks/floorplan/untied.def \
	    CHECK_NETLIST=$(LAYOUT_NETLIST) STACK_DIR=$(STACK_DIR) openroad -exit scripts/check_floorplan.tcl,spare input spare_00_nand2_0/A is not on spare_00_low)

CI_TARGETS += check-floorplan check-floorplan-bad early

# ------------------------------------------------------------------------------
# Clock tree, routing, ECO and hand-off views
# ------------------------------------------------------------------------------

FINAL_DEF  := $(LAYOUT_DIR)/14_final.def
FINAL_GDS  := $(LAYOUT_DIR)/$(TOP).gds
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_CELLS  := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS   := $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(KIT_DIR)/lef/fakeram7_256x32.lef $(KIT_DIR)/lef/fakeram_256x128.lef

.PHONY: cts route eco final gds views
cts: $(LAYOUT_DIR)/9_cts.def
route: $(LAYOUT_DIR)/12_fill.def
eco: $(LAYOUT_DIR)/13_eco.def
final: $(FINAL_DEF) $(FINAL_GDS)
gds: $(FINAL_GDS)
views: $(FINAL_GDS) $(VIEW_LIBS) $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v \
    $(VIEW_DIR)/$(TOP).spef

# The kit has no layout of the SRAMs, so they stay empty cells, black boxes
# to the decks.
define gds_merge
	$(GDS_PYTHON) flow/gds.py --tech $(STACK_DIR)/asap7_m7.lyt --def $< \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) \
	    --allow-empty 'fakeram.*' --top $(TOP) $@
endef

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py $(STACK_DIR)/asap7_m7.lyt
	$(gds_merge)

.PHONY: routed-picture
routed-picture: doc/layout/routed.png

doc/layout/routed.png: $(FINAL_DEF) flow/routed_picture.tcl
	mkdir -p $(@D) $(LAYOUT_DIR)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(LAYOUT_DIR)/routed.png PICTURE_WIDTH=900 \
	    STACK_DIR=$(STACK_DIR) openroad -exit flow/routed_picture.tcl > $(LAYOUT_DIR)/logs/routed_picture.log 2>&1
	convert $(LAYOUT_DIR)/routed.png -resize 75% -colors 16 -strip PNG8:$@
	test -s $@

# ------------------------------------------------------------------------------
# Hand-off parasitics and constraints
# ------------------------------------------------------------------------------

VIEW_MODES      := func shift
# The hand-off SDC of each grade: the 1.06 GHz grade by the mode's name, the
# 1.2 GHz grade with _1200 appended. Both name the same reference registers,
# which the clock tree sets and the period does not.
VIEW_GRADES     := 1200
VIEW_SDC_MODES  := $(VIEW_MODES) $(foreach grade,$(VIEW_GRADES),$(addsuffix _$(grade),$(VIEW_MODES)))

views: $(patsubst %,$(VIEW_DIR)/%.sdc,$(VIEW_SDC_MODES))
VIEW_THREADS    := 4

# The banner of each view names the folder and the rule that commit it.
VIEW_COMMIT_FOLDER ?= views/
VIEW_COMMIT_RULE   ?= views-commit
view_commit_env     = VIEW_COMMIT_FOLDER=$(VIEW_COMMIT_FOLDER) VIEW_COMMIT_RULE=$(VIEW_COMMIT_RULE)
VIEW_REFERENCES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/reference/$(mode)_$(corner).tsv))
VIEW_OPENROAD    = openroad -no_splash -threads $(VIEW_THREADS) -exit

# Run-time copies of the kit's sequential libraries without the condition
# on each clock gate's clock arc (see flow/views_libraries.tcl)
VIEW_LIBERTY  := $(VIEW_DIR)/liberty
VIEW_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,$(VIEW_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(VIEW_LIBERTY)/%.lib: $(KIT_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	awk '/^[ \t]*[a-z_]+[ \t]*\(.*\)[ \t]*\{/ { arc = "" } /timing_type : combinational_fall;/ { arc = "fall" } \
	    !(arc == "fall" && /^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";/)' $< > $@.tmp
	test "$$(($$(wc -l < $<) - $$(wc -l < $@.tmp)))" -eq "$$(grep -c 'cell (ICG' $<)"
	mv $@.tmp $@

# One extraction serves every corner, because the kit has one set of RC rules.
$(VIEW_DIR)/$(TOP).spef: $(FINAL_DEF) flow/views_netlist.tcl $(STACK_DIR)/check.txt
	@mkdir -p $(@D) $(LAYOUT_DIR)/logs
	FLOW_BUILD=$(LAYOUT_DIR) STACK_DIR=$(STACK_DIR) VIEW_DIR=$(VIEW_DIR) TOP=$(TOP) \
	    $(VIEW_OPENROAD) flow/views_netlist.tcl > $(LAYOUT_DIR)/logs/views_netlist.log 2>&1 \
	    || { grep -E "ERROR|^Error" $(LAYOUT_DIR)/logs/views_netlist.log | head -n 20; exit 1; }
	test -s $@

$(VIEW_DIR)/$(TOP).v: $(VIEW_DIR)/$(TOP).spef ;

# The parent joins its M7 grid to the end of each supply strap, so the
# abstract leaves the strip between strap end and outline unobstructed on
# M7. The GDS must show each strip free of M7 and V6 first.
$(VIEW_DIR)/$(TOP).lef: $(VIEW_DIR)/model/$(TOP).lef $(FINAL_GDS) flow/views_lef.py \
        $(STACK_DIR)/check.txt
	$(GDS_PYTHON) flow/views_lef.py --gds $(FINAL_GDS) --tech $(STACK_DIR)/asap7_m7.lyt \
	    --commit-folder $(VIEW_COMMIT_FOLDER) --commit-rule $(VIEW_COMMIT_RULE) --top $(TOP) $< $@

# The stem is the mode and the corner, as in func_ss.
$(VIEW_DIR)/reference/%.tsv: $(VIEW_DIR)/$(TOP).spef flow/views_reference.tcl flow/views_libraries.tcl \
        $(patsubst %,constraints/%.sdc,$(VIEW_MODES)) $(VIEW_SEQ_LIBS)
	@mkdir -p $(@D)
	FLOW_BUILD=$(LAYOUT_DIR) STACK_DIR=$(STACK_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_LIBERTY=$(VIEW_LIBERTY) TOP=$(TOP) \
	    VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$$(echo $(lastword $(subst _, ,$*)) | tr a-z A-Z) \
	    SDC=constraints/$(firstword $(subst _, ,$*)).sdc \
	    $(VIEW_OPENROAD) flow/views_reference.tcl > $(LAYOUT_DIR)/logs/views_reference_$*.log 2>&1 \
	    || { grep -E "ERROR|^Error" $(LAYOUT_DIR)/logs/views_reference_$*.log | head -n 20; exit 1; }
	test -s $@

$(VIEW_DIR)/%.sdc: constraints/%.sdc flow/views_sdc.tcl $(VIEW_REFERENCES)
	$(view_commit_env) tclsh flow/views_sdc.tcl $* $< $(VIEW_DIR)/reference $@

$(VIEW_DIR)/%_1200.sdc: constraints/%_1200.sdc flow/views_sdc.tcl $(VIEW_REFERENCES)
	$(view_commit_env) tclsh flow/views_sdc.tcl $* $< $(VIEW_DIR)/reference $@

# A shape in a join strip, beside it on M7 or inside it on V6, or an M7
# shape within a strap's clearance, must stop the abstract, which is then
# not written.
VIEWS_LEF_CASES := build/checks/views_lef
views_lef = $(GDS_PYTHON) flow/views_lef.py --gds $(VIEWS_LEF_CASES)/$(1)/huffman_packer.gds \
    --tech $(STACK_DIR)/asap7_m7.lyt $(VIEWS_LEF_CASES)/$(1)/abstract.lef $(VIEWS_LEF_CASES)/$(1)/huffman_packer.lef

.PHONY: views-lef-bad
views-lef-bad: $(STACK_DIR)/check.txt
	@rm -rf $(VIEWS_LEF_CASES)
	@$(GDS_PYTHON) tests/cases/views_lef/make_case.py $(VIEWS_LEF_CASES)/whole
	@for damage in m7 v6 side; do \
	    $(GDS_PYTHON) tests/cases/views_lef/make_case.py $(VIEWS_LEF_CASES)/$$damage --damage $$damage || exit 1; done
	$(call views_lef,whole)
	$(call checks_expect_fail,views-lef-bad-m7,$(call views_lef,m7),VSS strip at 12 0 12.544 1.071 um touches 1 M7)
	$(call checks_expect_fail,views-lef-bad-v6,$(call views_lef,v6),VDD strip at 4 8.929 4.544 10 um touches 1 V6)
	$(call checks_expect_fail,views-lef-bad-side,$(call views_lef,side),VDD strap.s clearance at 3.928 0 4.616 10 um overlaps 1 M7)
	test ! -e $(VIEWS_LEF_CASES)/m7/huffman_packer.lef -a ! -e $(VIEWS_LEF_CASES)/v6/huffman_packer.lef \
	    -a ! -e $(VIEWS_LEF_CASES)/side/huffman_packer.lef

CI_TARGETS += views-lef-bad

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

# The small views are committed under views/ for integration. Only this
# target copies them, so that the sign-off run can hold the committed copies
# equal to the ones that make views has just built.
VIEW_COMMITTED := $(TOP).lef $(notdir $(VIEW_LIBS)) $(addsuffix .sdc,$(VIEW_SDC_MODES))

.PHONY: views-commit
views-commit: $(addprefix $(VIEW_DIR)/,$(VIEW_COMMITTED))
	mkdir -p views
	cp $^ views/

# ------------------------------------------------------------------------------
# Timing of the hand-off views
# ------------------------------------------------------------------------------

# The hand-off netlist, SPEF and SDC alone, in OpenSTA, at every mode and
# corner, for comparison with the worst slacks of the sign-off run.
VIEW_TIMING := $(foreach mode,$(VIEW_SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/timing/$(mode)_$(corner).txt))

# The stem of a timing report is the mode, as in func or func_1200, and the
# corner after the last underscore.
view_corner = $(lastword $(subst _, ,$(1)))
view_mode   = $(patsubst %_$(call view_corner,$(1)),%,$(1))

.PHONY: views-timing
views-timing: $(VIEW_DIR)/timing.txt

$(VIEW_DIR)/timing.txt: $(VIEW_TIMING)
	cat $^ | tee $@

$(VIEW_DIR)/timing/%.txt: $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).spef \
        $(patsubst %,$(VIEW_DIR)/%.sdc,$(VIEW_SDC_MODES)) $(VIEW_SEQ_LIBS) flow/views_timing.tcl flow/views_libraries.tcl
	@mkdir -p $(@D)
	STACK_DIR=$(STACK_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_LIBERTY=$(VIEW_LIBERTY) VIEW_REPORT=$@ TOP=$(TOP) \
	    VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$$(echo $(call view_corner,$*) | tr a-z A-Z) \
	    sta -no_splash -threads $(VIEW_THREADS) -exit flow/views_timing.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -n 5 $(@D)/$*.log; exit 1; }
	test -s $@

# ------------------------------------------------------------------------------
# Function sign-off and equivalence of the placed netlist
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG   := signoff/huffman_packer.toml
FUNCTION_CHECKS  ?= lock,design,bench,mutants,coverage

.PHONY: signoff-function
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function

# The patched copy of the ECO keeps the function checks' bars.
.PHONY: eco-function
eco-function: $(ECO_SRC)/design.json
	signoff run signoff/huffman_packer_eco.toml --only $(FUNCTION_CHECKS) --out build/signoff/eco_function

# The tile's bench runs the patched copy's cases through the tile's ports.
.PHONY: tile-function
tile-function: $(TILE_SRC)/design.json
	signoff run signoff/packer_tile.toml --only $(FUNCTION_CHECKS) --out build/signoff/tile_function

CI_TARGETS := signoff-function lanes8 latency $(CI_TARGETS) equivalence-layout eco-function eco-latency \
              tile-function tile-check-drop-bad

# ------------------------------------------------------------------------------
# Sign-off of the routed layout
# ------------------------------------------------------------------------------

# The whole run of the sign-off command for each grade, then the project's
# own checks on the final netlist, DEF and GDS. One layout serves both
# grades: huffman_packer at 1.06 GHz and huffman_packer_1200 at 1.2 GHz.
# Every step runs even when one fails.
FINAL_NETLIST  := $(LAYOUT_DIR)/$(TOP).v
BLOCK_GRADES   := huffman_packer huffman_packer_1200 huffman_packer_eco huffman_packer_1200_eco
TILE_GRADES    := packer_tile packer_tile_1200
SIGNOFF_GRADES := $(BLOCK_GRADES) $(TILE_GRADES)
SIGNOFF_RUNS   := $(foreach grade,$(BLOCK_GRADES),signoff-layout-$(grade) signoff-drop-$(grade)-SS signoff-drop-$(grade)-FF) \
                  $(addprefix signoff-layout-,$(TILE_GRADES))
SIGNOFF_JOBS   ?= 4
SIGNOFF_STEPS  := signoff-runs final-check-scan final-check-reset final-check-layers final-check-slvt \
                  check-outline check-views check-views-bad-name latency eco-check-edit eco-final-check-scan eco-final-check-reset \
                  eco-final-check-layers eco-final-check-slvt eco-check-views eco-latency \
                  tile-final-check-layers tile-check-scan tile-check-drop tile-check-drop-bad tile-check-scan-bad \
                  tile-levels-bad tile-flat tile-flat-bad gated-share gated-share-bad \
                  eco-reset-pulse eco-final-reset-pulse reset-pulse-bad

.PHONY: signoff signoff-runs signoff-layout final-check-scan final-check-reset final-check-layers final-check-slvt
signoff: views eco-views eco-synth tile-source tile-gds l8-views
	bash scripts/ci.sh $(SIGNOFF_STEPS)

# The tile's runs read the ECO run of their grade, which empties its folder
# when it starts, so they wait for it. The sign-off command cannot run the
# drop at the tile (tb/pending), so the tile has no drop runs of its own and
# make tile-check-drop stands in.
signoff-layout-packer_tile: signoff-layout-huffman_packer_eco
signoff-layout-packer_tile_1200: signoff-layout-huffman_packer_1200_eco

# The sign-off runs of both grades, three at a time, each with its own
# output folder; -k lets every run finish when one fails.
signoff-runs:
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) --output-sync=target $(SIGNOFF_RUNS)

signoff-layout: $(addprefix signoff-layout-,$(SIGNOFF_GRADES))

# SIGNOFF_RELEASE=1 holds the whole run to the release bars, with nothing
# open.
signoff-layout-%:
	signoff run signoff/$*.toml $(if $(SIGNOFF_RELEASE),--release) --out build/signoff/$*

# The whole run judges the static drop at the typical corner. The slow and
# fast corners each take a run of the drop check alone, with the same
# workload and SRAM power. The stem is the grade and the corner, as in
# huffman_packer_1200-SS.
signoff-drop-%:
	@mkdir -p build/signoff
	signoff run signoff/$(firstword $(subst -, ,$*)).toml --only ir -D power_corner=$(lastword $(subst -, ,$*)) \
	    --out build/signoff/drop_$* | tee build/signoff/drop_$*.log
	@grep -q -E '^PASS +ir ' build/signoff/drop_$*.log || { echo "signoff-drop-$*: the drop check did not pass"; exit 1; }

final-check-scan:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(FINAL_DEF)

final-check-reset:
	$(MAKE) --no-print-directory check-reset RESET_NETLIST=$(FINAL_NETLIST)

final-check-layers:
	$(MAKE) --no-print-directory check-layers LAYERS_GDS=$(FINAL_GDS)

final-check-slvt:
	$(MAKE) --no-print-directory check-slvt SLVT_NETLIST=$(FINAL_NETLIST)

# The same checks on the ECO layout
ECO_FINAL_NETLIST := $(ECO_DIR)/flow/huffman_packer.v

.PHONY: eco-final-check-scan eco-final-check-reset eco-final-check-layers eco-final-check-slvt eco-check-views
eco-final-check-scan:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_DIR)/flow/14_final.def

eco-final-check-reset:
	$(MAKE) --no-print-directory check-reset RESET_NETLIST=$(ECO_FINAL_NETLIST)

# Core reset pulses of one to three edges on the routed ECO netlist
.PHONY: eco-final-reset-pulse
eco-final-reset-pulse:
	$(MAKE) --no-print-directory check-reset-pulse RESET_NETLIST=$(ECO_FINAL_NETLIST) \
	    RESET_PULSE_DIR=$(CHECKS_DIR)/eco_final_reset_pulse

eco-final-check-layers:
	$(MAKE) --no-print-directory check-layers LAYERS_GDS=$(ECO_DIR)/flow/huffman_packer.gds

eco-final-check-slvt:
	$(MAKE) --no-print-directory check-slvt SLVT_NETLIST=$(ECO_FINAL_NETLIST)

eco-check-views:
	$(MAKE) --no-print-directory check-views VIEWS_DIR=$(ECO_DIR)/flow/views \
	    VIEWS_DEF=$(ECO_DIR)/flow/14_final.def VIEWS_GDS=$(ECO_DIR)/flow/$(TOP).gds

# The same layer check on the tile's GDS
.PHONY: tile-final-check-layers
tile-final-check-layers:
	$(MAKE) --no-print-directory check-layers LAYERS_GDS=$(TILE_GDS)

# ------------------------------------------------------------------------------
# Change of function: patched copy of the sources
# ------------------------------------------------------------------------------

# The frozen base keeps its sources. The patches in eco/ are applied in
# order to a copy of them, and the paths in the copy's design description
# are then moved to the copied files, because the sign-off command reads
# them from the project's root.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := rtl tb/huffman_packer_tb.sv tb/icg_cell.v model tests/cases doc/interface.rst design.json

.PHONY: eco-source
eco-source: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCHES) $(shell find $(ECO_SOURCES) -type f) scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/doc $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	cp doc/interface.rst $(ECO_SRC)/doc/
	cp design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SRC) $@

# ------------------------------------------------------------------------------
# Eight-lane derivative: patched copy of the sources
# ------------------------------------------------------------------------------

# The derivative is built from a copy of the sources and the flow, with the
# ECO's patches applied first and then its own in l8/. Each hunk of its own
# patches must match its file exactly once before it is applied. Every
# module of the copy then takes the suffix _l8, so that a parent can hold
# both blocks. When the copy's content changes, everything built from it
# goes, so that no rule can judge a layout of an earlier copy.
L8_DIR      := build/l8
L8_SRC      := $(L8_DIR)/src
L8_TOP      := huffman_packer_l8
L8_PATCHES  := $(sort $(wildcard l8/*.patch))
L8_SOURCES  := $(ECO_SOURCES) flow
L8_BUILT    := $(addprefix $(L8_DIR)/,synth flow tb checks aside seed2 constraints)
l8_source_sums = (cd $(L8_SRC) && find . -type f | LC_ALL=C sort | xargs sha256sum) > $(1)

# The tiles' benches, layout scripts and cases are left out of the copy,
# since the derivative uses none of them and a change to them must not
# remove its build.
L8_OTHER_LEVELS = $(wildcard tb/packer_*tile_tb.sv flow/tile_*.tcl flow/pair_*.tcl tests/cases/tile_* \
                      tests/cases/check_gds_cells)

.PHONY: l8-source
l8-source: $(L8_SRC)/design.json

$(L8_SRC)/design.json: $(ECO_PATCHES) $(L8_PATCHES) $(shell find $(L8_SOURCES) -type f) scripts/eco_design.py \
        scripts/patch_once.py scripts/rename_modules.py
	mkdir -p $(L8_DIR)
	rm -f $(L8_DIR)/source_before.sum
	test ! -f $@ || $(call l8_source_sums,$(L8_DIR)/source_before.sum)
	rm -rf $(L8_SRC)
	mkdir -p $(L8_SRC)/doc $(L8_SRC)/tests
	cp -r rtl tb model flow $(L8_SRC)/
	cp -r tests/cases $(L8_SRC)/tests/
	cp doc/interface.rst $(L8_SRC)/doc/
	cp design.json $(L8_SRC)/
	rm -rf $(addprefix $(L8_SRC)/,$(L8_OTHER_LEVELS))
	for patch in $(ECO_PATCHES); do \
	    patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(L8_SRC) < $$patch || exit 1; done
	for patch in $(L8_PATCHES); do \
	    python3 scripts/patch_once.py $$patch $(L8_SRC) > /dev/null || exit 1; \
	    patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(L8_SRC) < $$patch || exit 1; done
	python3 scripts/rename_modules.py $(L8_SRC) _l8
	python3 scripts/eco_design.py $(L8_SRC) $@
	$(call l8_source_sums,$(L8_DIR)/source.sum)
	cmp -s $(L8_DIR)/source_before.sum $(L8_DIR)/source.sum || rm -rf $(L8_BUILT)
	rm -f $(L8_DIR)/source_before.sum

# A hunk whose old text stands twice in its file, and one whose text is
# missing, must each stop the copy.
.PHONY: l8-patch-bad
l8-patch-bad: $(ECO_SRC)/design.json
	$(call checks_expect_fail,l8-patch-bad-twice,python3 scripts/patch_once.py tests/cases/patch_once/twice.patch \
	    $(ECO_SRC),the old text matches 2 times)
	$(call checks_expect_fail,l8-patch-bad-missing,python3 scripts/patch_once.py tests/cases/patch_once/missing.patch \
	    $(ECO_SRC),the old text matches 0 times)

# ------------------------------------------------------------------------------
# Eight-lane derivative: synthesis, layout and checks
# ------------------------------------------------------------------------------

# The packer's own rules run on the derivative's folders, with its copy of
# the RTL and of the flow. The ECO's rules are moved aside in those runs,
# since they name the same files.
L8_CONFIG   := signoff/huffman_packer_l8.toml
L8_NETLIST  := $(L8_DIR)/synth/$(L8_TOP).v
L8_LAYOUT   := $(L8_DIR)/flow
L8_MAKE      = $(MAKE) --no-print-directory TOP=$(L8_TOP) LAYOUT_DIR=$(L8_LAYOUT) STAMP_DIR=$(L8_LAYOUT)/stamps \
                   FLOW_SRC=$(L8_SRC)/flow SYNTH_DIR=$(L8_DIR)/synth LAYOUT_NETLIST=$(L8_NETLIST) \
                   RTL_FILES="$(sort $(wildcard $(L8_SRC)/rtl/*.v))" ECO_DIR=$(L8_DIR)/aside \
                   CHECKS_DIR=$(L8_DIR)/checks SYNTH_SDC=$(L8_FLOW_FUNC) LAYOUT_SDC=$(L8_FLOW_FUNC) \
                   LAYOUT_MODES="$(L8_FLOW_MODES)" LAYOUT_HOOK=$(L8_LAYOUT_HOOK)

# The routed stages' tool settings of the derivative price area at the
# tool's default against slack, where the packer's spend it freely.
L8_LAYOUT_HOOK := tools/layout_hook_l8.tcl

# The derivative's flow times every stage at its own grade, 943 ps, and
# closes setup to a guard of 2% of the period beyond sign-off. The guard is
# added to the setup uncertainty of clk in copies of the plain constraints,
# which every stage reads, the final repair on the routed database
# included. Sign-off reads the plain constraints, so it should keep about
# the guard, room for a late change of function at this grade.
L8_SETUP_GUARD := 19
L8_FLOW_SDC    := $(L8_DIR)/constraints
L8_FLOW_FUNC   := $(L8_FLOW_SDC)/func.sdc
L8_FLOW_MODES  := $(L8_FLOW_FUNC) $(L8_FLOW_SDC)/shift.sdc

$(L8_FLOW_SDC)/%.sdc: constraints/%.sdc $(L8_SRC)/design.json
	mkdir -p $(@D)
	awk -v guard=$(L8_SETUP_GUARD) '{ print } \
	    /^set_clock_uncertainty -setup [0-9]+ \[all_clocks\]$$/ { found++; \
	        print "set_clock_uncertainty -setup " $$3 + guard " [get_clocks clk]" } \
	    END { exit found != 1 }' $< > $@.new
	mv $@.new $@

$(L8_NETLIST): $(L8_FLOW_MODES)

.PHONY: l8-synth l8-place l8-check-floorplan l8-early l8-equivalence l8-equivalence-layout l8-final l8-function
l8-synth: $(L8_SRC)/design.json
	$(L8_MAKE) synth

l8-place: l8-synth
	$(L8_MAKE) place

# The spare stage covers every register within the packer's reach, which
# takes 20 clusters of 21 cells in the derivative's core whatever the logic
# between the registers, so spares are a larger share of its fewer cells
# (plan, section 15.6). At its own grade synthesis gives 7,689 cells and
# repair adds fewer buffers, so the 420 spares come to about 5% of the
# placed cells, more once the logic shrinks further. The bound is 6%, which
# holds down to 7,000 placed cells. Held to the packer's 4%, its placed
# design must fail.
L8_SPARE_SHARE_MAX := 6

l8-check-floorplan: l8-place
	$(L8_MAKE) check-floorplan SPARE_SHARE_MAX=$(L8_SPARE_SHARE_MAX)

.PHONY: l8-check-floorplan-bad
l8-check-floorplan-bad: l8-place
	$(call checks_expect_fail,l8-check-floorplan-bad,env CHECK_DEF=$(L8_LAYOUT)/8_placed.def CHECK_NETLIST=$(L8_NETLIST) \
	    STACK_DIR=$(STACK_DIR) CHECK_SETTINGS=$(L8_SRC)/flow/settings.tcl CHECK_SPARE_SHARE_MAX=4 \
	    openroad -exit scripts/check_floorplan.tcl,spares are [0-9.]+% of the cells$(comma) outside 2 to 4%)

l8-early: l8-place
	signoff run $(L8_CONFIG) --early $(L8_LAYOUT)/8_placed.def --out $(L8_LAYOUT)/early

l8-equivalence: l8-synth
	$(L8_MAKE) eqcheck EQ_NETLIST=$(L8_NETLIST) EQ_NAME=l8_synth

l8-equivalence-layout: l8-place
	$(L8_MAKE) eqcheck EQ_NETLIST=$(L8_LAYOUT)/8_placed.v EQ_NAME=l8_layout EQ_IGNORED="TAPCELL* FILLER* DECAP*"

l8-final: l8-place
	$(L8_MAKE) final

# The packer's own checks at eight lanes, on the copy's RTL, design
# description and cases and on the derivative's layout files
L8_FINAL_DEF     := $(L8_LAYOUT)/14_final.def
L8_FINAL_NETLIST := $(L8_LAYOUT)/$(L8_TOP).v
L8_FINAL_GDS     := $(L8_LAYOUT)/$(L8_TOP).gds
L8_FLOORPLAN_DEF := $(L8_LAYOUT)/1_floorplan.def
L8_CHECK_MAKE     = $(L8_MAKE) LEVEL_LANES=8 LEVEL_RTL=$(L8_SRC)/rtl LEVEL_DESIGN=$(L8_SRC)/design.json \
                        LEVEL_CASES=$(L8_SRC)/tests/cases SIM_BUILD=$(L8_DIR)/tb
L8_CHECK_STEPS   := l8-latency l8-latency-bad l8-check-reset l8-check-reset-bad l8-check-scan l8-check-scan-bad \
                    l8-check-slvt l8-check-layers l8-check-outline l8-reset-pulse l8-final-reset-pulse

# The release run signs off the derivative beside the packer: its whole
# sign-off run, with the release bars where the packer's have them, its
# drop runs at SS and FF, and its own checks.
SIGNOFF_RUNS  += signoff-layout-huffman_packer_l8 signoff-drop-huffman_packer_l8-SS signoff-drop-huffman_packer_l8-FF
SIGNOFF_STEPS += l8-check-floorplan l8-check-floorplan-bad $(L8_CHECK_STEPS) l8-check-views l8-check-views-bad l8-check-views-bad-name \
                 l8-beat-width-12 l8-beat-width-12-bad

# The router's spread: the derivative's flow once more with the second
# router seed, in a folder of its own, judged by the sign-off command's
# slack and by its drop at each corner.
L8_SEED_DIR  := $(L8_DIR)/seed2
L8_SEED_RUNS := build/signoff/l8_seed2

.PHONY: l8-route-seed2
l8-route-seed2: l8-synth
	rm -rf $(L8_SEED_DIR)/flow_src
	mkdir -p $(L8_SEED_DIR)
	cp -r $(L8_SRC)/flow $(L8_SEED_DIR)/flow_src
	sed -i 's/^set route_seed         1$$/set route_seed         2/' $(L8_SEED_DIR)/flow_src/settings.tcl
	grep -q '^set route_seed         2$$' $(L8_SEED_DIR)/flow_src/settings.tcl
	$(L8_MAKE) LAYOUT_DIR=$(L8_SEED_DIR)/flow STAMP_DIR=$(L8_SEED_DIR)/flow/stamps \
	    FLOW_SRC=$(L8_SEED_DIR)/flow_src final
	signoff run $(L8_CONFIG) -D l8_flow=$(L8_SEED_DIR)/flow --only slack --out $(L8_SEED_RUNS)-slack
	for corner in SS TT FF; do \
	    signoff run $(L8_CONFIG) -D l8_flow=$(L8_SEED_DIR)/flow -D power_corner=$$corner --only ir \
	        --out $(L8_SEED_RUNS)-$$corner || exit 1; done

.PHONY: l8-checks $(L8_CHECK_STEPS)
l8-checks:
	bash scripts/ci.sh $(L8_CHECK_STEPS)

l8-latency: $(L8_SRC)/design.json
	$(L8_CHECK_MAKE) latency

l8-latency-bad: $(L8_SRC)/design.json
	$(L8_CHECK_MAKE) latency-bad

l8-check-reset: $(L8_SRC)/design.json
	$(L8_CHECK_MAKE) check-reset RESET_NETLIST=$(L8_FINAL_NETLIST)

.PHONY: l8-final-reset-pulse
l8-final-reset-pulse: $(L8_SRC)/design.json
	$(L8_CHECK_MAKE) check-reset-pulse RESET_NETLIST=$(L8_FINAL_NETLIST) RESET_PULSE_DIR=$(L8_DIR)/checks/final_reset_pulse

# The faults are planted in the copy's own RTL, because the derivative's
# patches may change the literal input and the ring.
l8-check-reset-bad: $(L8_SRC)/design.json
	$(L8_CHECK_MAKE) check-reset-bad

l8-check-scan: $(L8_SRC)/design.json
	$(L8_CHECK_MAKE) check-scan SCAN_NETLIST=$(L8_FINAL_DEF)

l8-check-scan-bad: $(L8_SRC)/design.json
	$(L8_CHECK_MAKE) check-scan-bad SCAN_NETLIST=$(L8_FINAL_DEF)

l8-check-slvt: $(L8_SRC)/design.json
	$(L8_CHECK_MAKE) check-slvt SLVT_NETLIST=$(L8_FINAL_NETLIST)

l8-check-layers: $(L8_SRC)/design.json
	$(L8_CHECK_MAKE) check-layers LAYERS_GDS=$(L8_FINAL_GDS)

l8-check-outline: $(L8_SRC)/design.json
	$(L8_CHECK_MAKE) check-outline OUTLINE_DEF=$(L8_FLOORPLAN_DEF)

CI_TARGETS += l8-latency l8-latency-bad l8-check-reset-bad

# The function checks of the copy: its bench at eight lanes, its mutants and
# its coverage. CI runs the bench alone. The design check requires the
# flow's constraints that the copy's description names.
l8-function: $(L8_SRC)/design.json $(L8_FLOW_MODES)
	signoff run $(L8_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/l8_function

.PHONY: l8-bench
l8-bench: $(L8_SRC)/design.json $(L8_FLOW_MODES)
	signoff run $(L8_CONFIG) --only lock,design,bench --out build/signoff/l8_bench

CI_TARGETS += l8-patch-bad l8-bench l8-check-floorplan l8-check-floorplan-bad l8-early l8-equivalence-layout

# ------------------------------------------------------------------------------
# Eight-lane derivative: hand-off views and their check
# ------------------------------------------------------------------------------

# Picture of the derivative's routed layout
.PHONY: l8-routed-picture
l8-routed-picture: doc/layout/routed_l8.png

doc/layout/routed_l8.png: $(L8_LAYOUT)/14_final.def flow/routed_picture.tcl
	mkdir -p $(@D) $(L8_LAYOUT)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(L8_LAYOUT)/routed.png PICTURE_WIDTH=900 \
	    STACK_DIR=$(STACK_DIR) openroad -exit flow/routed_picture.tcl > $(L8_LAYOUT)/logs/routed_picture.log 2>&1
	convert $(L8_LAYOUT)/routed.png -resize 75% -colors 16 -strip PNG8:$@
	test -s $@

# The views of the derivative come from the packer's rules, run on its
# folder with its final database taken as built.
.PHONY: l8-views l8-check-views l8-check-views-bad
l8-views: l8-final $(L8_SRC)/design.json
	$(L8_MAKE) -o $(L8_LAYOUT)/14_final.odb -o $(L8_LAYOUT)/14_final.def -o $(L8_LAYOUT)/$(L8_TOP).gds \
	    VIEW_COMMIT_FOLDER=views/l8/ VIEW_COMMIT_RULE=l8-views-commit VIEW_GRADES= views

# The derivative's small views are committed under views/l8/ by this
# target alone, at its one grade.
L8_VIEW_COMMITTED := $(L8_TOP).lef $(patsubst %,$(L8_TOP)_%.lib,$(VIEW_CORNERS)) $(addsuffix .sdc,$(VIEW_MODES))

.PHONY: l8-views-commit
l8-views-commit:
	mkdir -p views/l8
	cp $(addprefix $(L8_LAYOUT)/views/,$(L8_VIEW_COMMITTED)) views/l8/

# The views are held to the die that the derivative's outline fixes (core
# 149.04 x 99.36 um), to the copy's top and port table at eight lanes, and
# to its one grade.
L8_DIE        := 152.28 101.52
L8_VIEW_LEVEL  := TOP=$(L8_TOP) VIEWS_RTL=$(L8_SRC)/rtl/huffman_packer.v \
                  VIEWS_INTERFACE=$(L8_SRC)/doc/interface.rst VIEWS_LANES=8 VIEWS_DIE="$(L8_DIE)" \
                  VIEWS_PERIODS=943 CHECKS_DIR=$(L8_DIR)/checks
L8_VIEW_LAYOUT := VIEWS_DIR=$(L8_LAYOUT)/views VIEWS_DEF=$(L8_LAYOUT)/14_final.def \
                  VIEWS_GDS=$(L8_LAYOUT)/$(L8_TOP).gds

l8-check-views: $(L8_SRC)/design.json
	$(MAKE) --no-print-directory check-views $(L8_VIEW_LAYOUT) $(L8_VIEW_LEVEL)

# Each view of the derivative, renamed in turn to the packer's top, must
# fail the check.
.PHONY: l8-check-views-bad-name
l8-check-views-bad-name: $(L8_SRC)/design.json
	$(MAKE) --no-print-directory check-views-bad-name $(L8_VIEW_LAYOUT) $(L8_VIEW_LEVEL)

# The damaged views of the packer, drawn at eight lanes on the derivative's
# die, must each fail the derivative's check. Views of either level must
# fail the other's check on their size and literal pins, and the frozen top
# must fail at eight lanes.
L8_VIEW_PACKER := $(L8_DIR)/checks/views_packer
L8_VIEW_WHOLE  := $(L8_DIR)/checks/views/whole
l8_views_check  = $(MAKE) --no-print-directory check-views VIEWS_DIR=$(1) VIEWS_DEF=$(1)/14_final.def \
                      VIEWS_GDS=$(1)/$(L8_TOP).gds TOP=$(L8_TOP) $(2)

l8-check-views-bad: CHECKS_DIR := $(L8_DIR)/checks
l8-check-views-bad: $(L8_SRC)/design.json
	$(MAKE) --no-print-directory check-views-bad $(L8_VIEW_LEVEL)
	@rm -rf $(L8_VIEW_PACKER)
	@$(CHECKS_PYTHON) tests/cases/check_views/make_views.py $(L8_VIEW_PACKER) --top $(L8_TOP)
	$(call checks_expect_fail,l8-check-views-bad-packer-size,$(call l8_views_check,$(L8_VIEW_PACKER),$(L8_VIEW_LEVEL)) \
	    ,LEF size 172.53 x 115.02 um, not )
	$(call checks_expect_fail,l8-check-views-bad-packer-pins,$(call l8_views_check,$(L8_VIEW_PACKER),$(L8_VIEW_LEVEL)) \
	    ,LEF pin lit_data\[95\] is not a port of the RTL)
	$(call checks_expect_fail,l8-check-views-bad-derivative-size,$(call l8_views_check,$(L8_VIEW_WHOLE)) \
	    ,LEF size [0-9.]+ x [0-9.]+ um, not 172.53 x 115.02)
	$(call checks_expect_fail,l8-check-views-bad-derivative-pins,$(call l8_views_check,$(L8_VIEW_WHOLE)) \
	    ,LEF has no pin lit_data\[95\])
	$(call checks_expect_fail,l8-check-views-bad-top,$(call l8_views_check,$(L8_VIEW_WHOLE),$(L8_VIEW_LEVEL) \
	    VIEWS_RTL=rtl/huffman_packer.v),RTL rtl/huffman_packer.v sets LANES to 12, not 8)

CI_TARGETS += l8-check-views-bad


# ------------------------------------------------------------------------------
# Eight-lane derivative: footprint held from release 1.4
# ------------------------------------------------------------------------------

# A parent placed release 1.4 from its die, pins, SRAMs and feed points, so
# each new layout of the derivative is held to a reference of them. The
# reference was written from the layout of run release-10, which a clean
# build no longer holds, so it is written again only from files named on
# the command line.
L8_FOOTPRINT          := doc/layout/l8_footprint.tsv
L8_FOOTPRINT_DEF      ?=
L8_FOOTPRINT_FEEDS    ?=
L8_FOOTPRINT_RUN      ?= release-10 (release 1.4)
L8_FEED_POINTS        := $(L8_LAYOUT)/reports/5_feed_points.txt
L8_FOOTPRINT_CHECKS   := $(L8_DIR)/checks/footprint
l8_footprint_check     = python3 scripts/footprint.py check --reference $(L8_FOOTPRINT) --def $(1) --feeds $(2)

.PHONY: l8-footprint-reference l8-check-footprint l8-check-footprint-bad
l8-footprint-reference:
	@test -n "$(L8_FOOTPRINT_DEF)" -a -n "$(L8_FOOTPRINT_FEEDS)" || { echo "footprint FAIL: name the" \
	    "released layout's L8_FOOTPRINT_DEF and L8_FOOTPRINT_FEEDS"; exit 1; }
	python3 scripts/footprint.py write --def $(L8_FOOTPRINT_DEF) --feeds $(L8_FOOTPRINT_FEEDS) \
	    --run "$(L8_FOOTPRINT_RUN)" --rule $@ --out $(L8_FOOTPRINT)

l8-check-footprint l8-check-footprint-bad: CHECKS_DIR := $(L8_FOOTPRINT_CHECKS)

l8-check-footprint:
	$(call checks_run,footprint,$(call l8_footprint_check,$(L8_FINAL_DEF),$(L8_FEED_POINTS)))

# lit_data[0] moved one M4 track, and one VDD feed point one M7 track,
# must each fail.
l8-check-footprint-bad:
	@mkdir -p $(L8_FOOTPRINT_CHECKS)
	python3 tests/cases/footprint/move_pin_and_feed.py $(L8_FINAL_DEF) $(L8_FEED_POINTS) $(L8_FOOTPRINT_CHECKS)
	$(call checks_expect_fail,l8-check-footprint-bad-pin,$(call l8_footprint_check,$(L8_FOOTPRINT_CHECKS)/moved_pin.def \
	    ,$(L8_FEED_POINTS)),pin lit_data\[0\] moved)
	$(call checks_expect_fail,l8-check-footprint-bad-feed,$(call l8_footprint_check,$(L8_FINAL_DEF) \
	    ,$(L8_FOOTPRINT_CHECKS)/moved_feed.txt),feed point VDD M7 [0-9.]+ [0-9.]+ um is missing)

SIGNOFF_STEPS += l8-check-footprint l8-check-footprint-bad


# ------------------------------------------------------------------------------
# Eight-lane derivative: the clocks that each stage timed
# ------------------------------------------------------------------------------

# Synthesis and every layout stage that reads constraints write the period
# and uncertainty of each clock as their timer holds them, in each mode. A
# stage of one SDC reads the functional constraints. Every stage must time
# clk at 943 ps in the functional mode and 10 ns in scan shift, with the
# setup guard of 19 ps on its 28 ps of setup uncertainty in both modes, and
# ring_clk at 10 ns with the sign-off uncertainty. Synthesis does not time
# hold.
L8_CLOCK_STAGES := 1_floorplan 6_global_place 7_spares 8_placed \
                   $(addsuffix =func$(comma)shift,9_cts 10_groute 11_route 13_eco 14_final)
L8_CLOCK_SYNTH  := $(L8_DIR)/synth
L8_CLOCK_CHECKS := $(L8_DIR)/checks/stage_clocks
L8_CLOCK_BAD    := $(L8_CLOCK_CHECKS)/bad
l8_stage_clocks  = python3 scripts/check_stage_clocks.py --synthesis $(1) --layout $(2) \
                       $(addprefix --stage ,$(L8_CLOCK_STAGES)) \
                       --period clk=943 --period shift:clk=10000 --period ring_clk=10000 \
                       --setup clk=47 --setup ring_clk=28 --hold clk=8 --hold ring_clk=8

.PHONY: l8-check-stage-clocks l8-check-stage-clocks-bad
l8-check-stage-clocks l8-check-stage-clocks-bad: CHECKS_DIR := $(L8_CLOCK_CHECKS)

l8-check-stage-clocks: $(L8_SRC)/design.json
	$(call checks_run,stage_clocks,$(call l8_stage_clocks,$(L8_CLOCK_SYNTH),$(L8_LAYOUT)))

# A copy of the reports in which 8_placed timed clk at 833 ps must fail, and
# so must one in which 14_final lost its scan shift mode.
l8-check-stage-clocks-bad: $(L8_SRC)/design.json
	rm -rf $(L8_CLOCK_BAD)
	mkdir -p $(L8_CLOCK_BAD)/synth $(L8_CLOCK_BAD)/flow/reports
	cp $(L8_CLOCK_SYNTH)/clocks.txt $(L8_CLOCK_BAD)/synth/
	cp $(L8_LAYOUT)/reports/*_clocks.txt $(L8_CLOCK_BAD)/flow/reports/
	cp -r $(L8_CLOCK_BAD)/flow $(L8_CLOCK_BAD)/no_shift
	sed -i -E 's/^(default +clk +)943\.0 /\1833.0 /' $(L8_CLOCK_BAD)/flow/reports/8_placed_clocks.txt
	grep -q -E '^default +clk +833\.0 ' $(L8_CLOCK_BAD)/flow/reports/8_placed_clocks.txt
	sed -i '/^shift /d' $(L8_CLOCK_BAD)/no_shift/reports/14_final_clocks.txt
	$(call checks_expect_fail,l8-check-stage-clocks-bad-833,$(call l8_stage_clocks,$(L8_CLOCK_BAD)/synth \
	    ,$(L8_CLOCK_BAD)/flow),8_placed +FAIL: default clk period 833 ps)
	$(call checks_expect_fail,l8-check-stage-clocks-bad-mode,$(call l8_stage_clocks,$(L8_CLOCK_BAD)/synth \
	    ,$(L8_CLOCK_BAD)/no_shift),14_final +FAIL: mode shift is missing)

SIGNOFF_STEPS += l8-check-stage-clocks l8-check-stage-clocks-bad

# ------------------------------------------------------------------------------
# Eight-lane derivative: the beat-width patch at twelve lanes
# ------------------------------------------------------------------------------

# The beat-width patch builds the skid queue and the busy cycle only where a
# segment can pass 128 bits, so at twelve lanes it must change nothing. It is
# applied alone to a copy of the ECO's RTL, the ECO's synthesized netlist is
# proved equal to that copy, and the copy's own synthesis must keep every
# flip-flop of the ECO's netlist under its name. The proof leaves registers
# free, so it cannot see a name.
L8_WIDTH_PATCH := l8/20_beat_width.patch
L8_WIDTH_DIR   := $(L8_DIR)/width12
L8_WIDTH_BAD   := $(L8_DIR)/width12_bad

# l8_width_rtl DIR: the RTL files of the copy in DIR
l8_width_rtl = $(patsubst rtl/%,$(1)/rtl/%,$(RTL_FILES))

# l8_width_proof DIR NAME: the ECO's netlist against the RTL of the copy in
# DIR, guided by the stages of the ECO's synthesis
l8_width_proof = $(MAKE) --no-print-directory -o $(ECO_SYNTH_NETLIST) eqcheck SYNTH_DIR=$(ECO_SYNTH_DIR) \
    EQ_NETLIST=$(ECO_SYNTH_NETLIST) EQ_NAME=$(2) RTL_FILES="$(call l8_width_rtl,$(1))" ECO_DIR=$(L8_DIR)/aside

# l8_width_synth DIR: the copy in DIR synthesized by the packer's rule
l8_width_synth = $(MAKE) --no-print-directory synth SYNTH_DIR=$(1)/synth RTL_FILES="$(call l8_width_rtl,$(1))" \
    ECO_DIR=$(L8_DIR)/aside

$(L8_WIDTH_DIR)/patched.txt: $(ECO_SRC)/design.json $(L8_WIDTH_PATCH) scripts/patch_once.py
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(@D)/
	python3 scripts/patch_once.py $(L8_WIDTH_PATCH) $(@D) > $@.new
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(@D) < $(L8_WIDTH_PATCH)
	mv $@.new $@

.PHONY: l8-beat-width-12 l8-beat-width-12-bad
l8-beat-width-12: $(L8_WIDTH_DIR)/patched.txt $(ECO_SYNTH_NETLIST)
	$(call l8_width_proof,$(L8_WIDTH_DIR),l8_width12)
	$(call l8_width_synth,$(L8_WIDTH_DIR))
	python3 scripts/pair_registers.py $(ECO_SYNTH_NETLIST) $(L8_WIDTH_DIR)/synth/$(TOP).v

# Two copies that must fail: one with a bit inverted in the ready gap, which
# the proof must find, and one with a register renamed, which the proof
# passes and the pairing must find.
l8-beat-width-12-bad: $(L8_WIDTH_DIR)/patched.txt $(ECO_SYNTH_NETLIST)
	rm -rf $(L8_WIDTH_BAD)
	mkdir -p $(L8_WIDTH_BAD)/inverted $(L8_WIDTH_BAD)/renamed
	cp -r $(L8_WIDTH_DIR)/rtl $(L8_WIDTH_BAD)/inverted/
	cp -r $(L8_WIDTH_DIR)/rtl $(L8_WIDTH_BAD)/renamed/
	perl -0 -i -pe 's/a4_valid & a4_crossings\[1\]/a4_valid & ~a4_crossings[1]/' $(L8_WIDTH_BAD)/inverted/rtl/shift_crossbar.v
	perl -0 -i -pe 's/\bbusy_word\b/busy_index/g' $(L8_WIDTH_BAD)/renamed/rtl/merge_unit.v
	! cmp -s $(L8_WIDTH_DIR)/rtl/shift_crossbar.v $(L8_WIDTH_BAD)/inverted/rtl/shift_crossbar.v
	! cmp -s $(L8_WIDTH_DIR)/rtl/merge_unit.v $(L8_WIDTH_BAD)/renamed/rtl/merge_unit.v
	$(call checks_expect_fail,l8-beat-width-12-bad-inverted,$(call l8_width_proof,$(L8_WIDTH_BAD)/inverted,l8_width12_inverted) \
	    ,$(EQ_DIFFERENT))
	$(call l8_width_synth,$(L8_WIDTH_BAD)/renamed) > $(L8_WIDTH_BAD)/renamed/synth.txt
	$(call checks_expect_fail,l8-beat-width-12-bad-renamed,python3 scripts/pair_registers.py $(ECO_SYNTH_NETLIST) \
	    $(L8_WIDTH_BAD)/renamed/synth/$(TOP).v,9 flip-flops of .* have no partner by name)

# ------------------------------------------------------------------------------
# Change of function: GDS and hand-off views of the ECO layout
# ------------------------------------------------------------------------------

ECO_FINAL_GDS := $(ECO_DIR)/flow/huffman_packer.gds

.PHONY: eco-gds eco-views
eco-gds: $(ECO_FINAL_GDS)

$(ECO_FINAL_GDS): $(ECO_DIR)/flow/14_final.def flow/gds.py $(STACK_DIR)/asap7_m7.lyt
	$(gds_merge)

# The views of the ECO layout come from the base's rules, run on the ECO's
# folder with its final database taken as built. The ECO's own rules are
# moved aside in that run, since they name the same files.
eco-views: $(ECO_DIR)/flow/14_final.def $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_DIR)/flow ECO_DIR=$(ECO_DIR)/aside \
	    -o $(ECO_DIR)/flow/14_final.odb -o $(ECO_DIR)/flow/14_final.def -o $(ECO_FINAL_GDS) views

# Picture of the ECO layout, the layout of release 1.2
.PHONY: eco-routed-picture
eco-routed-picture: doc/layout/routed_eco.png

doc/layout/routed_eco.png: $(ECO_DIR)/flow/14_final.def flow/routed_picture.tcl
	mkdir -p $(@D) $(ECO_DIR)/flow/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(ECO_DIR)/flow/routed.png PICTURE_WIDTH=900 \
	    STACK_DIR=$(STACK_DIR) openroad -exit flow/routed_picture.tcl > $(ECO_DIR)/flow/logs/routed_picture.log 2>&1
	convert $(ECO_DIR)/flow/routed.png -resize 75% -colors 16 -strip PNG8:$@
	test -s $@

# The ECO's small views are committed under views/eco/ by this target alone.
.PHONY: eco-views-commit
eco-views-commit:
	mkdir -p views/eco
	cp $(addprefix $(ECO_DIR)/flow/views/,$(VIEW_COMMITTED)) views/eco/

# ------------------------------------------------------------------------------
# Change of function: logic that changed, and the edited base against it
# ------------------------------------------------------------------------------

ECO_DIFF      = python3 scripts/eco_diff.py
ECO_DIFF_LIBS = $(foreach vt,RVT LVT SLVT,--liberty '$(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_*.lib*')

# Sinks whose next state differs between the base's synthesis and the
# patched copy's: the logic that the spares must build.
.PHONY: eco-diff eco-check-edit eco-check-edit-bad
eco-diff: $(ECO_DIR)/changed.txt

$(ECO_DIR)/changed.txt: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_diff.py
	$(ECO_DIFF) $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_DIFF_LIBS) | tee $@.new
	mv $@.new $@

# The edited base, spares aside, must agree with the patched synthesis in
# every sink. The unedited base must not.
eco-check-edit: $(ECO_DIR)/flow/1_edit.v $(ECO_SYNTH_NETLIST)
	$(ECO_DIFF) $(ECO_SYNTH_NETLIST) $< --ignore 'spare_*' --expect-equal $(ECO_DIFF_LIBS)

eco-check-edit-bad: $(FINAL_NETLIST) $(ECO_SYNTH_NETLIST)
	$(call checks_expect_fail,eco-check-edit-bad,$(ECO_DIFF) $(ECO_SYNTH_NETLIST) $(FINAL_NETLIST) \
	    --ignore 'spare_*' --expect-equal $(ECO_DIFF_LIBS),FAIL 5 sinks differ)

# ------------------------------------------------------------------------------
# Integration notes
# ------------------------------------------------------------------------------

# The figures of doc/integration.rst come from the release runs as they lie
# in build/signoff. The packer's are those of the ECO layout: the sign-off runs
# of both ECO grades and their drop runs at SS and FF. The derivative's are
# those of its one grade, in the blocks of the notes named l8-. Each timing
# session is loaded twice, as signed off and without the modelled port
# drivers, as the timing models are written. A level names its own grades,
# run, layout and hand-off SDC in variables of its own prefix (none for the
# packer, L8_ for the derivative).
INTEGRATION_DIR      := build/integration
INTEGRATION_RUNS     := build/signoff
INTEGRATION_NOTES    := doc/integration.rst
INTEGRATION_CORNERS  := SS TT FF
integration_timing    = $(foreach grade,$(1),$(foreach session,signoff model,\
                            $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION_DIR)/timing/$(grade)-$(session)-$(corner).tsv)))
integration_feeds     = $(foreach grade,$(1),\
                            $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION_DIR)/feeds/$(grade)-$(corner).tsv))

INTEGRATION_LEVEL    := packer
INTEGRATION_RUN      ?= release-15
INTEGRATION_GRADES   := huffman_packer_eco huffman_packer_1200_eco
INTEGRATION_LAYOUT   := $(ECO_DIR)/flow/14_final.def
INTEGRATION_SDC      := $(ECO_DIR)/flow/views/func.sdc $(ECO_DIR)/flow/views/func_1200.sdc
INTEGRATION_TIMING   := $(call integration_timing,$(INTEGRATION_GRADES))
INTEGRATION_FEEDS    := $(call integration_feeds,$(INTEGRATION_GRADES))

# The derivative's figures name the next release run, which repeats its
# sign-off and drop runs on its layout.
L8_INTEGRATION_LEVEL  := l8
L8_INTEGRATION_RUN    ?= release-15
L8_INTEGRATION_GRADES := huffman_packer_l8
L8_INTEGRATION_LAYOUT := $(L8_LAYOUT)/14_final.def
L8_INTEGRATION_SDC    := $(L8_LAYOUT)/views/func.sdc
L8_INTEGRATION_TIMING := $(call integration_timing,$(L8_INTEGRATION_GRADES))
L8_INTEGRATION_FEEDS  := $(call integration_feeds,$(L8_INTEGRATION_GRADES))

# The derivative's pins come from its final DEF, its scan chains from the
# scan check's trace of that DEF, its spare clusters from the spare stage's
# report and the floorplan check, and the timing of its hand-off views from
# their comparison with its sign-off run.
L8_INTEGRATION_CHAINS    := $(L8_DIR)/checks/scan/chains.txt
L8_INTEGRATION_SPARES    := $(L8_LAYOUT)/reports/7_spares.txt
L8_INTEGRATION_FLOORPLAN := $(L8_LAYOUT)/check_floorplan.txt
L8_INTEGRATION_HANDOFF   := $(INTEGRATION_DIR)/handoff/$(L8_INTEGRATION_GRADES).tsv
L8_INTEGRATION_FIGURES   := $(L8_INTEGRATION_CHAINS) $(L8_INTEGRATION_SPARES) $(L8_INTEGRATION_FLOORPLAN) \
                            $(L8_INTEGRATION_HANDOFF)
L8_INTEGRATION_OPTIONS   := --chains $(L8_INTEGRATION_CHAINS) --spares $(L8_INTEGRATION_SPARES) \
                            --floorplan $(L8_INTEGRATION_FLOORPLAN) --handoff $(L8_INTEGRATION_HANDOFF)

# integration_tables LEVEL,TIMING,FEEDS,NOTES[,LAYOUT[,SDC[,OPTIONS]]]: the
# generator on the figures of the level whose variables start with LEVEL.
# OPTIONS come last, so that each replaces the level's own of its name.
integration_tables = python3 scripts/integration_tables.py --level $($(1)INTEGRATION_LEVEL) \
                         --run $($(1)INTEGRATION_RUN) --grades $($(1)INTEGRATION_GRADES) --timing $(2) \
                         --feeds $(3) --reference $(or $(6),$($(1)INTEGRATION_SDC)) --notes $(4) \
                         --layout $(or $(5),$($(1)INTEGRATION_LAYOUT)) $($(1)INTEGRATION_OPTIONS) $(7)

# Both levels write into the same notes, one after the other.
.PHONY: integration-notes
integration-notes: $(INTEGRATION_TIMING) $(INTEGRATION_FEEDS) $(INTEGRATION_SDC) \
        $(L8_INTEGRATION_TIMING) $(L8_INTEGRATION_FEEDS) $(L8_INTEGRATION_SDC) $(L8_INTEGRATION_FIGURES) \
        scripts/integration_tables.py
	$(call integration_tables,,$(INTEGRATION_TIMING),$(INTEGRATION_FEEDS),$(INTEGRATION_NOTES))
	$(call integration_tables,L8_,$(L8_INTEGRATION_TIMING),$(L8_INTEGRATION_FEEDS),$(INTEGRATION_NOTES))
	$(MAKE) --no-print-directory pair-integration-notes

# The chains are those that the scan check traced, and the spare figures
# those of a floorplan check that passed, on the derivative's layout. These
# rules, and that of the views' timing below, stand only outside the
# derivative's own runs of the packer's rules, whose rules make the same
# files and would otherwise be replaced by rules that call them again.
ifneq ($(LAYOUT_DIR),$(L8_LAYOUT))
$(L8_INTEGRATION_CHAINS): $(L8_FINAL_DEF)
	$(MAKE) --no-print-directory l8-check-scan

$(L8_INTEGRATION_FLOORPLAN): $(L8_LAYOUT)/8_placed.def
	$(MAKE) --no-print-directory l8-check-floorplan
endif

# Timing stems are the session and the corner, as in model-SS. The drop at TT
# is that of the whole sign-off run, the others those of the drop runs.
define integration_grade
$(INTEGRATION_DIR)/timing/$(1)-%.tsv: $(INTEGRATION_RUNS)/$(1)/report.json scripts/integration_figures.tcl \
        scripts/signoff_session.tcl
	@mkdir -p $$(@D)
	FIGURES_RUN=$(INTEGRATION_RUNS)/$(1) FIGURES_SESSION=$$(word 1,$$(subst -, ,$$*)) \
	    FIGURES_CORNER=$$(word 2,$$(subst -, ,$$*)) FIGURES_OUT=$$@ \
	    openroad -no_splash -threads 1 -exit scripts/integration_figures.tcl > $$(@:.tsv=.log) 2>&1 \
	    || { tail -n 3 $$(@:.tsv=.log); exit 1; }

$(INTEGRATION_DIR)/feeds/$(1)-TT.tsv: $(INTEGRATION_RUNS)/$(1)/report.json signoff/$(1).toml scripts/feed_currents.py
	@mkdir -p $$(@D)
	python3 scripts/feed_currents.py $(INTEGRATION_RUNS)/$(1) signoff/$(1).toml --out $$@

$(INTEGRATION_DIR)/feeds/$(1)-%.tsv: $(INTEGRATION_RUNS)/drop_$(1)-%/report.json signoff/$(1).toml scripts/feed_currents.py
	@mkdir -p $$(@D)
	python3 scripts/feed_currents.py $(INTEGRATION_RUNS)/drop_$(1)-$$* signoff/$(1).toml --out $$@
endef

$(foreach grade,$(INTEGRATION_GRADES) $(L8_INTEGRATION_GRADES),$(eval $(call integration_grade,$(grade))))

# ------------------------------------------------------------------------------
# Eight-lane derivative: timing of the hand-off views
# ------------------------------------------------------------------------------

# The derivative's hand-off netlist, SPEF and SDC alone, in OpenSTA, at every
# mode and corner of its one grade, by the packer's rule
L8_VIEW_TIMING := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(L8_LAYOUT)/views/timing/$(mode)_$(corner).txt))
L8_VIEW_SDC    := $(patsubst %,$(L8_LAYOUT)/views/%.sdc,$(VIEW_MODES))

.PHONY: l8-views-timing l8-views-slack
l8-views-timing: l8-views
	$(L8_MAKE) -o $(L8_LAYOUT)/14_final.odb -o $(L8_LAYOUT)/14_final.def -o $(L8_LAYOUT)/$(L8_TOP).gds \
	    VIEW_GRADES= views-timing

ifneq ($(LAYOUT_DIR),$(L8_LAYOUT))
$(L8_VIEW_TIMING) &: $(addprefix $(L8_LAYOUT)/views/,$(L8_TOP).v $(L8_TOP).spef) $(L8_VIEW_SDC) flow/views_timing.tcl
	$(MAKE) --no-print-directory l8-views-timing
endif

# The worst slacks of the views must equal the sign-off run's within 1 ps,
# at every mode, corner and kind of endpoint.
l8-views-slack: $(L8_INTEGRATION_HANDOFF)

$(L8_INTEGRATION_HANDOFF): $(INTEGRATION_RUNS)/$(L8_INTEGRATION_GRADES)/report.json $(L8_VIEW_TIMING) \
        scripts/views_slack.py
	@mkdir -p $(@D)
	python3 scripts/views_slack.py $(INTEGRATION_RUNS)/$(L8_INTEGRATION_GRADES) --timing $(L8_VIEW_TIMING) \
	    --sdc $(L8_VIEW_SDC) --out $@

SIGNOFF_STEPS += l8-views-slack

# Damaged copies of the figures, the notes and the runs must each stop the
# notes, for the reason planted in them, and so must the layout of another
# level, which the runs did not judge.
INTEGRATION_BAD     := $(INTEGRATION_DIR)/bad
INTEGRATION_FIRST   := $(firstword $(INTEGRATION_GRADES))
INTEGRATION_FOREIGN := $(L8_LAYOUT)/14_final.def
INTEGRATION_DROP    := $(INTEGRATION_RUNS)/drop_$(INTEGRATION_FIRST)-SS
integration_report   = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); $(1); \
                           json.dump(report, open(sys.argv[2], "w"))'

.PHONY: integration-notes-bad
integration-notes-bad: $(INTEGRATION_TIMING) $(INTEGRATION_FEEDS) $(INTEGRATION_SDC)
	rm -rf $(INTEGRATION_BAD)
	mkdir -p $(INTEGRATION_BAD)/timing $(INTEGRATION_BAD)/root/constraints $(INTEGRATION_BAD)/layout \
	    $(INTEGRATION_BAD)/drop
	cp $(INTEGRATION_TIMING) $(INTEGRATION_BAD)/timing/
	awk -F '\t' -v OFS='\t' '$$1 == "clk.mean" { $$2 += 1 } 1' $(INTEGRATION_DIR)/timing/$(INTEGRATION_FIRST)-signoff-SS.tsv \
	    > $(INTEGRATION_BAD)/timing/$(INTEGRATION_FIRST)-signoff-SS.tsv
	$(call checks_expect_fail,integration-bad-arrival,$(call integration_tables,,$(INTEGRATION_TIMING:$(INTEGRATION_DIR)/%=$(INTEGRATION_BAD)/%) \
	    ,$(INTEGRATION_FEEDS),$(INTEGRATION_NOTES)),clk mean .* the run judged)
	grep -v -x -E '.. (begin|end) figures drop' $(INTEGRATION_NOTES) > $(INTEGRATION_BAD)/integration.rst
	$(call checks_expect_fail,integration-bad-place,$(call integration_tables,,$(INTEGRATION_TIMING),$(INTEGRATION_FEEDS) \
	    ,$(INTEGRATION_BAD)/integration.rst),has no place for the figures drop)
	$(call integration_report,report["inputs"]["$(INTEGRATION_LAYOUT)"] = "0" * 64) \
	    $(INTEGRATION_DROP)/report.json $(INTEGRATION_BAD)/layout/report.json
	sed 's|^run\t.*|run\t$(INTEGRATION_BAD)/layout|' $(INTEGRATION_DIR)/feeds/$(INTEGRATION_FIRST)-SS.tsv \
	    > $(INTEGRATION_BAD)/layout.tsv
	$(call checks_expect_fail,integration-bad-layout,$(call integration_tables,,$(INTEGRATION_TIMING) \
	    ,$(filter-out %/$(INTEGRATION_FIRST)-SS.tsv,$(INTEGRATION_FEEDS)) $(INTEGRATION_BAD)/layout.tsv \
	    ,$(INTEGRATION_NOTES)),the runs judged different layouts)
	cp $(INTEGRATION_NOTES) $(INTEGRATION_BAD)/foreign.rst
	$(call checks_expect_fail,integration-bad-foreign,$(call integration_tables,,$(INTEGRATION_TIMING),$(INTEGRATION_FEEDS) \
	    ,$(INTEGRATION_BAD)/foreign.rst,$(INTEGRATION_FOREIGN)),gives no checksum of $(INTEGRATION_FOREIGN))
	$(call integration_report,report["checks"]["ir"]["items"][0]["status"] = "fail") \
	    $(INTEGRATION_DROP)/report.json $(INTEGRATION_BAD)/drop/report.json
	ln -s $(abspath $(addprefix $(INTEGRATION_DROP)/,power ir)) $(INTEGRATION_BAD)/drop/
	$(call checks_expect_fail,integration-bad-drop,python3 scripts/feed_currents.py $(INTEGRATION_BAD)/drop \
	    signoff/$(INTEGRATION_FIRST).toml --out $(INTEGRATION_BAD)/drop.tsv,the drop of VDD did not pass)
	cp constraints/func.sdc $(INTEGRATION_BAD)/root/constraints/
	echo 'set_load 20 [all_outputs]' >> $(INTEGRATION_BAD)/root/constraints/func.sdc
	$(call checks_expect_fail,integration-bad-sdc,sh -c 'cd $(INTEGRATION_BAD)/root && \
	    FIGURES_RUN=$(abspath $(INTEGRATION_RUNS)/$(INTEGRATION_FIRST)) FIGURES_CORNER=SS FIGURES_SESSION=signoff \
	    FIGURES_OUT=figures.tsv openroad -no_splash -threads 1 -exit $(abspath scripts/integration_figures.tcl)' \
	    ,constraints/func.sdc differs)

# The derivative's figures must stop on the packer's layout, on the packer's
# figures, and on damaged copies of its own timing figures, feed table,
# hand-off SDC and notes, of its final DEF, scan chains, spare report and
# floorplan check, and of the timing of its views. Their runs are made only
# by make signoff, so these checks, and the packer's, are its steps and not
# CI's.
L8_INTEGRATION_BAD    := $(INTEGRATION_DIR)/bad_l8
L8_INTEGRATION_FIRST  := $(firstword $(L8_INTEGRATION_GRADES))
L8_PACKER_TIMING      := $(call integration_timing,$(INTEGRATION_FIRST))
L8_PACKER_FEEDS       := $(call integration_feeds,$(INTEGRATION_FIRST))

SIGNOFF_STEPS += integration-notes-bad l8-integration-notes-bad

# The pin fault is planted in a layout that the runs judged: copies of the
# three reports give the damaged DEF its checksum, and copies of the figures
# name those reports.
L8_INTEGRATION_JUDGES := $(L8_INTEGRATION_FIRST) $(addprefix drop_$(L8_INTEGRATION_FIRST)-,SS FF)
L8_INTEGRATION_MOVED  := $(L8_INTEGRATION_BAD)/moved_pin.def
L8_INTEGRATION_SLACK   = python3 scripts/views_slack.py $(INTEGRATION_RUNS)/$(L8_INTEGRATION_FIRST) \
                             --sdc $(L8_VIEW_SDC) --out $(L8_INTEGRATION_BAD)/slack.tsv --timing

.PHONY: l8-integration-notes-bad
l8-integration-notes-bad: $(L8_INTEGRATION_TIMING) $(L8_INTEGRATION_FEEDS) $(L8_INTEGRATION_SDC) \
        $(L8_INTEGRATION_FIGURES) $(L8_VIEW_TIMING) $(L8_PACKER_TIMING) $(L8_PACKER_FEEDS)
	rm -rf $(L8_INTEGRATION_BAD)
	mkdir -p $(L8_INTEGRATION_BAD)/timing $(L8_INTEGRATION_BAD)/feeds
	cp $(INTEGRATION_NOTES) $(L8_INTEGRATION_BAD)/integration.rst
	$(call checks_expect_fail,l8-integration-bad-layout,$(call integration_tables,L8_,$(L8_INTEGRATION_TIMING) \
	    ,$(L8_INTEGRATION_FEEDS),$(L8_INTEGRATION_BAD)/integration.rst,$(INTEGRATION_LAYOUT)) \
	    ,gives no checksum of $(INTEGRATION_LAYOUT))
	$(call checks_expect_fail,l8-integration-bad-grades,$(call integration_tables,L8_,$(L8_PACKER_TIMING) \
	    ,$(L8_PACKER_FEEDS),$(L8_INTEGRATION_BAD)/integration.rst,$(INTEGRATION_LAYOUT)) \
	    ,timing figures of .*$(INTEGRATION_FIRST).*$(comma) not of the grades)
	cp $(L8_INTEGRATION_TIMING) $(L8_INTEGRATION_BAD)/timing/
	awk -F '\t' -v OFS='\t' '$$1 == "literal.in.ports" { $$2 = 97 } 1' \
	    $(INTEGRATION_DIR)/timing/$(L8_INTEGRATION_FIRST)-signoff-SS.tsv \
	    > $(L8_INTEGRATION_BAD)/timing/$(L8_INTEGRATION_FIRST)-signoff-SS.tsv
	$(call checks_expect_fail,l8-integration-bad-lanes,$(call integration_tables,L8_, \
	    $(L8_INTEGRATION_TIMING:$(INTEGRATION_DIR)/%=$(L8_INTEGRATION_BAD)/%),$(L8_INTEGRATION_FEEDS) \
	    ,$(L8_INTEGRATION_BAD)/integration.rst),lit_data has 96 bits$(comma) not 64)
	cp $(L8_INTEGRATION_FEEDS) $(L8_INTEGRATION_BAD)/feeds/
	awk -F '\t' '!($$1 == "VDD.feed" && !dropped++)' $(INTEGRATION_DIR)/feeds/$(L8_INTEGRATION_FIRST)-SS.tsv \
	    > $(L8_INTEGRATION_BAD)/feeds/$(L8_INTEGRATION_FIRST)-SS.tsv
	$(call checks_expect_fail,l8-integration-bad-feeds,$(call integration_tables,L8_,$(L8_INTEGRATION_TIMING) \
	    ,$(L8_INTEGRATION_FEEDS:$(INTEGRATION_DIR)/%=$(L8_INTEGRATION_BAD)/%),$(L8_INTEGRATION_BAD)/integration.rst) \
	    ,the VDD feed points differ)
	sed -E 's|(-reference_pin \[get_pins \{)[^}]+/CLK\}|\1no_such_register/CLK}|' $(L8_INTEGRATION_SDC) \
	    > $(L8_INTEGRATION_BAD)/func.sdc
	! cmp -s $(L8_INTEGRATION_SDC) $(L8_INTEGRATION_BAD)/func.sdc
	$(call checks_expect_fail,l8-integration-bad-sdc,$(call integration_tables,L8_,$(L8_INTEGRATION_TIMING) \
	    ,$(L8_INTEGRATION_FEEDS),$(L8_INTEGRATION_BAD)/integration.rst,,$(L8_INTEGRATION_BAD)/func.sdc) \
	    ,no_such_register is no cell of $(L8_INTEGRATION_LAYOUT))
	grep -v -x -E '.. (begin|end) figures l8-drop' $(INTEGRATION_NOTES) > $(L8_INTEGRATION_BAD)/place.rst
	$(call checks_expect_fail,l8-integration-bad-place,$(call integration_tables,L8_,$(L8_INTEGRATION_TIMING) \
	    ,$(L8_INTEGRATION_FEEDS),$(L8_INTEGRATION_BAD)/place.rst),has no place for the figures l8-drop)
	awk '/^    - lit_data\[0\] / { pin = 1 } pin && sub(/FIXED \( 42 /, "FIXED ( 1042 ") { pin = 0; moved++ } \
	    { print } END { exit moved != 1 }' $(L8_INTEGRATION_LAYOUT) > $(L8_INTEGRATION_MOVED)
	for run in $(L8_INTEGRATION_JUDGES); do mkdir -p $(L8_INTEGRATION_BAD)/runs/$$run && \
	    $(call integration_report,report["inputs"]["$(L8_INTEGRATION_MOVED)"] = \
	        __import__("hashlib").sha256(open(sys.argv[3]$(comma) "rb").read()).hexdigest()) \
	        $(INTEGRATION_RUNS)/$$run/report.json $(L8_INTEGRATION_BAD)/runs/$$run/report.json \
	        $(L8_INTEGRATION_MOVED) || exit 1; done
	for file in $(L8_INTEGRATION_TIMING) $(L8_INTEGRATION_FEEDS); do copy=$(L8_INTEGRATION_BAD)/pin/$${file#$(INTEGRATION_DIR)/}; \
	    mkdir -p $$(dirname $$copy) && sed 's|^run\t.*/|run\t$(abspath $(L8_INTEGRATION_BAD))/runs/|' $$file > $$copy \
	    || exit 1; done
	$(call checks_expect_fail,l8-integration-bad-pin,$(call integration_tables,L8_, \
	    $(L8_INTEGRATION_TIMING:$(INTEGRATION_DIR)/%=$(L8_INTEGRATION_BAD)/pin/%) \
	    ,$(L8_INTEGRATION_FEEDS:$(INTEGRATION_DIR)/%=$(L8_INTEGRATION_BAD)/pin/%),$(L8_INTEGRATION_BAD)/integration.rst \
	    ,$(L8_INTEGRATION_MOVED)),pin lit_data\[0\] at x = 1.042 um.* is not on the west edge)
	awk '$$2 == 0 { $$4 += 1 } 1' $(L8_INTEGRATION_CHAINS) > $(L8_INTEGRATION_BAD)/chains.txt
	$(call checks_expect_fail,l8-integration-bad-chains,$(call integration_tables,L8_,$(L8_INTEGRATION_TIMING) \
	    ,$(L8_INTEGRATION_FEEDS),$(L8_INTEGRATION_BAD)/integration.rst,,,--chains $(L8_INTEGRATION_BAD)/chains.txt) \
	    ,the chains hold [^ ]+ flip-flops$(comma) but .* has [^ ]+ scan flip-flops)
	awk 'NR == 2 { NF = 4 } 1' $(L8_INTEGRATION_SPARES) > $(L8_INTEGRATION_BAD)/7_spares.txt
	$(call checks_expect_fail,l8-integration-bad-spares,$(call integration_tables,L8_,$(L8_INTEGRATION_TIMING) \
	    ,$(L8_INTEGRATION_FEEDS),$(L8_INTEGRATION_BAD)/integration.rst,,,--spares $(L8_INTEGRATION_BAD)/7_spares.txt) \
	    ,7_spares.txt:2: unparsed line)
	grep -v -x 'check_floorplan: pass' $(L8_INTEGRATION_FLOORPLAN) > $(L8_INTEGRATION_BAD)/check_floorplan.txt
	$(call checks_expect_fail,l8-integration-bad-floorplan,$(call integration_tables,L8_,$(L8_INTEGRATION_TIMING) \
	    ,$(L8_INTEGRATION_FEEDS),$(L8_INTEGRATION_BAD)/integration.rst,,,--floorplan $(L8_INTEGRATION_BAD)/check_floorplan.txt) \
	    ,is not the report of a passing floorplan check)
	awk -F '\t' -v OFS='\t' '$$1 == "func.SS.setup.views" { $$2 += 10 } 1' $(L8_INTEGRATION_HANDOFF) \
	    > $(L8_INTEGRATION_BAD)/handoff.tsv
	$(call checks_expect_fail,l8-integration-bad-handoff,$(call integration_tables,L8_,$(L8_INTEGRATION_TIMING) \
	    ,$(L8_INTEGRATION_FEEDS),$(L8_INTEGRATION_BAD)/integration.rst,,,--handoff $(L8_INTEGRATION_BAD)/handoff.tsv) \
	    ,func SS setup differs by 1[0-9.]+ ps$(comma) above 1 ps)
	awk '$$3 == "setup" { $$4 = sprintf("%.2f"$(comma) $$4 + 10) } 1' $(filter %/func_ss.txt,$(L8_VIEW_TIMING)) \
	    > $(L8_INTEGRATION_BAD)/func_ss.txt
	$(call checks_expect_fail,l8-integration-bad-views-slack,$(L8_INTEGRATION_SLACK) \
	    $(filter-out %/func_ss.txt,$(L8_VIEW_TIMING)) $(L8_INTEGRATION_BAD)/func_ss.txt \
	    ,func SS setup: views .* 1[0-9.]+ ps apart)
	$(call checks_expect_fail,l8-integration-bad-views-corner,$(L8_INTEGRATION_SLACK) \
	    $(filter-out %/shift_ff.txt,$(L8_VIEW_TIMING)),the views timing gives no slack of shift FF setup)

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh $(CI_TARGETS)

# ------------------------------------------------------------------------------
# Packer tile: design description, block insertion and GDS
# ------------------------------------------------------------------------------

.PHONY: tile-source tile-gds
tile-source: $(TILE_SRC)/design.json

$(TILE_SRC)/design.json: tile/design.json $(ECO_SRC)/design.json scripts/tile_design.py
	mkdir -p $(@D)
	python3 scripts/tile_design.py tile/design.json $(ECO_SRC)/design.json $@

# Mean register arrival behind the block's clock pins, from the hand-off
# netlist, parasitics and SDC of the release 1.2 layout, one corner a run.
$(TILE_DIR)/block_insertion_%.tsv: scripts/block_insertion.tcl $(ECO_DIR)/flow/views/$(TOP).v \
        $(ECO_DIR)/flow/views/$(TOP).spef $(ECO_DIR)/flow/views/func.sdc
	mkdir -p $(@D)
	CORNER=$* BLOCK_VIEWS=$(ECO_DIR)/flow/views BLOCK_TOP=$(TOP) OUTPUT=$@.new \
	    sta -no_splash -exit scripts/block_insertion.tcl > $(TILE_DIR)/block_insertion_$*.log 2>&1 \
	    || { tail -n 5 $(TILE_DIR)/block_insertion_$*.log; exit 1; }
	mv $@.new $@

TILE_GDS := $(TILE_LAYOUT_DIR)/packer_tile.gds

tile-gds: $(TILE_GDS)

# The block's LEF and cells are found by absolute paths, since the reader
# takes relative ones from the DEF's folder.
$(TILE_GDS): $(TILE_LAYOUT_DIR)/12_final.def flow/gds.py $(STACK_DIR)/asap7_m7.lyt \
        $(ECO_DIR)/flow/huffman_packer.gds $(TILE_BLOCK_VIEWS)/huffman_packer.lef
	$(GDS_PYTHON) flow/gds.py --tech $(STACK_DIR)/asap7_m7.lyt --def $< \
	    $(addprefix --lef ,$(GDS_LEFS) $(abspath $(TILE_BLOCK_VIEWS)/huffman_packer.lef)) \
	    $(addprefix --cells ,$(GDS_CELLS) $(abspath $(ECO_DIR)/flow/huffman_packer.gds)) \
	    --allow-empty 'fakeram.*' --top packer_tile $@

# The block's feed points take the supply from above M7, so the tile's drop
# and the block's add only through the joins to the block's strap ends
# (the plan, section 14.8). On each rail, at SS, TT and FF and both
# grades, the block's own drop with the tile's next to the joins, and the
# tile's own drop with the block's next to its strap ends, must each add to
# at most the limit. The sign-off command cannot run the drop at the tile
# (tb/pending).
block_drop_report = build/signoff/$(if $(filter TT,$(2)),$(1),drop_$(1)-$(2))/report.json

# block_joins TABLE RUN LEF CORNER: the block's own drop next to its strap
# ends, from the ir folder of its run at that corner
define block_joins
$(1): $(call block_drop_report,$(2),$(4)) $(3) scripts/block_join_drop.py
	@mkdir -p $$(@D)
	python3 scripts/block_join_drop.py --lef $(3) --ir $(dir $(call block_drop_report,$(2),$(4)))ir \
	    --corner $(4) --supply $(call tile_drop_supply,$(4)) --output $$@
endef

# The grid stage lists the feed points and the joins.
$(addprefix $(TILE_LAYOUT_DIR)/reports/,3_feed_points.txt 3_block_joins.txt): $(TILE_LAYOUT_DIR)/3_power_grid.odb ;
$(addprefix $(PAIR_LAYOUT_DIR)/reports/,3_feed_points.txt 3_block_joins.txt): $(PAIR_LAYOUT_DIR)/3_power_grid.odb ;

# The supply above M7 keeps 0.2% of the limit at every feed point, and each
# level's drop, with the others' added wherever a join holds no feed point,
# takes at most the remaining 2.8%: the released blocks need up to 2.76%
# (the packer at 833 ps, VDD at SS) and cannot change (the plan, section
# 14.8).
DROP_ABOVE_M7 := 0.2

TILE_DROP_GRADES = 943:huffman_packer_eco 833:huffman_packer_1200_eco
tile_drop_case   = --tile $(1)-$(3) $(TILE_DIR)/drop/$(1)-$(3).tsv \
    --block $(1)-$(3) u_packer $(call block_drop_report,$(2),$(3)) $(TILE_DIR)/drop/block-$(1)-$(3).tsv
TILE_DROP_CASES  = $(foreach grade,$(TILE_DROP_GRADES),$(foreach corner,SS TT FF, \
    $(call tile_drop_case,$(word 1,$(subst :, ,$(grade))),$(word 2,$(subst :, ,$(grade))),$(corner))))
TILE_DROP_TABLES = $(foreach grade,943 833,$(foreach corner,SS TT FF,$(TILE_DIR)/drop/$(grade)-$(corner).tsv \
    $(TILE_DIR)/drop/block-$(grade)-$(corner).tsv))

$(foreach grade,$(TILE_DROP_GRADES),$(foreach corner,SS TT FF,$(eval $(call block_joins, \
    $(TILE_DIR)/drop/block-$(word 1,$(subst :, ,$(grade)))-$(corner).tsv,$(word 2,$(subst :, ,$(grade))), \
    $(TILE_BLOCK_VIEWS)/huffman_packer.lef,$(corner)))))

.PHONY: tile-check-drop tile-check-drop-bad
tile-check-drop: $(TILE_DROP_TABLES)
	$(call checks_run,tile_drop,python3 scripts/check_tile_drop.py --above-m7 $(DROP_ABOVE_M7) $(TILE_DROP_CASES))

# Planted tables and reports: a tile and a block each within the limit
# alone whose drops add to more next to the joins, at the block's pins, at
# the tile's and from a second block, a block's drop over the limit, a
# block's table that is not its report's, a rail missing, an unreadable
# item and a report that does not exist. With every join held by a feed
# point, the figures of the first must pass, and a block within the limit
# alone but over the levels' share must fail.
TILE_DROP_BAD = $(CHECKS_DIR)/tile_drop_bad
tile_drop_bad = python3 scripts/check_tile_drop.py --above-m7 $(DROP_ABOVE_M7) --tile case $(TILE_DROP_BAD)/$(1) \
    --block case u_a $(TILE_DROP_BAD)/$(2) $(TILE_DROP_BAD)/$(3)

tile-check-drop-bad:
	@mkdir -p $(TILE_DROP_BAD)
	python3 tests/cases/tile_drop/make_reports.py $(TILE_DROP_BAD)
	$(call checks_run,tile_drop,$(call tile_drop_bad,good.tsv,good.json,good_block.tsv))
	$(call checks_run,tile_drop,$(call tile_drop_bad,held.tsv,near.json,near_block.tsv))
	$(call checks_expect_fail,tile-check-drop-bad-above,$(call tile_drop_bad,held.tsv,high.json,high_block.tsv),its own 2.900% and the drops next to the joins add to 2.900%)
	$(call checks_expect_fail,tile-check-drop-bad-sum-block,$(call tile_drop_bad,sum_block.tsv,near.json,near_block.tsv),its own 2.700% and the drops next to the joins add to 3.100%)
	$(call checks_expect_fail,tile-check-drop-bad-sum-tile,$(call tile_drop_bad,sum_tile.tsv,good.json,good_block.tsv),its own 2.600% and the drops next to the joins add to 3.200%)
	$(call checks_expect_fail,tile-check-drop-bad-two,$(call tile_drop_bad,two.tsv,near.json,near_block.tsv) \
	    --block case u_b $(TILE_DROP_BAD)/good.json $(TILE_DROP_BAD)/good_block.tsv,its own 2.700% and the drops next to the joins add to 3.400%)
	$(call checks_expect_fail,tile-check-drop-bad-unjudged,$(call tile_drop_bad,two.tsv,good.json,good_block.tsv),the blocks given are u_a)
	$(call checks_expect_fail,tile-check-drop-bad-over,$(call tile_drop_bad,good.tsv,over.json,over_block.tsv),its own 3.200%)
	$(call checks_expect_fail,tile-check-drop-bad-other,$(call tile_drop_bad,good.tsv,good.json,other_block.tsv),is not the report.s)
	$(call checks_expect_fail,tile-check-drop-bad-missing,$(call tile_drop_bad,good.tsv,missing.json,good_block.tsv),missing.json: no drop of VSS)
	$(call checks_expect_fail,tile-check-drop-bad-unread,$(call tile_drop_bad,good.tsv,unread.json,good_block.tsv),unparsed drop item)
	$(call checks_expect_fail,tile-check-drop-bad-table,$(call tile_drop_bad,table.tsv,good.json,good_block.tsv),table.tsv: no drop of VSS)
	$(call checks_expect_fail,tile-check-drop-bad-absent,$(call tile_drop_bad,good.tsv,absent.json,good_block.tsv),No such file)

# ------------------------------------------------------------------------------
# Share of clock-gated registers
# ------------------------------------------------------------------------------

# Registers behind a clock gate on each clock, in the final netlists of the
# ECO layout and of the derivative
GATED_SHARE_CHECKS := build/checks/gated_share

.PHONY: gated-share gated-share-bad
gated-share gated-share-bad: CHECKS_DIR := $(GATED_SHARE_CHECKS)

gated-share:
	$(call checks_run,gated_share,python3 scripts/gated_share.py $(ECO_FINAL_NETLIST) $(L8_FINAL_NETLIST))

# A flop clocked from an undriven net must fail.
gated-share-bad:
	@mkdir -p $(GATED_SHARE_CHECKS)
	python3 tests/cases/gated_share/make_netlists.py $(GATED_SHARE_CHECKS)
	$(call checks_run,gated_share,python3 scripts/gated_share.py $(GATED_SHARE_CHECKS)/gated.v)
	$(call checks_expect_fail,gated-share-bad,python3 scripts/gated_share.py \
	    $(GATED_SHARE_CHECKS)/floating_clock.v,stops at net stray_clock)

CI_TARGETS += gated-share-bad tile-check-drop-bad

# Each tile named against the base's run of its grade, which judged the
# unpatched GDS and RTL, must fail the levels check.
.PHONY: tile-levels-bad
tile-levels-bad:
	$(call checks_expect_fail,tile-levels-bad-943,signoff run signoff/packer_tile.toml --only levels \
	    -D block_run=huffman_packer --out build/signoff/tile_levels_bad,no run of its own has judged this GDS)
	$(call checks_expect_fail,tile-levels-bad-833,signoff run signoff/packer_tile_1200.toml --only levels \
	    -D block_run=huffman_packer_1200 --out build/signoff/tile_levels_bad_1200,no run of its own has judged this GDS)

# Picture of the tile's layout, the block drawn as its abstract
.PHONY: tile-routed-picture
tile-routed-picture: doc/layout/routed_tile.png

doc/layout/routed_tile.png: $(TILE_LAYOUT_DIR)/12_final.def flow/routed_picture.tcl $(TILE_BLOCK_VIEWS)/huffman_packer.lef
	mkdir -p $(@D) $(TILE_LAYOUT_DIR)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(TILE_LAYOUT_DIR)/routed.png PICTURE_WIDTH=900 \
	    PICTURE_LEFS=$(TILE_BLOCK_VIEWS)/huffman_packer.lef STACK_DIR=$(STACK_DIR) \
	    openroad -exit flow/routed_picture.tcl > $(TILE_LAYOUT_DIR)/logs/routed_picture.log 2>&1
	convert $(TILE_LAYOUT_DIR)/routed.png -resize 75% -colors 16 -strip PNG8:$@
	test -s $@

# ------------------------------------------------------------------------------
# Pair tile: design description
# ------------------------------------------------------------------------------

PAIR_DIR ?= build/pair
PAIR_SRC := $(PAIR_DIR)/src

.PHONY: pair-source
pair-source: $(PAIR_SRC)/design.json

$(PAIR_SRC)/design.json: pair/design.json $(ECO_SRC)/design.json $(L8_SRC)/design.json scripts/tile_design.py
	mkdir -p $(@D)
	python3 scripts/tile_design.py pair/design.json $(ECO_SRC)/design.json $(L8_SRC)/design.json $@
# ------------------------------------------------------------------------------
# Pair tile: block insertion
# ------------------------------------------------------------------------------

# Mean register arrival behind each block's clock pins, from the hand-off
# netlist, parasitics and SDC of its released layout, one corner a run:
# the packer's ECO layout of release 1.2 and the derivative of release 1.5.
pair_insertion = CORNER=$(1) BLOCK_VIEWS=$(2) BLOCK_TOP=$(3) OUTPUT=$@.new \
    sta -no_splash -exit scripts/block_insertion.tcl > $(@:.tsv=.log) 2>&1 \
    || { tail -n 5 $(@:.tsv=.log); exit 1; }
PAIR_PACKER_INSERTION = $(filter $(PAIR_DIR)/insertion/u_packer/%,$(PAIR_INSERTION))
PAIR_L8_INSERTION     = $(filter $(PAIR_DIR)/insertion/u_packer_l8/%,$(PAIR_INSERTION))

$(PAIR_PACKER_INSERTION): $(PAIR_DIR)/insertion/u_packer/%.tsv: scripts/block_insertion.tcl \
        $(ECO_DIR)/flow/views/$(TOP).v $(ECO_DIR)/flow/views/$(TOP).spef $(ECO_DIR)/flow/views/func.sdc
	mkdir -p $(@D)
	$(call pair_insertion,$*,$(ECO_DIR)/flow/views,$(TOP))
	mv $@.new $@

$(PAIR_L8_INSERTION): $(PAIR_DIR)/insertion/u_packer_l8/%.tsv: scripts/block_insertion.tcl \
        $(L8_DIR)/flow/views/$(L8_TOP).v $(L8_DIR)/flow/views/$(L8_TOP).spef \
        $(L8_DIR)/flow/views/func.sdc
	mkdir -p $(@D)
	$(call pair_insertion,$*,$(L8_DIR)/flow/views,$(L8_TOP))
	mv $@.new $@

# ------------------------------------------------------------------------------
# Pair tile: GDS and pictures
# ------------------------------------------------------------------------------

PAIR_GDS       := $(PAIR_LAYOUT_DIR)/packer_pair_tile.gds
PAIR_BLOCK_GDS := $(ECO_DIR)/flow/$(TOP).gds $(L8_DIR)/flow/$(L8_TOP).gds

.PHONY: pair-gds pair-pictures
pair-gds: $(PAIR_GDS)
pair-pictures: doc/layout/routed_pair.png doc/layout/floorplan_pair.png

# Both blocks' LEFs and cells are found by absolute paths, since the reader
# takes relative ones from the DEF's folder.
$(PAIR_GDS): $(PAIR_LAYOUT_DIR)/12_final.def flow/gds.py $(STACK_DIR)/asap7_m7.lyt $(PAIR_BLOCK_GDS) \
        $(addsuffix .lef,$(PAIR_BLOCKS))
	$(GDS_PYTHON) flow/gds.py --tech $(STACK_DIR)/asap7_m7.lyt --def $< \
	    $(addprefix --lef ,$(GDS_LEFS) $(abspath $(addsuffix .lef,$(PAIR_BLOCKS)))) \
	    $(addprefix --cells ,$(GDS_CELLS) $(abspath $(PAIR_BLOCK_GDS))) \
	    --allow-empty 'fakeram.*' --top packer_pair_tile $@

# Routed picture, both blocks drawn as their abstracts
doc/layout/routed_pair.png: $(PAIR_LAYOUT_DIR)/12_final.def flow/routed_picture.tcl $(addsuffix .lef,$(PAIR_BLOCKS))
	mkdir -p $(@D) $(PAIR_LAYOUT_DIR)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(PAIR_LAYOUT_DIR)/routed.png PICTURE_WIDTH=900 \
	    PICTURE_LEFS="$(addsuffix .lef,$(PAIR_BLOCKS))" STACK_DIR=$(STACK_DIR) \
	    openroad -exit flow/routed_picture.tcl > $(PAIR_LAYOUT_DIR)/logs/routed_picture.log 2>&1
	convert $(PAIR_LAYOUT_DIR)/routed.png -resize 75% -colors 16 -strip PNG8:$@
	test -s $@

# Floorplan picture of the placed tile: blocks, cells and the M6 and M7
# straps of both patterns
doc/layout/floorplan_pair.png: $(PAIR_LAYOUT_DIR)/6_placed.def flow/pair_picture.tcl flow/pair_settings.tcl
	mkdir -p $(@D) $(PAIR_LAYOUT_DIR)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(PAIR_LAYOUT_DIR)/floorplan.png PICTURE_WIDTH=900 \
	    STACK_DIR=$(STACK_DIR) openroad -exit flow/pair_picture.tcl > $(PAIR_LAYOUT_DIR)/logs/picture.log 2>&1
	convert $(PAIR_LAYOUT_DIR)/floorplan.png -resize 75% -colors 16 -strip PNG8:$@
	test -s $@
# ------------------------------------------------------------------------------
# Pair tile: own checks of the merged GDS, its layers and its grid drop
# ------------------------------------------------------------------------------

# The tile's own cells, streamed from its DEF alone: the top and its vias,
# with every placed cell left empty
PAIR_GDS_CELLS_DIR := $(CHECKS_DIR)/pair_gds_cells
PAIR_BLOCK_LEFS     = $(abspath $(addsuffix .lef,$(PAIR_BLOCKS)))

$(PAIR_GDS_CELLS_DIR)/own.gds: $(PAIR_LAYOUT_DIR)/12_final.def flow/gds.py $(STACK_DIR)/asap7_m7.lyt \
        $(addsuffix .lef,$(PAIR_BLOCKS))
	mkdir -p $(@D)
	$(GDS_PYTHON) flow/gds.py --tech $(STACK_DIR)/asap7_m7.lyt --def $< \
	    $(addprefix --lef ,$(GDS_LEFS) $(PAIR_BLOCK_LEFS)) --allow-empty '.*' --top packer_pair_tile $@

# pair_gds_cells MERGED DERIVATIVE: the merged GDS against the tile's own
# cells, both blocks' GDS and the kit's cells
pair_gds_cells = $(GDS_PYTHON) scripts/check_gds_cells.py $(1) --top packer_pair_tile \
    --source tile=$(PAIR_GDS_CELLS_DIR)/own.gds --source packer=$(ECO_DIR)/flow/$(TOP).gds \
    --source derivative=$(2) $(addprefix --source kit=,$(GDS_CELLS)) --allow-empty 'fakeram.*'

.PHONY: pair-check-gds-cells pair-check-gds-cells-bad
pair-check-gds-cells: $(PAIR_GDS_CELLS_DIR)/own.gds
	$(call checks_run,gds_cells,$(call pair_gds_cells,$(PAIR_GDS),$(L8_DIR)/flow/$(L8_TOP).gds))

# A copy of the derivative's GDS in which a kit cell that both blocks draw
# has one shape moved, and a copy of the merged GDS with a second top cell
PAIR_GDS_REDRAWN := $(PAIR_GDS_CELLS_DIR)/redrawn/$(L8_TOP).gds
PAIR_GDS_TOPS    := $(PAIR_GDS_CELLS_DIR)/tops/packer_pair_tile.gds

pair-check-gds-cells-bad: $(PAIR_GDS_CELLS_DIR)/own.gds
	$(GDS_PYTHON) tests/cases/check_gds_cells/plant_cell.py $(L8_DIR)/flow/$(L8_TOP).gds $(PAIR_GDS_REDRAWN) \
	    --cell TAPCELL_ASAP7_75t_R
	$(call checks_expect_fail,pair-check-gds-cells-bad-redrawn,$(call pair_gds_cells,$(PAIR_GDS),$(PAIR_GDS_REDRAWN)),TAPCELL_ASAP7_75t_R is drawn differently by packer .* and derivative)
	$(GDS_PYTHON) tests/cases/check_gds_cells/plant_cell.py $(PAIR_GDS) $(PAIR_GDS_TOPS) --second-top packer_pair_tile_spare
	$(call checks_expect_fail,pair-check-gds-cells-bad-tops,$(call pair_gds_cells,$(PAIR_GDS_TOPS),$(L8_DIR)/flow/$(L8_TOP).gds),top cells are packer_pair_tile, packer_pair_tile_spare)

# The same layer check on the pair tile's GDS
.PHONY: pair-final-check-layers
pair-final-check-layers:
	$(MAKE) --no-print-directory check-layers LAYERS_GDS=$(PAIR_GDS)

# The pair tile holds every join to both blocks' straps with a feed point,
# so no level's drop adds to another's (the plan, section 16.8), and the
# same check holds each level on each rail at SS, TT and FF. The sign-off
# run judges the blocks' drop at TT, and the runs of the drop check alone
# SS and FF.
PAIR_DROP_BLOCKS = u_packer:huffman_packer_eco:views/eco/huffman_packer.lef \
                   u_packer_l8:huffman_packer_l8:views/l8/huffman_packer_l8.lef
pair_drop_block  = --block $(2) $(1) $(call block_drop_report,$(3),$(2)) $(PAIR_DROP_DIR)/$(1)-$(2).tsv
PAIR_DROP_CASES  = $(foreach corner,SS TT FF,--tile $(corner) $(PAIR_DROP_DIR)/$(corner).tsv \
    $(foreach block,$(PAIR_DROP_BLOCKS),$(call pair_drop_block,$(word 1,$(subst :, ,$(block))),$(corner),$(word 2,$(subst :, ,$(block))))))
PAIR_DROP_TABLES = $(foreach corner,SS TT FF,$(PAIR_DROP_DIR)/$(corner).tsv \
    $(foreach block,$(PAIR_DROP_BLOCKS),$(PAIR_DROP_DIR)/$(word 1,$(subst :, ,$(block)))-$(corner).tsv))

$(foreach block,$(PAIR_DROP_BLOCKS),$(foreach corner,SS TT FF,$(eval $(call block_joins, \
    $(PAIR_DROP_DIR)/$(word 1,$(subst :, ,$(block)))-$(corner).tsv,$(word 2,$(subst :, ,$(block))), \
    $(word 3,$(subst :, ,$(block))),$(corner)))))

.PHONY: pair-check-drop pair-check-drop-bad
pair-check-drop: $(PAIR_DROP_TABLES)
	$(call checks_run,pair_drop,python3 scripts/check_tile_drop.py --above-m7 $(DROP_ABOVE_M7) $(PAIR_DROP_CASES))

# The pair's real tables and reports at SS with a join of each block
# planted as not held, so that each level's own drop and the others' next
# to the joins add up and the derivative's pins go over the limit; and a
# table of the tile that names one block only
PAIR_DROP_BAD  = $(CHECKS_DIR)/pair_drop_bad

pair-check-drop-bad: $(PAIR_DROP_DIR)/SS.tsv $(foreach block,u_packer u_packer_l8,$(PAIR_DROP_DIR)/$(block)-SS.tsv)
	@mkdir -p $(PAIR_DROP_BAD)
	awk -F '\t' -v OFS='\t' 'NR > 1 && $$3 != "tile" { $$5 = 1 } { print }' $(PAIR_DROP_DIR)/SS.tsv > $(PAIR_DROP_BAD)/open.tsv
	grep -v u_packer_l8 $(PAIR_DROP_DIR)/SS.tsv > $(PAIR_DROP_BAD)/one.tsv
	$(call checks_expect_fail,pair-check-drop-bad-open,python3 scripts/check_tile_drop.py --above-m7 $(DROP_ABOVE_M7) --tile SS $(PAIR_DROP_BAD)/open.tsv \
	    $(call pair_drop_block,u_packer,SS,huffman_packer_eco) $(call pair_drop_block,u_packer_l8,SS,huffman_packer_l8) \
	    ,at the pins of u_packer_l8)
	$(call checks_expect_fail,pair-check-drop-bad-one,python3 scripts/check_tile_drop.py --above-m7 $(DROP_ABOVE_M7) --tile SS $(PAIR_DROP_BAD)/one.tsv \
	    $(call pair_drop_block,u_packer,SS,huffman_packer_eco) $(call pair_drop_block,u_packer_l8,SS,huffman_packer_l8) \
	    ,has joins of u_packer on VDD)

# ------------------------------------------------------------------------------
# Pair tile: hold buffers by cause
# ------------------------------------------------------------------------------

PAIR_HOLD_CAUSES := $(PAIR_DIR)/hold_causes.tsv
PAIR_HOLD_BLOCKS := u_packer=views/eco/huffman_packer u_packer_l8=views/l8/huffman_packer_l8
PAIR_HOLD_INPUTS  = $(addprefix $(PAIR_LAYOUT_DIR)/,packer_pair_tile.v packer_pair_tile.spef 7_cts.def 8_groute.def 10_eco.def)

# pair_hold_causes LAYOUT TABLE [BUFFER_LIST]: one session at FF, where hold
# is judged
pair_hold_causes  = env HOLD_LAYOUT=$(1) HOLD_CORNER=FF HOLD_SDC=$(PAIR_SDC) HOLD_BLOCKS="$(PAIR_HOLD_BLOCKS)" \
    HOLD_OUT=$(2) $(if $(3),HOLD_BUFFERS=$(3)) sta -no_splash -exit scripts/pair_hold_causes.tcl

.PHONY: pair-hold-causes pair-hold-causes-bad
pair-hold-causes: $(PAIR_HOLD_CAUSES)

$(PAIR_HOLD_CAUSES): scripts/pair_hold_causes.tcl $(PAIR_HOLD_INPUTS) $(PAIR_SDC) $(PAIR_BLOCK_FILES)
	$(call pair_hold_causes,$(PAIR_LAYOUT_DIR),$@.new,$(PAIR_DIR)/hold_buffers.tsv) \
	    > $(PAIR_DIR)/hold_causes.log 2>&1 || { grep -v '^Warning' $(PAIR_DIR)/hold_causes.log | tail -n 5; exit 1; }
	mv $@.new $@
	column -t $@

# A layout without the database of global routing must stop the count.
pair-hold-causes-bad: $(PAIR_HOLD_INPUTS)
	@rm -rf $(CHECKS_DIR)/hold_causes
	@mkdir -p $(CHECKS_DIR)/hold_causes
	@ln -s $(abspath $(filter-out %/8_groute.def,$(PAIR_HOLD_INPUTS))) $(CHECKS_DIR)/hold_causes/
	$(call checks_expect_fail,pair-hold-causes-bad,$(call pair_hold_causes,$(CHECKS_DIR)/hold_causes,$(CHECKS_DIR)/hold_causes/out.tsv),missing input: .*/8_groute.def)

# ------------------------------------------------------------------------------
# Pair tile: sign-off and own checks
# ------------------------------------------------------------------------------

# The pair's bench runs both copies' cases through the tile's ports.
.PHONY: pair-function
pair-function: $(PAIR_SRC)/design.json
	signoff run signoff/packer_pair_tile.toml --only $(FUNCTION_CHECKS) --out build/signoff/pair_function

# The pair's run reads both blocks' runs of 943 ps, which empty their
# folders when they start, so it waits for them. The sign-off command
# cannot run the drop at the tile (tb/pending), so make pair-check-drop
# stands in.
SIGNOFF_RUNS  += signoff-layout-packer_pair_tile
SIGNOFF_STEPS += pair-final-check-layers pair-check-gds-cells pair-check-gds-cells-bad pair-check-scan pair-check-scan-bad \
                 pair-check-drop pair-check-drop-bad pair-flat pair-flat-bad pair-hold-causes pair-hold-causes-bad
signoff-layout-packer_pair_tile: signoff-layout-huffman_packer_eco signoff-layout-huffman_packer_l8
signoff: pair-source pair-gds

# Both tiles' constraints and taps on their placed layouts, in CI
.PHONY: tile-early pair-early
tile-early: $(TILE_LAYOUT_DIR)/6_placed.def $(TILE_SRC)/design.json
	signoff run signoff/packer_tile.toml --early $< --out $(TILE_LAYOUT_DIR)/early

pair-early: $(PAIR_LAYOUT_DIR)/6_placed.def $(PAIR_SRC)/design.json
	signoff run signoff/packer_pair_tile.toml --early $< --out $(PAIR_LAYOUT_DIR)/early

CI_TARGETS += pair-function tile-early pair-early

# ------------------------------------------------------------------------------
# Pair tile: integration notes
# ------------------------------------------------------------------------------

# The figures of notes section 14 come from the pair's sign-off run, its
# layout and reports, the scan trace, the drop tables and both blocks' drop
# runs, and the flat comparison.
PAIR_INTEGRATION_RUN ?= release-15
PAIR_NOTES_RUN        = build/signoff/packer_pair_tile
PAIR_NOTES_BAD        = $(CHECKS_DIR)/pair_notes_bad
PAIR_BLOCK_DROPS      = $(foreach corner,SS TT FF,--block-drop u_packer-$(corner)=$(call block_drop_report,huffman_packer_eco,$(corner)) \
                            --block-drop u_packer_l8-$(corner)=$(call block_drop_report,huffman_packer_l8,$(corner)))

# pair_notes RUN CONFIG REPORTS CHAINS DROP NOTES
pair_notes = python3 scripts/pair_notes.py --run $(PAIR_INTEGRATION_RUN) --report $(1)/report.json \
    --layout $(PAIR_LAYOUT_DIR)/12_final.def --config $(2) --settings flow/pair_settings.tcl --reports $(3) \
    --chains $(4) --drop $(5) $(PAIR_BLOCK_DROPS) --flat $(PAIR_FLAT_DIR)/table.csv --notes $(6)

.PHONY: pair-integration-notes pair-integration-notes-bad
pair-integration-notes: $(PAIR_DROP_TABLES) scripts/pair_notes.py
	$(call pair_notes,$(PAIR_NOTES_RUN),signoff/packer_pair_tile.toml,$(PAIR_LAYOUT_DIR)/reports,$(PAIR_SCAN_CHAINS) \
	    ,$(PAIR_DROP_DIR),$(INTEGRATION_NOTES))

# Copies of the inputs, each with one fault: a run that judged another
# layout, a feed point moved in the configuration, a balance without its
# FF row, a trace without the ring's chain, a drop table without VSS, and
# notes without a place for the clock figures
pair-integration-notes-bad: $(PAIR_DROP_TABLES) scripts/pair_notes.py
	rm -rf $(PAIR_NOTES_BAD)
	mkdir -p $(PAIR_NOTES_BAD)/run $(PAIR_NOTES_BAD)/reports $(PAIR_NOTES_BAD)/drop
	cp $(INTEGRATION_NOTES) $(PAIR_NOTES_BAD)/integration.rst
	$(call checks_run,pair_notes,$(call pair_notes,$(PAIR_NOTES_RUN),signoff/packer_pair_tile.toml,$(PAIR_LAYOUT_DIR)/reports \
	    ,$(PAIR_SCAN_CHAINS),$(PAIR_DROP_DIR),$(PAIR_NOTES_BAD)/integration.rst))
	sed 's/"$(subst /,\/,$(PAIR_LAYOUT_DIR))\/12_final.def": "[0-9a-f]/&0/' $(PAIR_NOTES_RUN)/report.json > $(PAIR_NOTES_BAD)/run/report.json
	$(call checks_expect_fail,pair-integration-bad-layout,$(call pair_notes,$(PAIR_NOTES_BAD)/run,signoff/packer_pair_tile.toml \
	    ,$(PAIR_LAYOUT_DIR)/reports,$(PAIR_SCAN_CHAINS),$(PAIR_DROP_DIR),$(PAIR_NOTES_BAD)/integration.rst),is not the layout that the run judged)
	sed '0,/\["M7", 32.400, 131.310\]/s//["M7", 32.448, 131.310]/' signoff/packer_pair_tile.toml > $(PAIR_NOTES_BAD)/moved.toml
	$(call checks_expect_fail,pair-integration-bad-feed,$(call pair_notes,$(PAIR_NOTES_RUN),$(PAIR_NOTES_BAD)/moved.toml \
	    ,$(PAIR_LAYOUT_DIR)/reports,$(PAIR_SCAN_CHAINS),$(PAIR_DROP_DIR),$(PAIR_NOTES_BAD)/integration.rst),sources of VDD differ)
	cp $(PAIR_LAYOUT_DIR)/reports/* $(PAIR_NOTES_BAD)/reports/
	grep -v '^ring_clk *FF' $(PAIR_LAYOUT_DIR)/reports/7_block_clocks_u_packer_l8.txt > $(PAIR_NOTES_BAD)/reports/7_block_clocks_u_packer_l8.txt
	$(call checks_expect_fail,pair-integration-bad-clocks,$(call pair_notes,$(PAIR_NOTES_RUN),signoff/packer_pair_tile.toml \
	    ,$(PAIR_NOTES_BAD)/reports,$(PAIR_SCAN_CHAINS),$(PAIR_DROP_DIR),$(PAIR_NOTES_BAD)/integration.rst),no balance of ring_clk FF)
	grep -v '^chain 15 ' $(PAIR_SCAN_CHAINS) > $(PAIR_NOTES_BAD)/chains.txt
	$(call checks_expect_fail,pair-integration-bad-chains,$(call pair_notes,$(PAIR_NOTES_RUN),signoff/packer_pair_tile.toml \
	    ,$(PAIR_LAYOUT_DIR)/reports,$(PAIR_NOTES_BAD)/chains.txt,$(PAIR_DROP_DIR),$(PAIR_NOTES_BAD)/integration.rst),the chains are not 0 to 15)
	cp $(PAIR_DROP_TABLES) $(PAIR_NOTES_BAD)/drop/
	grep -v '^VSS' $(PAIR_DROP_DIR)/TT.tsv > $(PAIR_NOTES_BAD)/drop/TT.tsv
	$(call checks_expect_fail,pair-integration-bad-drop,$(call pair_notes,$(PAIR_NOTES_RUN),signoff/packer_pair_tile.toml \
	    ,$(PAIR_LAYOUT_DIR)/reports,$(PAIR_SCAN_CHAINS),$(PAIR_NOTES_BAD)/drop,$(PAIR_NOTES_BAD)/integration.rst),no drop of VSS)
	grep -v 'figures pair-clocks' $(INTEGRATION_NOTES) > $(PAIR_NOTES_BAD)/no_place.rst
	$(call checks_expect_fail,pair-integration-bad-place,$(call pair_notes,$(PAIR_NOTES_RUN),signoff/packer_pair_tile.toml \
	    ,$(PAIR_LAYOUT_DIR)/reports,$(PAIR_SCAN_CHAINS),$(PAIR_DROP_DIR),$(PAIR_NOTES_BAD)/no_place.rst),no place for the figures pair-clocks)

SIGNOFF_STEPS += pair-integration-notes-bad
