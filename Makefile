# Pilica-PRS implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDEXPANSION:

THREADS ?= 8
PYTHON ?= python3
# A Python with the layout editor's module, for the GDS
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# ASAP7 views, slow corner
LEF_DIR := $(PLATFORM_DIR)/lef
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
LVT_LIBS := $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
# Flops and clock gates stay LVT, so the SLVT sequential library is not read
SLVT_LIBS := $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
SLOW_LIBS := $(LVT_LIBS) $(SLVT_LIBS)
# Layout and timing read run-time copies of the sequential libraries whose clock
# gates' falling arc to the gated clock carries no enable condition. With the condition, the timer
# passes no rising edge through a gate while the scan enable is held high, so the
# test modes would leave every gated register untimed; sign-off times them.
SEQ_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
TIMING_SEQ_LIB := $(BUILD)/liberty/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
TIMING_SEQ_LIBS := $(foreach c,SS TT FF,$(subst _SS_,_$(c)_,$(TIMING_SEQ_LIB)))
TIMING_LIBS := $(subst $(SEQ_LIB),$(TIMING_SEQ_LIB),$(SLOW_LIBS))
# The same cells at the typical and fast corners, for the engine's views
corner_libs = $(subst _SS_,_$(2)_,$(1))
# Flops without a scan twin, latches and the platform's small cells; synthesis
# also leaves the scan flops to the swap after the floorplan
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*
# Synthesis may use DFFASRHQN, the library's only flop with a clear, for the
# reset synchronizers; the scan swap stops on it anywhere else, and the
# resizer keeps it barred
DONT_USE := $(filter-out DFFASRHQN*,$(LAYOUT_DONT_USE)) SDF*

# Design
ENGINE := prs_engine
TOP := pilica_prs
LEVELS := $(ENGINE) $(TOP)
# The RTL lists are the designs' own, as sign-off reads them
rtl_list = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
RTL_prs_engine := $(call rtl_list,designs/prs_engine.json)
RTL_pilica_prs := $(call rtl_list,design.json)
SDC_prs_engine := constraints/prs_engine/func.sdc
SDC_pilica_prs := constraints/pilica_prs/func.sdc
# The engine's views serve the top in every mode, so they hold both clocks
VIEW_SDC_prs_engine := constraints/prs_engine/views.sdc
VIEW_SDC_pilica_prs := constraints/pilica_prs/views.sdc
MODES := func shift capture
VIEW_CORNERS := ss tt ff
# Buffers on the inputs that the functional constraints hold still; the top's
# drive test clocks along the whole die
HELD_PORT_BUFFER_prs_engine := BUFx4_ASAP7_75t_L
HELD_PORT_BUFFER_pilica_prs := BUFx12f_ASAP7_75t_L
MACROS_prs_engine := fakeram_256x128
MACROS_pilica_prs := fakeregfile_64x64 fakeram_256x64
BLOCKS_pilica_prs := $(ENGINE)

# Views of each level
block_insertion = $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/insertion.tcl)
level_lefs = $(TECH_LEF) $(CELL_LEFS) $(foreach m,$(MACROS_$(1)),$(LEF_DIR)/$(m).lef) \
             $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/$(b).lef)
macro_libs = $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib) \
             $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/$(b)_ss.lib)
level_libs = $(TIMING_LIBS) $(call macro_libs,$(1))

include tools/tools.mk

# Environment of a layout stage
layout_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
             BLOCK_INSERTION='$(call block_insertion,$(1))' \
             SDC=$(SDC_$(1)) DONT_USE='$(LAYOUT_DONT_USE)' FLOW_HOOKS=$(FLOW_HOOKS) EXTRACTOR=$(OPENROAD) \
             LEF_FILES='$(call level_lefs,$(1))' LIB_FILES='$(call level_libs,$(1))'
odb_python = $(call layout_env,$(1)) $(OPENROAD) -python -no_splash -exit
# Run a step, keep its log and show its end on failure
logged = $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -40 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
stamp = @mkdir -p $(@D)/logs && $(PYTHON) flow/stamp.py $@

FLOW_PY := flow/design_data.py flow/layout_db.py
# Every layout stage sources these
FLOW_COMMON := flow/common.tcl $(wildcard $(FLOW_HOOKS)/estimates.tcl $(FLOW_HOOKS)/repair.tcl)
OPENROAD ?= openroad

.PHONY: ci FORCE all clean ci-flow \
        synth-engine floorplan-engine place-engine views-engine equivalence-engine picture-engine \
        cts-engine cts-top route-engine route-top eco-engine eco-top gds-engine gds-top handoff handoff-results signoff \
        synth-top floorplan-top place-top equivalence-top picture-top \
        scan-sim-engine scan-sim-top targets-engine targets-top xcheck

all: handoff equivalence-engine equivalence-top picture-engine picture-top

# Engine through placement and its equivalence check, then its views and the
# top's synthesis, which the top's early sign-off reads
ci-flow: place-engine equivalence-engine views-engine synth-top

synth-engine: $(BUILD)/$(ENGINE)/1_synth.v
floorplan-engine: $(BUILD)/$(ENGINE)/2_floorplan.def
place-engine: $(BUILD)/$(ENGINE)/3_place.def
views-engine: $(BUILD)/$(ENGINE)/$(ENGINE).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(ENGINE)/$(ENGINE)_$(corner).lib)
equivalence-engine: $(BUILD)/$(ENGINE)/4_equivalence.ok
picture-engine: $(BUILD)/$(ENGINE)/final.png
cts-engine: $(BUILD)/$(ENGINE)/4_cts.def
cts-top: $(BUILD)/$(TOP)/4_cts.def
route-engine: $(BUILD)/$(ENGINE)/5_route.def
route-top: $(BUILD)/$(TOP)/5_route.def
eco-engine: $(BUILD)/$(ENGINE)/final.def
eco-top: $(BUILD)/$(TOP)/final.def
gds-engine: $(BUILD)/$(ENGINE)/final.gds
gds-top: $(BUILD)/$(TOP)/final.gds
synth-top: $(BUILD)/$(TOP)/1_synth.v
floorplan-top: $(BUILD)/$(TOP)/2_floorplan.def
place-top: $(BUILD)/$(TOP)/3_place.def
equivalence-top: $(BUILD)/$(TOP)/4_equivalence.ok
picture-top: $(BUILD)/$(TOP)/final.png

# The project's test suite, as CI runs it
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# Checks outside sign-off, on the levels in build/
scan-sim-engine: place-engine
	$(PYTHON) scripts/scan_shift.py $(ENGINE) --netlist $(BUILD)/$(ENGINE)/3_place.v \
	  --chains $(BUILD)/$(ENGINE)/$(STITCH_RECORD) --threads $(THREADS)
scan-sim-top: place-engine place-top
	$(PYTHON) scripts/scan_shift.py $(TOP) --threads $(THREADS)
targets-engine: place-engine
	$(PYTHON) scripts/targets.py $(ENGINE) --def $(BUILD)/$(ENGINE)/3_place.def --netlist $(BUILD)/$(ENGINE)/3_place.v \
	  --chains $(BUILD)/$(ENGINE)/$(STITCH_RECORD)
targets-top: place-engine place-top
	$(PYTHON) scripts/targets.py $(TOP)
xcheck: synth-engine synth-top
	THREADS=$(THREADS) tools/xcheck.sh

# Synthesis
$(BUILD)/%/1_synth.key: FORCE
	$(stamp) $(RTL_$*) $(SDC_$*) $(SYNTH_SCRIPT) $(call macro_libs,$*) \
	  --word "$(TOOL_VERSIONS)" --word "$(SLOW_LIBS)" --word "$(DONT_USE)"
$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.key
	@echo "synthesis of $*"
	@$(call logged,$*,$(call synthesize,$*),1_synth)
	@grep -h "cells\$$" $(BUILD)/$*/1_synth.stat | head -1

# Run-time copies of the sequential libraries for layout and timing
$(BUILD)/liberty/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@sed -e '/timing_type : combinational_fall;/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/}' $< > $@
	@echo "timing copy of $(notdir $<): $$(diff $< $@ | grep -c '^>') enable conditions taken off"

# Floorplan: outline, macros, guides, taps, grid, pins, then scan flops
$(BUILD)/%/2_floorplan.key: $(BUILD)/%/1_synth.v $(TIMING_SEQ_LIBS) FORCE
	$(stamp) $(BUILD)/$*/1_synth.v flow/$*.json flow/$*_grid.tcl flow/floorplan.py flow/pins.py \
	  flow/floorplan.tcl $(FLOW_COMMON) flow/scan_swap.py $(FLOW_PY) $(SDC_$*) \
	  $(call level_lefs,$*) $(wildcard $(FLOW_HOOKS)/floorplan*.tcl) --word "$(TOOL_VERSIONS)" \
	  --word "$(LAYOUT_DONT_USE)"
$(BUILD)/%/2_floorplan.def: $(BUILD)/%/2_floorplan.key
	@echo "floorplan of $*"
	@$(PYTHON) flow/floorplan.py --settings flow/$*.json --netlist $(BUILD)/$*/1_synth.v \
	  --lef $(call level_lefs,$*) --tcl $(BUILD)/$*/2_floorplan.plan.tcl \
	  --json $(BUILD)/$*/2_floorplan.plan.json
	@$(PYTHON) flow/pins.py --settings flow/$*.json --plan $(BUILD)/$*/2_floorplan.plan.json \
	  --netlist $(BUILD)/$*/1_synth.v --tcl $(BUILD)/$*/2_floorplan.pins.tcl
	@$(call logged,$*,$(call layout_env,$*) $(LAYOUT) flow/floorplan.tcl,2_1_floorplan)
	@$(call logged,$*,$(call odb_python,$*) flow/scan_swap.py --lef $(call level_lefs,$*) \
	  --settings flow/$*.json --def $(BUILD)/$*/2_1_floorplan.def --out $@ --enable test_scan_en,2_2_scan_swap)
	@tail -1 $(BUILD)/$*/logs/2_2_scan_swap.log

# Global placement
$(BUILD)/%/3_1_gplace.key: $(BUILD)/%/2_floorplan.def FORCE
	$(stamp) $(BUILD)/$*/2_floorplan.def $(BUILD)/$*/2_floorplan.plan.tcl flow/global_place.tcl \
	  $(FLOW_COMMON) $(SDC_$*) $(wildcard $(FLOW_HOOKS)/global_place*.tcl) \
	  --word "$(TOOL_VERSIONS)" --word "$(THREADS)" --word "$(LAYOUT_DONT_USE)"
$(BUILD)/%/3_1_gplace.def: $(BUILD)/%/3_1_gplace.key
	@echo "global placement of $*"
	@$(call logged,$*,$(call layout_env,$*) $(LAYOUT) flow/global_place.tcl,3_1_gplace)

# Scan chains by location, then placement with repair and detailed placement
# This first record is kept apart from the chain definitions, which are traced
# in each level's final netlist
STITCH_RECORD := 3_2_stitch_chains.json
$(BUILD)/%/3_place.key: $(BUILD)/%/3_1_gplace.def FORCE
	$(stamp) $(BUILD)/$*/3_1_gplace.def $(BUILD)/$*/2_floorplan.plan.tcl flow/$*.json \
	  flow/scan_stitch.py flow/place.tcl $(FLOW_COMMON) flow/check_log.py $(FLOW_PY) $(SDC_$*) \
	  $(wildcard $(FLOW_HOOKS)/place*.tcl) --word "$(TOOL_VERSIONS)" --word "$(THREADS)" \
	  --word "$(HELD_PORT_BUFFER_$*)" \
	  --word "$(LAYOUT_DONT_USE)"
$(BUILD)/%/3_place.def: $(BUILD)/%/3_place.key
	@echo "scan stitch and placement of $*"
	@$(call logged,$*,$(call odb_python,$*) flow/scan_stitch.py --lef $(call level_lefs,$*) \
	  --settings flow/$*.json --def $(BUILD)/$*/3_1_gplace.def --out $(BUILD)/$*/3_2_stitch.def \
	  --chains $(BUILD)/$*/$(STITCH_RECORD),3_2_scan_stitch)
	@tail -1 $(BUILD)/$*/logs/3_2_scan_stitch.log
	@$(call logged,$*,$(call layout_env,$*) HELD_PORT_BUFFER=$(HELD_PORT_BUFFER_$*) $(LAYOUT) flow/place.tcl,3_3_place)
	@$(PYTHON) flow/check_log.py $(BUILD)/$*/logs/3_3_place.log
	@grep -h "^placed" $(BUILD)/$*/logs/3_3_place.log

# Clock trees, memories on the register tree, and repair at both corners
fast_libs = $(subst _ss.lib,_ff.lib,$(call corner_libs,$(call level_libs,$(1)),FF))
$(BUILD)/%/4_cts.key: $(BUILD)/%/3_place.def FORCE
	$(stamp) $(BUILD)/$*/3_place.def $(BUILD)/$*/2_floorplan.plan.tcl flow/cts.tcl flow/trees.tcl flow/taps.tcl $(FLOW_COMMON) \
	  $(call block_insertion,$*) \
	  flow/$*_settings.tcl $(SDC_$*) $(call level_libs,$*) $(call fast_libs,$*) \
	  $(wildcard $(FLOW_HOOKS)/cts*.tcl) --word "$(TOOL_VERSIONS)" --word "$(THREADS)" \
	  --word "$(LAYOUT_DONT_USE)"
$(BUILD)/%/4_cts.def: $(BUILD)/%/4_cts.key
	@echo "clock tree of $*"
	@$(call logged,$*,$(call layout_env,$*) FAST_LIB_FILES='$(call fast_libs,$*)' $(LAYOUT) flow/cts.tcl,4_cts)
	@$(PYTHON) flow/check_log.py $(BUILD)/$*/logs/4_cts.log
	@grep -h "^tree of" $(BUILD)/$*/logs/4_cts.log

# Shift phases: a repeated and delayed wire from each phase's port to its engine
$(BUILD)/%/4_phases.key: $(BUILD)/%/4_cts.def FORCE
	$(stamp) $(BUILD)/$*/4_cts.def $(BUILD)/$*/2_floorplan.plan.tcl flow/phases.tcl flow/trees.tcl $(FLOW_COMMON) \
	  $(call block_insertion,$*) \
	  flow/$*_settings.tcl constraints/$*/shift.sdc $(call level_libs,$*) \
	  --word "$(TOOL_VERSIONS)" --word "$(THREADS)" --word "$(LAYOUT_DONT_USE)"
$(BUILD)/%/4_phases.def: $(BUILD)/%/4_phases.key
	@echo "shift phases of $*"
	@$(call logged,$*,$(call layout_env,$*) SHIFT_SDC=constraints/$*/shift.sdc $(LAYOUT) flow/phases.tcl,4_phases)
	@$(PYTHON) flow/check_log.py $(BUILD)/$*/logs/4_phases.log
	@grep -h "^phases" $(BUILD)/$*/logs/4_phases.log || true

# Routing, antenna repair and fill
$(BUILD)/%/5_route.key: $(BUILD)/%/4_phases.def FORCE
	$(stamp) flow/extract.tcl $(BUILD)/$*/4_phases.def $(BUILD)/$*/2_floorplan.plan.tcl flow/route.tcl flow/trees.tcl $(FLOW_COMMON) \
	  flow/$*_settings.tcl $(SDC_$*) $(call level_libs,$*) $(call fast_libs,$*) \
	  $(wildcard $(FLOW_HOOKS)/route*.tcl) --word "$(TOOL_VERSIONS)" --word "$(THREADS)" \
	  --word "$(LAYOUT_DONT_USE)"
$(BUILD)/%/5_route.def: $(BUILD)/%/5_route.key
	@echo "routing of $*"
	@$(call logged,$*,$(call layout_env,$*) FAST_LIB_FILES='$(call fast_libs,$*)' $(LAYOUT) flow/route.tcl,5_route)
	@$(PYTHON) flow/check_log.py $(BUILD)/$*/logs/5_route.log
	@grep -h "^routed" $(BUILD)/$*/logs/5_route.log

# Delay between trees that exchange data and on the blocks' clock wires, set
# again on extracted wires: the functional mode first, then the shift phases
$(BUILD)/%/5_balance.key: $(BUILD)/%/5_route.def FORCE
	$(stamp) flow/extract.tcl $(BUILD)/$*/5_route.def $(BUILD)/$*/2_floorplan.plan.tcl flow/balance.tcl flow/trees.tcl flow/taps.tcl \
	  $(FLOW_COMMON) flow/$*_settings.tcl $(SDC_$*) constraints/$*/shift.sdc $(call level_libs,$*) $(call fast_libs,$*) \
	  $(call block_insertion,$*) --word "$(TOOL_VERSIONS)" --word "$(THREADS)" --word "$(LAYOUT_DONT_USE)"
$(BUILD)/%/5_balance.def: $(BUILD)/%/5_balance.key
	@echo "tree balance of $*"
	@$(call logged,$*,$(call layout_env,$*) BALANCE_MODE=func INPUT_STAGE=5_route OUTPUT_STAGE=5_balance_func \
	  FAST_LIB_FILES='$(call fast_libs,$*)' $(LAYOUT) flow/balance.tcl,5_balance_func)
	@$(call logged,$*,$(call layout_env,$*) SDC=constraints/$*/shift.sdc BALANCE_MODE=shift INPUT_STAGE=5_balance_func \
	  OUTPUT_STAGE=5_balance FAST_LIB_FILES='$(call fast_libs,$*)' $(LAYOUT) flow/balance.tcl,5_balance)
	@$(PYTHON) flow/check_log.py $(BUILD)/$*/logs/5_balance_func.log $(BUILD)/$*/logs/5_balance.log
	@grep -h "^trees" $(BUILD)/$*/logs/5_balance_func.log $(BUILD)/$*/logs/5_balance.log || true

# Scan chains stitched again along the shift tree on the balanced layout, before
# any hold repair, and the changed nets routed again
SHIFT_INPUT_$(ENGINE) := 5_order
SHIFT_INPUT_$(TOP) := 5_order
order_inputs = flow/scan_order.tcl flow/scan_order.py flow/design_data.py flow/$(1).json $(FLOW_COMMON) \
               flow/$(1)_settings.tcl constraints/$(1)/shift.sdc $(call level_libs,$(1)) $(call fast_libs,$(1))
order_env = $(call layout_env,$(1)) SDC=constraints/$(1)/shift.sdc FAST_LIB_FILES='$(call fast_libs,$(1))'
$(BUILD)/%/5_order.key: $(BUILD)/%/5_balance.def FORCE
	$(stamp) flow/extract.tcl $(BUILD)/$*/5_balance.def $(BUILD)/$*/2_floorplan.plan.tcl \
	  $(BUILD)/$*/2_floorplan.plan.json $(call order_inputs,$*) \
	  --word "$(TOOL_VERSIONS)" --word "$(THREADS)" --word "$(LAYOUT_DONT_USE)"
$(BUILD)/%/5_order.def: $(BUILD)/%/5_order.key
	@echo "scan order of $*"
	@$(call logged,$*,$(call order_env,$*) ORDER_APPLY=1 INPUT_STAGE=5_balance OUTPUT_STAGE=5_order \
	  $(LAYOUT) flow/scan_order.tcl,5_order)
	@$(PYTHON) flow/check_log.py $(BUILD)/$*/logs/5_order.log
	@grep -h "^scan order\|^scan_order" $(BUILD)/$*/logs/5_order.log

# The same order judged after the tree, before routing, on placement estimates; it changes nothing
.PHONY: scan-order-estimate scan-order-estimate-engine
scan-order-estimate: scan-order-estimate-$(TOP)
scan-order-estimate-engine: scan-order-estimate-$(ENGINE)
scan-order-estimate-%: $(BUILD)/%/4_phases.def $$(call order_inputs,$$*)
	@$(call logged,$*,$(call order_env,$*) ORDER_APPLY=0 INPUT_STAGE=4_phases OUTPUT_STAGE=4_phases \
	  $(LAYOUT) flow/scan_order.tcl,4_order_estimate)
	@grep -h "^scan order\|^scan_order" $(BUILD)/$*/logs/4_order_estimate.log

# Hold repair in the shift mode, then the capture mode, each with its own constraints
$(BUILD)/%/6_shift.key: $(BUILD)/%/$$(SHIFT_INPUT_$$*).def FORCE
	$(stamp) flow/extract.tcl $(BUILD)/$*/$(SHIFT_INPUT_$*).def $(BUILD)/$*/2_floorplan.plan.tcl flow/eco_test.tcl $(FLOW_COMMON) \
	  flow/$*_settings.tcl constraints/$*/shift.sdc $(call level_libs,$*) $(call fast_libs,$*) \
	  --word "$(TOOL_VERSIONS)" --word "$(THREADS)" --word "$(LAYOUT_DONT_USE)"
$(BUILD)/%/6_shift.def: $(BUILD)/%/6_shift.key
	@echo "hold repair in shift mode of $*"
	@$(call logged,$*,$(call layout_env,$*) SDC=constraints/$*/shift.sdc TEST_MODE=shift INPUT_STAGE=$(SHIFT_INPUT_$*) \
	  OUTPUT_STAGE=6_shift FAST_LIB_FILES='$(call fast_libs,$*)' $(LAYOUT) flow/eco_test.tcl,6_shift)
	@grep -h "^eco" $(BUILD)/$*/logs/6_shift.log
$(BUILD)/%/6_capture.key: $(BUILD)/%/6_shift.def FORCE
	$(stamp) flow/extract.tcl $(BUILD)/$*/6_shift.def $(BUILD)/$*/2_floorplan.plan.tcl flow/eco_test.tcl $(FLOW_COMMON) \
	  flow/$*_settings.tcl constraints/$*/capture.sdc $(call level_libs,$*) $(call fast_libs,$*) \
	  --word "$(TOOL_VERSIONS)" --word "$(THREADS)" --word "$(LAYOUT_DONT_USE)"
$(BUILD)/%/6_capture.def: $(BUILD)/%/6_capture.key
	@echo "hold repair in capture mode of $*"
	@$(call logged,$*,$(call layout_env,$*) SDC=constraints/$*/capture.sdc TEST_MODE=capture INPUT_STAGE=6_shift \
	  OUTPUT_STAGE=6_capture FAST_LIB_FILES='$(call fast_libs,$*)' $(LAYOUT) flow/eco_test.tcl,6_capture)
	@grep -h "^eco" $(BUILD)/$*/logs/6_capture.log

# Closing ECO in the functional mode: repair on extracted wires, then fill again
$(BUILD)/%/6_eco.key: $(BUILD)/%/6_capture.def FORCE
	$(stamp) flow/extract.tcl $(BUILD)/$*/6_capture.def $(BUILD)/$*/2_floorplan.plan.tcl flow/eco.tcl $(FLOW_COMMON) \
	  flow/$*_settings.tcl $(SDC_$*) $(call level_libs,$*) $(call fast_libs,$*) \
	  $(wildcard $(FLOW_HOOKS)/eco*.tcl) --word "$(TOOL_VERSIONS)" --word "$(THREADS)" \
	  --word "$(LAYOUT_DONT_USE)"
$(BUILD)/%/6_close.def: $(BUILD)/%/6_eco.key
	@echo "repair on routes of $*"
	@$(call logged,$*,$(call layout_env,$*) FAST_LIB_FILES='$(call fast_libs,$*)' $(LAYOUT) flow/eco.tcl,6_eco)
	@$(PYTHON) flow/check_log.py $(BUILD)/$*/logs/6_eco.log
	@grep -h "^closed" $(BUILD)/$*/logs/6_eco.log

# Hold in the shift and capture modes once more, since the functional closing
# resizes cells on their paths; this pass mends only ends that miss, and the
# input ports' ends under the level's port margin that the closing listed with
# setup to spare, because the cells it adds cost setup in the functional mode,
# which no stage repairs after it
AGAIN_HOLD_MARGIN := 0
$(BUILD)/%/7_shift.key: $(BUILD)/%/6_close.def FORCE
	$(stamp) flow/extract.tcl $(BUILD)/$*/6_close.def $(BUILD)/$*/2_floorplan.plan.tcl flow/eco_test.tcl $(FLOW_COMMON) \
	  flow/$*_settings.tcl constraints/$*/shift.sdc $(call level_libs,$*) $(call fast_libs,$*) \
	  --word "$(TOOL_VERSIONS)" --word "$(THREADS)" --word "$(LAYOUT_DONT_USE)" --word "$(AGAIN_HOLD_MARGIN)"
$(BUILD)/%/7_shift.def: $(BUILD)/%/7_shift.key
	@echo "hold in shift mode again of $*"
	@$(call logged,$*,$(call layout_env,$*) SDC=constraints/$*/shift.sdc TEST_MODE=shift INPUT_STAGE=6_close HOLD_MARGIN=$(AGAIN_HOLD_MARGIN) \
	  PORT_ENDS=$(BUILD)/$*/6_close.port_ends \
	  OUTPUT_STAGE=7_shift FAST_LIB_FILES='$(call fast_libs,$*)' $(LAYOUT) flow/eco_test.tcl,7_shift)
	@grep -h "^eco" $(BUILD)/$*/logs/7_shift.log

# The capture pass gives the engine its final layout, and the top the layout
# that its port register ECO starts from
capture_again_key = $(stamp) flow/extract.tcl $(BUILD)/$(1)/7_shift.def $(BUILD)/$(1)/2_floorplan.plan.tcl flow/eco_test.tcl \
  $(FLOW_COMMON) flow/$(1)_settings.tcl constraints/$(1)/capture.sdc $(call level_libs,$(1)) $(call fast_libs,$(1)) \
  --word "$(TOOL_VERSIONS)" --word "$(THREADS)" --word "$(LAYOUT_DONT_USE)" --word "$(AGAIN_HOLD_MARGIN)"
define capture_again
@echo "hold in capture mode again of $(1)"
@$(call logged,$(1),$(call layout_env,$(1)) SDC=constraints/$(1)/capture.sdc TEST_MODE=capture INPUT_STAGE=7_shift HOLD_MARGIN=$(AGAIN_HOLD_MARGIN) PORT_ENDS=$(BUILD)/$(1)/6_close.port_ends OUTPUT_STAGE=$(2) FAST_LIB_FILES='$(call fast_libs,$(1))' $(LAYOUT) flow/eco_test.tcl,7_capture)
@grep -h "^eco\|^final" $(BUILD)/$(1)/logs/7_capture.log
endef
$(BUILD)/%/final.key: $(BUILD)/%/7_shift.def FORCE
	$(call capture_again_key,$*)
$(BUILD)/%/final.def: $(BUILD)/%/final.key
	$(call capture_again,$*,final)
$(BUILD)/$(TOP)/7_capture.key: $(BUILD)/$(TOP)/7_shift.def FORCE
	$(call capture_again_key,$(TOP))
$(BUILD)/$(TOP)/7_capture.def: $(BUILD)/$(TOP)/7_capture.key
	$(call capture_again,$(TOP),7_capture)

# Port registers of the top clocked later after the mean than sign-off allows,
# less the margin in ps, lose delay cells from the ends of their own clock chains
# In the same stage, the input ports' paths that flat timing of the test modes,
# on this layout and the engine's final one, holds by less than this many ps
# take hold cells
PORT_SKEW_SHARE := 5
PORT_SKEW_MARGIN := 2
FLAT_HOLD_MARGIN := 1
FLAT_HOLD_MODES := shift capture
flat_hold_libs = $(sort $(filter-out $(BUILD)/$(ENGINE)/%,$(call fast_libs,$(TOP)) $(call fast_libs,$(ENGINE))))
$(BUILD)/$(TOP)/final.key: $(BUILD)/$(TOP)/7_capture.def FORCE
	$(stamp) flow/extract.tcl $(BUILD)/$(TOP)/7_capture.def $(BUILD)/$(TOP)/2_floorplan.plan.tcl flow/port_skew.tcl \
	  flow/taps.tcl flow/flat_hold.tcl $(FLOW_COMMON) flow/$(TOP)_settings.tcl $(SDC_$(TOP)) $(call level_libs,$(TOP)) \
	  $(call fast_libs,$(TOP)) $(flat_hold_libs) $(foreach mode,$(FLAT_HOLD_MODES),constraints/$(TOP)/$(mode).sdc) \
	  $(BUILD)/$(ENGINE)/final.v $(BUILD)/$(ENGINE)/final.spef \
	  --word "$(TOOL_VERSIONS)" --word "$(THREADS)" --word "$(LAYOUT_DONT_USE)" \
	  --word "$(PORT_SKEW_SHARE) $(PORT_SKEW_MARGIN) $(FLAT_HOLD_MARGIN)"
$(BUILD)/$(TOP)/final.def: $(BUILD)/$(TOP)/final.key
	@echo "port register ECO of $(TOP)"
	@pids=; for mode in $(FLAT_HOLD_MODES); do \
	  FLAT_HOLD_LIBS='$(flat_hold_libs)' FLAT_HOLD_SDC=constraints/$(TOP)/$$mode.sdc FLAT_HOLD_MARGIN=$(FLAT_HOLD_MARGIN) \
	  FLAT_HOLD_TOP_NETLIST=$(BUILD)/$(TOP)/7_capture.v FLAT_HOLD_TOP_SPEF=$(BUILD)/$(TOP)/7_capture.spef \
	  FLAT_HOLD_ENGINE_NETLIST=$(BUILD)/$(ENGINE)/final.v FLAT_HOLD_ENGINE_SPEF=$(BUILD)/$(ENGINE)/final.spef \
	  FLAT_HOLD_OUT=$(BUILD)/$(TOP)/7_capture.flat_$$mode \
	  sta -no_splash -exit flow/flat_hold.tcl > $(BUILD)/$(TOP)/logs/8_flat_hold_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(FLAT_HOLD_MODES); do \
	  grep -h "^flat hold" $(BUILD)/$(TOP)/logs/8_flat_hold_$$mode.log || { tail -20 $(BUILD)/$(TOP)/logs/8_flat_hold_$$mode.log; status=1; }; \
	done; \
	exit $$status
	@$(call logged,$(TOP),$(call layout_env,$(TOP)) INPUT_STAGE=7_capture OUTPUT_STAGE=final \
	  PORT_SKEW_SHARE=$(PORT_SKEW_SHARE) PORT_SKEW_MARGIN=$(PORT_SKEW_MARGIN) \
	  FLAT_HOLD_MARGIN=$(FLAT_HOLD_MARGIN) PORT_ENDS=$(BUILD)/$(TOP)/6_close.port_ends \
	  FLAT_HOLD_LISTS='$(foreach mode,$(FLAT_HOLD_MODES),$(BUILD)/$(TOP)/7_capture.flat_$(mode))' \
	  FAST_LIB_FILES='$(call fast_libs,$(TOP))' $(LAYOUT) flow/port_skew.tcl,8_port_skew)
	@$(PYTHON) flow/check_log.py $(BUILD)/$(TOP)/logs/8_port_skew.log
	@grep -h "^ports\|^final" $(BUILD)/$(TOP)/logs/8_port_skew.log

# GDS of a routed level, the blocks' layouts merged
level_gds = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
            $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/final.gds)
$(BUILD)/%/gds.key: $(BUILD)/%/final.def FORCE
	$(stamp) $(BUILD)/$*/final.def flow/gds.py $(call level_lefs,$*) $(call level_gds,$*)
$(BUILD)/%/final.gds: $(BUILD)/%/gds.key
	@echo "GDS of $*"
	@$(call logged,$*,$(PYTHON_KLAYOUT) flow/gds.py --def $(BUILD)/$*/final.def \
	  --lef $(call level_lefs,$*) --gds $(call level_gds,$*) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --top $* --abstract $(MACROS_$*) $(foreach b,$(BLOCKS_$*),$(MACROS_$(b))) --out $@,6_gds)
	@tail -1 $(BUILD)/$*/logs/6_gds.log

# Timing views and parasitics of the routed engine for the top, one session a corner, and its abstract
view_env = $(call layout_env,$(1)) VIEW_SDC=$(VIEW_SDC_$(1)) VIEW_CORNER=$(2) \
           LIB_FILES='$(subst _ss.lib,_$(2).lib,$(call corner_libs,$(call level_libs,$(1)),$(shell echo $(2) | tr a-z A-Z)))'
$(BUILD)/%/views.key: $(BUILD)/%/final.def FORCE
	$(stamp) flow/extract.tcl $(BUILD)/$*/final.def flow/views.tcl $(FLOW_COMMON) $(VIEW_SDC_$*) \
	  --word "$(TOOL_VERSIONS)" --word "$(VIEW_CORNERS)" --word "$(call level_libs,$*)"
$(BUILD)/%.lef $(BUILD)/%_ss.lib $(BUILD)/%_tt.lib $(BUILD)/%_ff.lib: $(BUILD)/$$(*D)/views.key
	@echo "views of $(*D)"
	@$(foreach corner,$(VIEW_CORNERS),$(call logged,$(*D),$(call view_env,$(*D),$(corner)) \
	  $(LAYOUT) flow/views.tcl,3_4_views_$(corner)) && grep -h "^view of" $(BUILD)/$(*D)/logs/3_4_views_$(corner).log &&) true

# Worst endpoints of every mode and corner as the flow times them, one session each, for
# comparison with sign-off's own timing of the same layout
ENDPOINT_COUNT ?= 1000000
ENDPOINT_CORNERS := ss tt ff
endpoint_env = $(call view_env,$(1),$(3)) MODE=$(2) MODE_SDC=constraints/$(1)/$(2).sdc CORNER=$(3) \
               ENDPOINT_COUNT=$(ENDPOINT_COUNT) ENDPOINT_OUT=$(BUILD)/$(1)/endpoints/$(2)_$(3).tsv
endpoints-%: $(BUILD)/%/final.def
	@mkdir -p $(BUILD)/$*/endpoints
	@$(foreach m,$(MODES),$(foreach c,$(ENDPOINT_CORNERS),$(call logged,$*,$(call endpoint_env,$*,$(m),$(c)) \
	  $(LAYOUT) flow/endpoints.tcl,8_endpoints_$(m)_$(c)) &&)) true
	@echo "endpoints of $* in $(BUILD)/$*/endpoints"

# Files that the stages above write beside their main result
$(BUILD)/%/final.v: $(BUILD)/%/final.def ;
$(BUILD)/%/hold_buffers.txt: $(BUILD)/%/final.def ;
$(BUILD)/%/$(STITCH_RECORD): $(BUILD)/%/3_place.def ;
# The chains of each level traced in its final netlist
$(BUILD)/%/scan_chains.json: $(BUILD)/%/final.v flow/trace_chains.py flow/%.json
	@$(PYTHON) flow/trace_chains.py --netlist $< --settings flow/$*.json --out $@
$(BUILD)/%/insertion.tcl: $(BUILD)/$$*/$$*_ss.lib ;
$(foreach c,$(VIEW_CORNERS),$(BUILD)/%/final_$(c).spef): $(BUILD)/$$*/$$*.lef ;

# Constraints of each mode on the routed layout, for hand-off
$(BUILD)/%/modes.key: $(BUILD)/%/final.def FORCE
	$(stamp) flow/extract.tcl $(BUILD)/$*/final.def flow/mode_sdc.tcl $(FLOW_COMMON) $(foreach m,$(MODES),constraints/$*/$(m).sdc) \
	  $(call level_libs,$*) --word "$(TOOL_VERSIONS)"
$(foreach m,$(MODES),$(BUILD)/%/final_$(m).sdc): $(BUILD)/%/modes.key
	@echo "constraints of $* by mode"
	@$(foreach m,$(MODES),$(call logged,$*,$(call layout_env,$*) MODE=$(m) MODE_SDC=constraints/$*/$(m).sdc \
	  $(LAYOUT) flow/mode_sdc.tcl,6_sdc_$(m)) &&) true

# Hand-off views of a routed level: GDS, abstract, timing views and parasitics by
# corner, netlist and constraints by mode, from its build folder $(1) under its
# design name $(2), into the folder $(3)
level_views = $(1)/final.gds $(1)/$(2).lef $(1)/final.v \
              $(foreach c,$(VIEW_CORNERS),$(1)/$(2)_$(c).lib $(1)/final_$(c).spef) \
              $(foreach m,$(MODES),$(1)/final_$(m).sdc)
copy_views = mkdir -p $(3) && cp $(1)/final.gds $(3)/$(2).gds && cp $(1)/final.v $(3)/$(2).v && \
             cp $(1)/$(2).lef $(foreach c,$(VIEW_CORNERS),$(1)/$(2)_$(c).lib) $(3)/ && \
             $(foreach c,$(VIEW_CORNERS),cp $(1)/final_$(c).spef $(3)/$(2)_$(c).spef &&) \
             $(foreach m,$(MODES),cp $(1)/final_$(m).sdc $(3)/$(2)_$(m).sdc &&) true

# Equivalence of the placed netlist with the RTL
$(BUILD)/%/4_equivalence.key: $(BUILD)/%/3_place.def FORCE
	$(stamp) $(BUILD)/$*/3_place.v $(RTL_$*) $(EQUIVALENCE_FILES) $(call macro_libs,$*) \
	  --word "$(TOOL_VERSIONS)"
$(BUILD)/%/4_equivalence.ok: $(BUILD)/%/4_equivalence.key
	@echo "equivalence of $* after placement"
	@$(call equivalence,$*)

# Picture of the placed level
# Pictures of the placed and the final level, a tenth and a quarter of a micron a pixel
PICTURE_RESOLUTION_3_place := 0.1
PICTURE_RESOLUTION_final := 0.25
$(BUILD)/%/picture.key: $(BUILD)/%/3_place.def $(BUILD)/%/final.def FORCE
	$(stamp) $(BUILD)/$*/3_place.def $(BUILD)/$*/final.def flow/picture.tcl
$(BUILD)/%/3_place.png $(BUILD)/%/final.png: $(BUILD)/%/picture.key
	@$(foreach stage,3_place final,$(call logged,$*,$(call layout_env,$*) PICTURE_STAGE=$(stage) \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$(stage)) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash \
	  -exit flow/picture.tcl,7_picture_$(stage)) &&) true
	@echo "pictures of $* in $(BUILD)/$*/3_place.png and final.png"

# The top synthesizes against the placed engine's view and places its abstract
$(BUILD)/$(TOP)/1_synth.key: $(BUILD)/$(ENGINE)/$(ENGINE)_ss.lib
$(BUILD)/$(TOP)/2_floorplan.key: $(BUILD)/$(ENGINE)/$(ENGINE).lef

# Hand-off of the engine and the top, with the chain definitions of both
$(BUILD)/handoff/scan_chains.txt: $(BUILD)/$(TOP)/scan_chains.json $(BUILD)/$(ENGINE)/scan_chains.json flow/chains.py
	@mkdir -p $(@D)
	@$(PYTHON) flow/chains.py --top $(BUILD)/$(TOP)/scan_chains.json --engine $(BUILD)/$(ENGINE)/scan_chains.json --out $@
handoff: $(foreach l,$(LEVELS),$(call level_views,$(BUILD)/$(l),$(l))) $(BUILD)/handoff/scan_chains.txt
	@$(foreach l,$(LEVELS),$(call copy_views,$(BUILD)/$(l),$(l),$(BUILD)/handoff/$(l)) &&) true
	@ls $(BUILD)/handoff/*

# Sign-off of the engine and the top, engine first since the top's check of
# levels reads its run, then the checks that sign-off does not make and the
# results for hand-off; every step runs, and any failure fails the target
SIGNOFF_FLAGS ?=
SIGNOFF_RUNS := $(ENGINE) $(TOP)
signoff: handoff $(BUILD)/$(TOP)/final.gds
	@mkdir -p $(BUILD)/signoff; \
	status=0; \
	for run in $(SIGNOFF_RUNS); do \
	  echo "sign-off of $$run"; \
	  signoff run signoff/$$run.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$run \
	    > $(BUILD)/signoff/$$run.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/signoff/$$run.log; \
	done; \
	$(MAKE) -k --no-print-directory checks || status=1; \
	$(MAKE) -k --no-print-directory handoff-results || status=1; \
	exit $$status

include scripts/checks.mk

.SECONDARY:

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
