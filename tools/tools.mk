# Synthesis, layout and equivalence tools

SYNTHESIS := gatesyn
LAYOUT := laypnr -threads $(THREADS) -no_splash -exit
EQUIVALENCE := eqcheck
SYNTH_SCRIPT := tools/synth.tcl
FLOW_HOOKS := tools/hooks
EQUIVALENCE_FILES := tools/equivalence.py
TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version; eqcheck --version)

# Synthesis of level $(1) into build/$(1)/1_synth.v
synthesize = SYNTH_TOP=$(or $(DESIGN_TOP_$(1)),$(1)) SYNTH_OUT=$(BUILD)/$(1) SYNTH_SDC=$(SDC_$(1)) SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_THREADS=$(THREADS) SYNTH_RTL='$(RTL_$(1))' SYNTH_LIBS='$(SLOW_LIBS)' \
  SYNTH_MACRO_LIBS='$(call macro_libs,$(1))' SYNTH_BLACKBOX='$(BLOCKS_$(1))' \
  SYNTH_DONT_USE='$(DONT_USE)' $(SYNTHESIS) $(SYNTH_SCRIPT)

# Equivalence of build/$(1)/3_place.v with the RTL, scan held off
equivalence = $(PYTHON) tools/equivalence.py --level $(1) --build $(BUILD)/$(1) \
  --netlist $(BUILD)/$(1)/3_place.v --rtl $(RTL_$(1)) --libs $(call level_libs,$(1)) \
  --blackbox $(BLOCKS_$(1)) --threads $(THREADS)
