# Tools that run each step; included by the Makefile

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
PICTURE_TOOL := openroad
FORMAL_TOOL := sby

# $(call synthesize,LEVEL)
define synthesize
	DESIGN=$(DESIGN_$(1)) RTL_FILES="$(SOURCES_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" \
	MACROS="$(MACROS_$(1))" SDC_FILE=$(SDC_$(1)) NETLIST=$(BUILD)/$(1)/synth.v \
	REPORT_DIR=$(BUILD)/$(1) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
	|| { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
endef

# $(call layout,LEVEL,STAGE[,NAME=VALUE]): runs flow/STAGE.tcl on the level
# STAGE_ENV_STAGE gives a stage's own settings, such as its corners.
layout_log = $(BUILD)/$(1)/$(notdir $(2))$(if $(3),_$(lastword $(subst =, ,$(3)))).log
define layout
	LEVEL=$(1) $(LEVEL_ENV) $(STAGE_ENV_$(notdir $(2))) $(3) $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit \
	-log $(call layout_log,$(1),$(2),$(3)) $(if $(findstring /,$(2)),$(2),flow/$(2)).tcl > /dev/null 2>&1 \
	|| { grep -E "ERROR|Error" $(call layout_log,$(1),$(2),$(3)) | head -20; tail -5 $(call layout_log,$(1),$(2),$(3)); exit 1; }
endef

# $(call stream,LEVEL): GDS of the final database
define stream
	$(call layout,$(1),tools/gds)
endef

# $(call picture,LEVEL[,STAGE[,MODE]]): the placed layout unless STAGE names
# another, drawn as flow/picture.tcl's PICTURE=MODE if MODE is given
picture_log = $(BUILD)/$(1)/picture_$(if $(2),$(2),place)$(if $(3),_$(3)).log
define picture
	LEVEL=$(1) $(LEVEL_ENV) STAGE=$(if $(2),$(2),place) $(if $(3),PICTURE=$(3)) QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) \
	-no_init -no_splash -exit -log $(call picture_log,$(1),$(2),$(3)) flow/picture.tcl > /dev/null 2>&1 \
	|| { tail -20 $(call picture_log,$(1),$(2),$(3)); exit 1; }
endef

# $(call unmatched_constraints,LEVEL,STAGE): fails where the timer found no object for a name in the SDC
define unmatched_constraints
	@! grep -E "STA-0(35[0-9]|36[0-9])\].* not found" $(BUILD)/$(1)/$(2).log \
	|| { echo "$(1): constraints name objects that the netlist lacks"; exit 1; }
endef

# $(call simulate,PLUSARGS): one testbench run in the four-state simulator
SIMULATION_TOOL := poppy
define simulate
	$(SIMULATION_TOOL) sim -f tb/ncs_tb.f --top ncs_tb --timescale 1ns/1ps --cache $(BUILD)/sim/cache \
	--threads $(THREADS) $(1) +period_ns=1.176
endef

# $(call simulate_bench,FILE_LIST,TOP,PLUSARGS): one run of another testbench in the four-state simulator
define simulate_bench
	$(SIMULATION_TOOL) sim -f $(1) --top $(2) --timescale 1ns/1ps --cache $(BUILD)/sim/cache_$(2) \
	--threads $(THREADS) $(3) +period_ns=1.176
endef
