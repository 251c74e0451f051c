# Revision B: the lane with run-coded levels, made from the base sources and the patches in eco/

REVB = $(BUILD)/revb
REVB_PATCHES := eco/rtl/lane.patch eco/tb.patch

# Patched copy of the RTL and the testbench
$(REVB)/sources.stamp: $(REVB_PATCHES) $(wildcard rtl/*/*.sv tb/*.f tb/*.sv tb/*/*.sv)
	rm -rf $(REVB)/rtl $(REVB)/tb
	mkdir -p $(REVB)
	cp -r rtl tb $(REVB)/
	for patch_file in $(REVB_PATCHES); do patch -p1 -s -N -d $(REVB) < $$patch_file || exit 1; done
	touch $@

# Second-stepping vectors: the committed cases, and those written by eco/cases.py
$(REVB)/cases.stamp: eco/cases.py $(wildcard model/*.py)
	rm -rf $(REVB)/tests
	mkdir -p $(REVB)/tests/cases/v2
	for folder in tests/cases/v2/*/; do ln -s $(CURDIR)/$$folder $(REVB)/tests/cases/v2/; done
	PYTHONPATH=$(CURDIR) $(PYTHON) eco/cases.py $(REVB)/tests/cases/v2
	touch $@

.PHONY: revb sim-revb
revb: $(REVB)/sources.stamp $(REVB)/cases.stamp

# One testbench run on revision B, for example make sim-revb RUN="+test=run_rules +seed=1".
# The run starts in the copy, where the testbench finds its file list and the cases.
sim-revb: BUILD := $(abspath $(BUILD))
sim-revb: revb
	@mkdir -p $(BUILD)/sim
	cd $(REVB) && $(call simulate,$(RUN))

# Synthesis of the revision-B lane: make synth-revb_lane, into $(BUILD)/revb_lane
DESIGN_revb_lane := $(DESIGN_lane)
MACROS_revb_lane := $(MACROS_lane)
SDC_revb_lane := $(SDC_lane)
SOURCES_revb_lane := $(RTL_common) $(addprefix $(REVB)/,$(RTL_lane))
INPUTS_revb_lane/synth := $(SOURCES_revb_lane) $(SDC_lane) tools/synth.tcl tools/tools.mk flow/dont_use.tcl flow/lane.mk
$(BUILD)/revb_lane/synth.md5: $(REVB)/sources.stamp
$(addprefix $(REVB)/,$(RTL_lane)): $(REVB)/sources.stamp ;

# Layout of the revision-B lane: make revb-route, into $(BUILD)/revb_lane
# The floorplan takes outline, rows, macros, keep-outs, taps, pins and grid
# from the base lane's routed database, in a session of its own, and puts the
# revision-B netlist into them. Every later stage is the base lane's, with the
# same inputs.
INPUTS_revb_lane/floorplan := $(BUILD)/revb_lane/synth.v $(BUILD)/lane/final.odb $(SDC_lane) $(FLOW_COMMON) \
	flow/revb_geometry.tcl flow/revb_floorplan.tcl flow/scan_swap.tcl
$(BUILD)/revb_lane/floorplan.md5: $(BUILD)/revb_lane/synth.v $(BUILD)/lane/final.odb

$(BUILD)/revb_lane/floorplan.odb: $(BUILD)/revb_lane/floorplan.md5
	$(call layout,revb_lane,revb_geometry,BASE_LEVEL=lane)
	$(call layout,revb_lane,revb_floorplan)

REVB_STAGES := global_place place cts global_route route eco final gds abstract sdc
$(foreach stage,$(REVB_STAGES),$(eval INPUTS_revb_lane/$(stage) := $(subst $(BUILD)/lane/,$(BUILD)/revb_lane/,$(INPUTS_lane/$(stage)))))
$(foreach stage,$(REVB_STAGES),$(eval $(BUILD)/revb_lane/$(stage).md5: $(filter $(BUILD)/revb_lane/%,$(INPUTS_revb_lane/$(stage)))))
$(eval $(call views_rule,revb_lane))
$(BUILD)/revb_lane/final.v $(BUILD)/revb_lane/final.spef: $(BUILD)/revb_lane/final.odb ;

.PHONY: revb-route revb-views
revb-route: route-revb_lane
revb-views: $(call views,revb_lane)

