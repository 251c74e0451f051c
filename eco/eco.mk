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
INPUTS_revb_lane/synth := $(SOURCES_revb_lane) $(SDC_lane) tools/synth.tcl tools/tools.mk flow/dont_use.tcl flow/lane.mk eco/eco.mk
$(BUILD)/revb_lane/synth.md5: $(REVB)/sources.stamp
$(addprefix $(REVB)/,$(RTL_lane)): $(REVB)/sources.stamp ;
