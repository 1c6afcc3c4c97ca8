# Checks outside sign-off on the final layouts

CHECK_THREADS ?= 4
CHECKS_OUT := $(BUILD)/checks
final_files = $(foreach level,$(2),$(foreach stem,$(1),$(BUILD)/$(level)/$(stem)))

# The top that the checks take with the engine, and the name of its sign-off run
CHECK_TOP_BUILD := $(BUILD)/$(TOP)
CHECK_TOP_NAME = $(notdir $(CHECK_TOP_BUILD))
top_files = $(addprefix $(CHECK_TOP_BUILD)/,$(1))

.PHONY: checks flat-timing flat-timing-signoff flat-timing-placed ir-drop ir-drop-engine \
        ir-drop-top ir-regrid scan-sim-final-engine scan-sim-final-top targets-final-engine targets-final-top xcheck-final \
        clock-tree clock-tree-signoff clock-offset compare-lef hold-census hold-causes check-cases

checks: flat-timing clock-offset ir-drop scan-sim-final-engine scan-sim-final-top targets-final-engine \
        targets-final-top xcheck-final

# Flat timing of the top and its engines in every mode, slow and fast
FLAT_INPUTS := scripts/flat_timing.py scripts/flat_timing.tcl $(wildcard constraints/$(TOP)/*.sdc) $(TIMING_LIBS) \
               $(TIMING_SEQ_LIBS)
flat-timing: $(FLAT_INPUTS) $(call final_files,final.v final_ss.spef final_ff.spef,$(ENGINE)) \
             $(call top_files,final.v final_ss.spef final_ff.spef)
	$(PYTHON) scripts/flat_timing.py --top-netlist $(CHECK_TOP_BUILD)/final.v \
	  --top-spef '$(CHECK_TOP_BUILD)/final_{kit}.spef' --threads $(CHECK_THREADS) --libs $(TIMING_LIBS) \
	  --out $(CHECKS_OUT)/flat_timing/$(CHECK_TOP_NAME)

# Sign-off writes these, so they get a rule of their own that only asks for them, ahead of the
# layout's pattern rules
SIGNOFF_LAYOUTS := $(foreach level,$(ENGINE) $(TOP),$(BUILD)/signoff/$(level)/layout/final.v \
                     $(BUILD)/signoff/$(level)/parasitics/SS.spef $(BUILD)/signoff/$(level)/parasitics/FF.spef)
$(SIGNOFF_LAYOUTS):
	@test -e $@ || { echo "$@ is missing: run sign-off of its level first"; exit 1; }
flat-timing-signoff: $(FLAT_INPUTS) $(SIGNOFF_LAYOUTS)
	$(PYTHON) scripts/flat_timing.py --stage signoff --signoff $(BUILD)/signoff --threads $(CHECK_THREADS) \
	  --libs $(TIMING_LIBS) --out $(CHECKS_OUT)/flat_timing_signoff

# Least slack between clk and cfg_clk at SS and FF on the final top, and the offset between the two
# clocks at its pins that this leaves each way, against the offset that the functional constraints allow
CLOCK_OFFSET_PS = $(shell sed -n 's/^set clock_offset //p' constraints/$(TOP)/func.sdc)
OFFSET_INPUTS := scripts/clock_offset.py scripts/clock_offset.tcl constraints/$(TOP)/func.sdc $(TIMING_LIBS) \
                 $(TIMING_SEQ_LIBS)
clock-offset: $(OFFSET_INPUTS) $(call top_files,final.v final_ss.spef final_ff.spef) \
              $(call final_files,$(ENGINE)_ss.lib $(ENGINE)_ff.lib,$(ENGINE))
	$(PYTHON) scripts/clock_offset.py --netlist $(CHECK_TOP_BUILD)/final.v \
	  --spef '$(CHECK_TOP_BUILD)/final_{corner}.spef' --engine-lib '$(BUILD)/$(ENGINE)/$(ENGINE)_{corner}.lib' \
	  --libs $(TIMING_LIBS) --require $(CLOCK_OFFSET_PS) --out $(CHECKS_OUT)/clock_offset/$(CHECK_TOP_NAME)

# Flat timing of the placed levels, without parasitics and with ideal clocks
flat-timing-placed: $(FLAT_INPUTS) $(call final_files,3_place.v,$(ENGINE) $(TOP))
	$(PYTHON) scripts/flat_timing.py --stage placed --threads $(CHECK_THREADS) --libs $(TIMING_LIBS) \
	  --out $(CHECKS_OUT)/flat_timing_placed

# Clock arrivals, skew and insertion delay of both levels in every mode and corner. A measurement
# rather than a check, so it stays out of the checks list and fails only when it cannot measure.
TREE_INPUTS := scripts/clock_tree.py scripts/clock_tree.tcl scripts/flat_timing.py \
               $(wildcard constraints/$(ENGINE)/*.sdc constraints/$(TOP)/*.sdc) $(TIMING_LIBS)
clock-tree: $(TREE_INPUTS) $(call final_files,final.v final_ss.spef final_ff.spef final_tt.spef,$(ENGINE) $(TOP))
	$(PYTHON) scripts/clock_tree.py --threads $(CHECK_THREADS) --libs $(TIMING_LIBS) --out $(CHECKS_OUT)/clock_tree
SIGNOFF_TYPICAL := $(foreach level,$(ENGINE) $(TOP),$(BUILD)/signoff/$(level)/parasitics/TT.spef)
$(SIGNOFF_TYPICAL):
	@test -e $@ || { echo "$@ is missing: run sign-off of its level first"; exit 1; }
clock-tree-signoff: $(TREE_INPUTS) $(SIGNOFF_LAYOUTS) $(SIGNOFF_TYPICAL)
	$(PYTHON) scripts/clock_tree.py --stage signoff --signoff $(BUILD)/signoff --threads $(CHECK_THREADS) \
	  --libs $(TIMING_LIBS) --out $(CHECKS_OUT)/clock_tree_signoff

# Static IR drop in shift mode; the top draws the engines' power from the engine's run
IR_INPUTS = scripts/ir_drop.py scripts/ir_drop.tcl constraints/$(1)/shift.sdc signoff/$(notdir $(2)).limits.toml \
            flow/$(1).json $(2)/final.def $(2)/final_ss.spef
IR_TOP = $(PYTHON) scripts/ir_drop.py $(TOP) --build $(CHECK_TOP_BUILD) --plan $(BUILD)/$(TOP)/2_floorplan.plan.json \
         --out $(CHECKS_OUT)/ir_drop
ir-drop: $(call IR_INPUTS,$(ENGINE),$(BUILD)/$(ENGINE)) $(call IR_INPUTS,$(TOP),$(CHECK_TOP_BUILD)) \
         $(BUILD)/$(ENGINE)/$(ENGINE).lef
	@status=0; \
	$(PYTHON) scripts/ir_drop.py $(ENGINE) --out $(CHECKS_OUT)/ir_drop || status=1; \
	$(IR_TOP) || status=1; \
	exit $$status
ir-drop-engine: $(call IR_INPUTS,$(ENGINE),$(BUILD)/$(ENGINE))
	$(PYTHON) scripts/ir_drop.py $(ENGINE) --out $(CHECKS_OUT)/ir_drop
# The engine's shift-mode IR drop on its final layout with the grid built again at another M5 strap
# pitch (PITCH, in um); a measurement that changes no stage, so it asks for the layout without
# building it
PITCH ?= 5.4
REGRID_OUT = $(CHECKS_OUT)/ir_regrid/m5_$(PITCH)
ir-regrid: scripts/ir_regrid.tcl scripts/ir_drop.py scripts/ir_drop.tcl
	@for file in $(BUILD)/$(ENGINE)/final.def $(BUILD)/$(ENGINE)/final_ss.spef; do \
	  test -e $$file || { echo "$$file is missing: build the engine first"; exit 1; }; done
	@mkdir -p $(REGRID_OUT)
	$(call layout_env,$(ENGINE)) REGRID_PITCH=$(PITCH) REGRID_DEF=$(REGRID_OUT)/final.def \
	  $(LAYOUT) scripts/ir_regrid.tcl > $(REGRID_OUT)/regrid.log 2>&1 || { tail -40 $(REGRID_OUT)/regrid.log; exit 1; }
	$(PYTHON) scripts/ir_drop.py $(ENGINE) --def $(REGRID_OUT)/final.def --spef $(BUILD)/$(ENGINE)/final_ss.spef \
	  --out $(REGRID_OUT)
ir-drop-top: $(call IR_INPUTS,$(TOP),$(CHECK_TOP_BUILD)) $(BUILD)/$(ENGINE)/$(ENGINE).lef \
             $(CHECKS_OUT)/ir_drop/$(ENGINE)/power.json
	$(IR_TOP)

# Shift simulation through every chain of the final netlists, the top on p0 and engine k on pk
SCAN_INPUTS := scripts/scan_shift.py scripts/liberty_models.py $(wildcard models/*.sv)
scan-sim-final-engine: $(SCAN_INPUTS) $(call final_files,final.v scan_chains.json,$(ENGINE))
	$(PYTHON) scripts/scan_shift.py $(ENGINE) --netlist $(BUILD)/$(ENGINE)/final.v --threads $(CHECK_THREADS) \
	  --work $(CHECKS_OUT)/scan_shift/$(ENGINE)
scan-sim-final-top: $(SCAN_INPUTS) $(call final_files,final.v scan_chains.json,$(ENGINE)) \
                    $(call top_files,final.v scan_chains.json)
	$(PYTHON) scripts/scan_shift.py $(TOP) --netlist $(CHECK_TOP_BUILD)/final.v --chains $(CHECK_TOP_BUILD)/scan_chains.json \
	  --engine-netlist $(BUILD)/$(ENGINE)/final.v --threads $(CHECK_THREADS) --work $(CHECKS_OUT)/scan_shift/$(CHECK_TOP_NAME)

# Targets that sign-off does not measure
TARGET_INPUTS := scripts/targets.py scripts/hold_census.py scripts/check_floorplan.py scripts/liberty_models.py \
                 scripts/scan_shift.py
# The hold cells are counted from the layout; a hold cell list beside it is only compared with the count
targets-final-engine: $(TARGET_INPUTS) $(call final_files,final.def final.v scan_chains.json,$(ENGINE))
	$(PYTHON) scripts/targets.py $(ENGINE) --def $(BUILD)/$(ENGINE)/final.def --netlist $(BUILD)/$(ENGINE)/final.v \
	  --top-chains $(CHECK_TOP_BUILD)/scan_chains.json
targets-final-top: $(TARGET_INPUTS) $(call top_files,final.def final.v scan_chains.json) \
                   $(call final_files,final.v scan_chains.json $(ENGINE).lef,$(ENGINE))
	$(PYTHON) scripts/targets.py $(TOP) --def $(CHECK_TOP_BUILD)/final.def --netlist $(CHECK_TOP_BUILD)/final.v \
	  --chains $(CHECK_TOP_BUILD)/scan_chains.json --engine-netlist $(BUILD)/$(ENGINE)/final.v

# Four-state simulation after reset on the final netlists
xcheck-final: tools/xcheck.sh scripts/liberty_models.py $(call final_files,final.v,$(ENGINE)) $(call top_files,final.v)
	THREADS=$(CHECK_THREADS) tools/xcheck.sh --top-build $(CHECK_TOP_BUILD) engine-final top-final

# IR drop in functional and shift mode and hold in every mode of the engine and the checks' top, from
# sign-off's runs and the shift-mode IR check. Their outputs get rules that only ask for them, so that
# this target never rebuilds a layout; the script itself fails on a missing netlist, hold cell list or
# abstract.
HANDOFF_RESULTS ?= $(BUILD)/handoff/results
RESULT_INPUTS := $(foreach run,$(ENGINE) $(CHECK_TOP_NAME),$(BUILD)/signoff/$(run)/report.json \
                   $(foreach net,VDD VSS,$(BUILD)/signoff/$(run)/ir/$(net).voltage.csv \
                     $(CHECKS_OUT)/ir_drop/$(run)/$(net).voltage.csv) \
                   $(CHECKS_OUT)/ir_drop/$(run)/power.json $(CHECKS_OUT)/ir_drop/$(run)/ir_drop.log)
$(RESULT_INPUTS):
	@test -e $@ || { echo "$@ is missing: run sign-off of its level and make ir-drop first"; exit 1; }
handoff-results: scripts/handoff_results.py scripts/drop_map.py $(RESULT_INPUTS)
	@status=0; \
	$(PYTHON) scripts/handoff_results.py $(ENGINE) --signoff $(BUILD)/signoff --shift-ir $(CHECKS_OUT)/ir_drop \
	  --out $(HANDOFF_RESULTS) || status=1; \
	$(PYTHON) scripts/handoff_results.py $(TOP) --build $(CHECK_TOP_BUILD) --signoff $(BUILD)/signoff \
	  --shift-ir $(CHECKS_OUT)/ir_drop --out $(HANDOFF_RESULTS) || status=1; \
	exit $$status

# Hold cells of each level on the one count, by class, by pass, on scan links by
# kind, and the cells that layout added by class; then each group of 30 or more
# functional hold cells timed on the layout before the pass that added it
# (measurements, run by hand: make hold-causes THREADS=4). Neither asks make for a
# layout file, so that neither can start a layout stage; the scripts fail on a
# missing one. 6_close is the layout that the 6_eco step writes.
CENSUS_STAGES_$(ENGINE) := 3_place 4_cts 5_route 5_balance 6_shift 6_capture 6_close 7_shift final
CENSUS_STAGES_$(TOP) := 3_place 4_cts 5_route 5_balance 5_order 6_shift 6_capture 6_close 7_shift 7_capture final
HOLD_PASS_MODES := 4_cts=func 5_route=func 6_shift=shift 6_capture=capture 6_close=func 7_shift=shift 7_capture=capture final=capture
HOLD_CENSUS_OUT := $(CHECKS_OUT)/hold_census
hold_census = $(PYTHON) scripts/hold_census.py $(1) --def $(BUILD)/$(1)/final.def --netlist $(BUILD)/$(1)/final.v \
  $(if $(wildcard $(BUILD)/$(1)/hold_buffers.txt),--hold-buffers $(BUILD)/$(1)/hold_buffers.txt) \
  --chains $(BUILD)/$(1)/scan_chains.json --synth $(BUILD)/$(1)/1_synth.v \
  --stages $(foreach stage,$(CENSUS_STAGES_$(1)),$(BUILD)/$(1)/$(stage).def) --out $(HOLD_CENSUS_OUT)/$(1).json
hold_causes = $(PYTHON) scripts/hold_causes.py --census $(HOLD_CENSUS_OUT)/$(1).json \
  --layout "$(call layout_env,$(1)) FAST_LIB_FILES='$(call fast_libs,$(1))' $(LAYOUT)" \
  --modes $(HOLD_PASS_MODES) --out $(CHECKS_OUT)/hold_causes/$(1)
CENSUS_INPUTS := scripts/hold_census.py scripts/check_floorplan.py scripts/scan_shift.py
.PHONY: hold-census hold-census-engine hold-census-top hold-causes hold-causes-engine hold-causes-top
hold-census: hold-census-engine hold-census-top
hold-census-engine: $(CENSUS_INPUTS)
	$(call hold_census,$(ENGINE))
hold-census-top: $(CENSUS_INPUTS)
	$(call hold_census,$(TOP))
hold-causes: hold-causes-engine hold-causes-top
hold-causes-engine: hold-census-engine scripts/hold_causes.py scripts/hold_causes.tcl
	$(call hold_causes,$(ENGINE))
hold-causes-top: hold-census-top scripts/hold_causes.py scripts/hold_causes.tcl
	$(call hold_causes,$(TOP))

# Both levels' abstracts against a release's, built from that release's commit
# (a comparison run by hand: make compare-lef RELEASED_BUILD=path, the
# release's build folder)
RELEASED_BUILD ?=
compare-lef: scripts/compare_lef.py $(BUILD)/$(TOP)/$(TOP).lef $(BUILD)/$(ENGINE)/$(ENGINE).lef
	@test -n "$(RELEASED_BUILD)" || { echo "compare-lef: set RELEASED_BUILD to the release's build folder"; exit 1; }
	$(PYTHON) scripts/compare_lef.py $(RELEASED_BUILD)/$(ENGINE)/$(ENGINE).lef $(BUILD)/$(ENGINE)/$(ENGINE).lef --macro $(ENGINE)
	$(PYTHON) scripts/compare_lef.py $(RELEASED_BUILD)/$(TOP)/$(TOP).lef $(BUILD)/$(TOP)/$(TOP).lef --macro $(TOP)

# Each check on a deliberately wrong input: it must fail, and for the reason given
must_fail = mkdir -p $(CHECKS_OUT); \
  if $(2) 2>&1 | tee $(CHECKS_OUT)/case-$(1).log; then echo "FAIL  $(1) passed its wrong case"; exit 1; fi; \
  grep -q -e '$(3)' $(CHECKS_OUT)/case-$(1).log || { echo "FAIL  $(1) failed without '$(3)'"; exit 1; }; \
  echo "PASS  $(1) failed its wrong case with '$(3)'"
CASES := case-flat-timing case-ir-drop case-targets-chains case-targets-hold-list case-targets-link-holds \
         case-targets-engine-holds case-xcheck case-scan-shift \
         case-clock-tree case-handoff-results case-trace-chains-cut case-trace-chains-loop case-trace-chains-gate \
         case-compare-lef case-clock-offset
.PHONY: $(CASES)
check-cases: $(CASES)

case-flat-timing: scripts/flat_timing.py scripts/flat_timing.tcl $(wildcard tests/cases/flat_timing/*)
	@$(call must_fail,flat-timing,$(PYTHON) scripts/flat_timing.py --top-netlist tests/cases/flat_timing/top.v \
	  --engine-netlist tests/cases/flat_timing/engine.v --top-spef tests/cases/flat_timing/top.spef \
	  --engine-spef tests/cases/flat_timing/engine.spef --sdc 'tests/cases/flat_timing/{mode}.sdc' \
	  --modes func --corners fast --out $(CHECKS_OUT)/case_flat_timing,FAIL  hold/func/fast)
case-ir-drop: scripts/ir_drop.py scripts/ir_drop.tcl $(wildcard tests/cases/ir_drop/*)
	@$(call must_fail,ir-drop,$(PYTHON) scripts/ir_drop.py $(ENGINE) --def tests/cases/ir_drop/weak_grid.def \
	  --sdc tests/cases/ir_drop/shift.sdc --out $(CHECKS_OUT)/case_ir_drop,FAIL  $(ENGINE)/VDD: worst drop)
case-targets-chains: $(TARGET_INPUTS) tests/cases/targets/unbalanced_chains.json \
                     $(call final_files,3_place.def 3_place.v $(STITCH_RECORD),$(ENGINE))
	@$(call must_fail,targets-chains,$(PYTHON) scripts/targets.py $(ENGINE) --def $(BUILD)/$(ENGINE)/3_place.def \
	  --netlist $(BUILD)/$(ENGINE)/3_place.v --chains tests/cases/targets/unbalanced_chains.json,FAIL  chain_balance)
case-targets-hold-list: $(TARGET_INPUTS) tests/cases/targets/unknown_hold_buffers.txt \
                        $(call final_files,3_place.def 3_place.v $(STITCH_RECORD),$(ENGINE))
	@$(call must_fail,targets-hold-list,$(PYTHON) scripts/targets.py $(ENGINE) --def $(BUILD)/$(ENGINE)/3_place.def \
	  --netlist $(BUILD)/$(ENGINE)/3_place.v --chains $(BUILD)/$(ENGINE)/$(STITCH_RECORD) \
	  --hold-buffers tests/cases/targets/unknown_hold_buffers.txt,FAIL  $(ENGINE)/hold_list)
case-targets-link-holds: $(TARGET_INPUTS) $(wildcard tests/cases/targets/scan_link_holds*)
	@$(call must_fail,targets-link-holds,$(PYTHON) scripts/targets.py $(TOP) --def tests/cases/targets/scan_link_holds.def \
	  --netlist tests/cases/targets/scan_link_holds.v --chains tests/cases/targets/scan_link_holds.json \
	  --hold-buffers tests/cases/targets/scan_link_holds.txt --engine-netlist tests/cases/targets/scan_link_holds.v \
	  --engine-chains tests/cases/targets/scan_link_holds_engine.json,FAIL  $(TOP)/hold_scan_links)
case-targets-engine-holds: $(TARGET_INPUTS) $(wildcard tests/cases/targets/engine_input_holds*)
	@$(call must_fail,targets-engine-holds,$(PYTHON) scripts/targets.py $(ENGINE) \
	  --def tests/cases/targets/engine_input_holds.def --netlist tests/cases/targets/engine_input_holds.v \
	  --chains tests/cases/targets/engine_input_holds.json --hold-buffers tests/cases/targets/engine_input_holds.txt \
	  --top-chains tests/cases/targets/engine_input_holds_top.json,FAIL  $(ENGINE)/hold_data_inputs)
case-xcheck: tools/xcheck.sh tests/cases/xcheck/reset_sync_stuck.sv
	@$(call must_fail,xcheck,env THREADS=$(CHECK_THREADS) tools/xcheck.sh --replace tests/cases/xcheck/reset_sync_stuck.sv \
	  engine-rtl,xcheck: engine-rtl FAIL)
case-scan-shift: $(SCAN_INPUTS) tests/cases/scan/swapped_flops.json $(call final_files,3_place.v $(STITCH_RECORD),$(ENGINE))
	@$(call must_fail,scan-shift,$(PYTHON) scripts/scan_shift.py $(ENGINE) --netlist $(BUILD)/$(ENGINE)/3_place.v \
	  --chains tests/cases/scan/swapped_flops.json --threads $(CHECK_THREADS) --work $(CHECKS_OUT)/case_scan_shift,chain_3: 2 flops not as described)
case-clock-tree: scripts/clock_tree.py scripts/clock_tree.tcl tests/cases/clock_tree/func.sdc \
                 $(wildcard tests/cases/flat_timing/*)
	@$(call must_fail,clock-tree,$(PYTHON) scripts/clock_tree.py --levels $(TOP) \
	  --top-netlist tests/cases/flat_timing/top.v --engine-netlist tests/cases/flat_timing/engine.v \
	  --top-spef tests/cases/flat_timing/top.spef --engine-spef tests/cases/flat_timing/engine.spef \
	  --sdc 'tests/cases/clock_tree/{mode}.sdc' --modes func --corners FF --out $(CHECKS_OUT)/case_clock_tree,cfg_clk reaches no register)
case-handoff-results: scripts/handoff_results.py tests/cases/handoff/report.json
	@$(call must_fail,handoff-results,$(PYTHON) scripts/handoff_results.py $(ENGINE) \
	  --report tests/cases/handoff/report.json --out $(CHECKS_OUT)/case_handoff_results,FAIL  $(ENGINE)/ir: tests/cases/handoff/report.json has no ir check)

case-compare-lef: scripts/compare_lef.py $(wildcard tests/cases/compare_lef/*)
	@$(call must_fail,compare-lef,$(PYTHON) scripts/compare_lef.py tests/cases/compare_lef/released.lef \
	  tests/cases/compare_lef/moved_pin.lef --macro small_block,FAIL  pin shapes)

case-clock-offset: scripts/clock_offset.py $(wildcard tests/cases/clock_offset/*)
	@$(call must_fail,clock-offset,$(PYTHON) scripts/clock_offset.py --reports tests/cases/clock_offset \
	  --require $(CLOCK_OFFSET_PS) --out $(CHECKS_OUT)/case_clock_offset,unparsed line)

# Chain tracing on small netlists, each wrong in one way
TRACE_INPUTS := flow/trace_chains.py flow/design_data.py flow/$(ENGINE).json
case-trace-chains-cut: $(TRACE_INPUTS) tests/cases/trace_chains/cut.v
	@$(call must_fail,trace-chains-cut,$(PYTHON) flow/trace_chains.py --netlist tests/cases/trace_chains/cut.v \
	  --settings flow/$(ENGINE).json --out $(CHECKS_OUT)/case_trace_chains_cut.json,does not reach scan_out)
case-trace-chains-loop: $(TRACE_INPUTS) tests/cases/trace_chains/loop.v
	@$(call must_fail,trace-chains-loop,$(PYTHON) flow/trace_chains.py --netlist tests/cases/trace_chains/loop.v \
	  --settings flow/$(ENGINE).json --out $(CHECKS_OUT)/case_trace_chains_loop.json,loop of 2 flops)
case-trace-chains-gate: $(TRACE_INPUTS) tests/cases/trace_chains/gate.v
	@$(call must_fail,trace-chains-gate,$(PYTHON) flow/trace_chains.py --netlist tests/cases/trace_chains/gate.v \
	  --settings flow/$(ENGINE).json --out $(CHECKS_OUT)/case_trace_chains_gate.json,a cell the trace does not understand)
