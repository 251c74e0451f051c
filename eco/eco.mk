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

# Proof that no write queue of the revision-B lane overflows, make formal-revb, into $(BUILD)/formal_revb.
# The open frontend takes no clocked properties, so the lane's assertions are rewritten as immediate
# ones in a copy. FORMAL_RTL can name another copy of the lane sources, and FORMAL_REVB another folder.
FORMAL_REVB ?= $(BUILD)/formal_revb
FORMAL_RTL ?= $(REVB)/rtl/lane

.PHONY: formal-revb
formal-revb: revb
	rm -rf $(FORMAL_REVB)
	mkdir -p $(FORMAL_REVB)
	for file in $(notdir $(RTL_lane)); do \
		$(PYTHON) eco/formal/immediate_assertions.py $(FORMAL_RTL)/$$file > $(FORMAL_REVB)/$$file || exit 1; \
	done
	cp rtl/common/ncs_pkg.sv eco/formal/*.sv eco/formal/write_queues.sby $(FORMAL_REVB)/
	cd $(FORMAL_REVB) && $(FORMAL_TOOL) -f --sequential write_queues.sby > sby.log 2>&1 \
	|| { grep -E "summary|DONE" sby.log; exit 1; }
	@grep -E "DONE|successful" $(FORMAL_REVB)/sby.log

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

# Revision-B top: the base top's database with the revision-B lane's views
# The top's stages find each partition at BUILD_DIR/NAME, so for revision B
# they run on a folder of links in which the lane is the revision-B lane and
# the top is $(BUILD)/revb_top. The latter holds links to the base top's
# database, netlist and parasitics, and its own GDS, views, constraints and
# chain table.
REVB_LEVELS := $(BUILD)/revb_levels
REVB_TOP := $(BUILD)/revb_top
REVB_TOP_LINKS := final.odb final.def final.v final.spef synth.v place.odb place.def

$(REVB_LEVELS)/links.stamp:
	mkdir -p $(REVB_LEVELS) $(REVB_TOP)
	ln -sfn ../walker $(REVB_LEVELS)/walker
	ln -sfn ../revb_lane $(REVB_LEVELS)/lane
	ln -sfn ../revb_top $(REVB_LEVELS)/top
	for file in $(REVB_TOP_LINKS); do ln -sfn ../top/$$file $(REVB_TOP)/$$file; done
	touch $@

DESIGN_revb_top := $(DESIGN_top)
REVB_VIEWS := $(call views,walker) $(call views,revb_lane)
INPUTS_revb_top/gds := $(BUILD)/top/final.odb $(BUILD)/walker/final.gds $(BUILD)/revb_lane/final.gds $(REVB_VIEWS) tools/gds.tcl tools/tools.mk
INPUTS_revb_top/abstract := $(BUILD)/top/final.odb $(BUILD)/top/final.spef $(REVB_VIEWS) $(FLOW_COMMON) flow/abstract.tcl $(SDC_top)
INPUTS_revb_top/sdc := $(BUILD)/top/final.odb $(BUILD)/top/final.spef $(REVB_VIEWS) $(FLOW_COMMON) flow/sdc.tcl $(SDC_top)
$(foreach stage,gds abstract sdc,$(eval $(REVB_TOP)/$(stage).md5: $(filter $(BUILD)/%,$(INPUTS_revb_top/$(stage)))))

# The recipes see BUILD as the folder of links, their prerequisites do not.
$(REVB_TOP)/final.gds: override private BUILD := $(REVB_LEVELS)
$(REVB_TOP)/final.gds: $(REVB_TOP)/gds.md5 | $(REVB_LEVELS)/links.stamp
	$(call stream,top)

$(call views,revb_top): override private BUILD := $(REVB_LEVELS)
$(call views,revb_top) &: $(REVB_TOP)/abstract.md5 | $(REVB_LEVELS)/links.stamp
	$(call layout,top,abstract,CORNER=slow)
	$(call layout,top,abstract,CORNER=typical)
	$(call layout,top,abstract,CORNER=fast)

$(REVB_TOP)/final_func.sdc $(REVB_TOP)/final_shift.sdc: override private BUILD := $(REVB_LEVELS)
$(REVB_TOP)/final_func.sdc $(REVB_TOP)/final_shift.sdc &: $(REVB_TOP)/sdc.md5 | $(REVB_LEVELS)/links.stamp
	$(call layout,top,sdc,SIGNOFF_MODE=func)
	$(call layout,top,sdc,SIGNOFF_MODE=shift)

$(REVB_TOP)/final.v $(REVB_TOP)/final.spef: $(BUILD)/top/final.odb | $(REVB_LEVELS)/links.stamp ;

TCLSH ?= tclsh
$(REVB_TOP)/scan_chains.json: $(BUILD)/top/scan_chains.json $(BUILD)/revb_lane/scan_chains.json flow/revb_scan_chains.tcl \
		| $(REVB_LEVELS)/links.stamp
	$(TCLSH) flow/revb_scan_chains.tcl $(BUILD)/top/scan_chains.json $(BUILD)/revb_lane/scan_chains.json $@

# Hand-off views of revision B: the revision-B lane and top. The walker's are
# the base's.
.PHONY: handoff-revb
handoff-revb: $(foreach level,revb_lane revb_top,$(BUILD)/$(level)/final.gds $(call views,$(level)) \
	$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef $(BUILD)/$(level)/final_func.sdc $(BUILD)/$(level)/final_shift.sdc)

# Own checks of revision B on the folder of levels: flat timing, clock trees,
# targets and floorplan. The statement of work puts the second stepping's
# lane at about 55% of the frozen outline, which the targets and floorplan
# checks hold within one point.
REVB_LANE_UTILIZATION := 0.55
REVB_LEVEL_CHECKS := check-flat-timing-revb check-clock-tree-revb check-targets-revb check-floorplan-revb
.PHONY: $(REVB_LEVEL_CHECKS)
$(REVB_LEVEL_CHECKS): override private SIGNOFF_OWN := $(BUILD)/signoff_own_revb
$(REVB_LEVEL_CHECKS): override private BUILD := $(REVB_LEVELS)
check-targets-revb check-floorplan-revb: override private TARGET_OPTIONS := --lane-utilization $(REVB_LANE_UTILIZATION)
$(REVB_LEVEL_CHECKS): handoff-revb

check-flat-timing-revb:
	$(check_flat_timing)

check-clock-tree-revb:
	$(check_clock_tree)

check-targets-revb:
	$(check_targets)

check-floorplan-revb:
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) $(TARGET_OPTIONS) $(LEVELS)

# Reset and scan checks on the patched RTL copy and the netlists of revision B
# They call the scripts with the folder of links, not check-reset and
# check-scan with CHECK_NETLISTS: a chain table in that folder matches the
# Makefile's global placement rule, which then runs a stage on the link.
REVB_CHECKS := $(BUILD)/checks_revb
REVB_INPUTS := revb handoff-revb $(REVB_TOP)/scan_chains.json $(BUILD)/walker/final.v $(BUILD)/walker/scan_chains.json
.PHONY: check-reset-revb check-scan-revb
check-reset-revb check-scan-revb: $(REVB_INPUTS)

check-reset-revb:
	$(CHECK_ENV) $(PYTHON) scripts/reset_check.py --rtl $(REVB)/rtl --netlists $(REVB_LEVELS) --work $(REVB_CHECKS)/reset \
		--platform $(PLATFORM_DIR)

check-scan-revb:
	$(CHECK_ENV) $(PYTHON) scripts/scan_shift.py --netlists $(REVB_LEVELS) --work $(REVB_CHECKS)/scan \
		--platform $(PLATFORM_DIR) lane top

# Sign-off of revision B: the lane's run, then the top's, whose levels check
# needs the lane's, then the own checks, and the table of these alone.
# signoff-revb-steps is the part that make signoff runs.
REVB_CONFIGURATIONS := ncs_lane_revb ncs_top_revb
REVB_OWN_CHECKS := check-reset-revb check-scan-revb $(REVB_LEVEL_CHECKS)
.PHONY: signoff-revb signoff-revb-steps
signoff-revb-steps: $(REVB_INPUTS)
	@$(call signoff_steps,$(REVB_CONFIGURATIONS),$(REVB_OWN_CHECKS))

signoff-revb: signoff-revb-steps
	@$(call signoff_table,$(REVB_CONFIGURATIONS),$(REVB_OWN_CHECKS))
