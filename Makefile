# Hopeite-NCS implementation flow. Tools are named in tools/tools.mk.

BUILD := build
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

LEVELS := walker lane top
PARTITIONS := walker lane

include flow/walker.mk flow/lane.mk flow/top.mk
include tools/tools.mk tools/equivalence.mk tools/signoff_checks.mk
include scripts/checks.mk scripts/signoff_checks.mk

# Sources of each level
RTL_common := rtl/common/ncs_pkg.sv $(filter-out rtl/common/ncs_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SOURCES_walker := $(RTL_common) $(RTL_walker)
SOURCES_lane := $(RTL_common) $(RTL_lane)
SOURCES_top := $(RTL_common) $(RTL_walker) $(RTL_lane) $(RTL_top)
$(foreach level,$(LEVELS),$(eval SDC_$(level) := constraints/$(DESIGN_$(level)).sdc))
CORNERS := slow typical fast
views = $(BUILD)/$(1)/$(DESIGN_$(1)).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(DESIGN_$(1))_$(corner).lib)

LEVEL_ENV = BUILD_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(DESIGN_$(1)) THREADS=$(THREADS) \
	MACROS="$(MACROS_$(1))" SDC_FILE=$(SDC_$(1)) PARTITIONS="$(foreach p,$(PARTITIONS),$(DESIGN_$(p)))" \
	SIGNOFF_MODE=flow

# Repair stages see the slow and the fast corner together.
STAGE_ENV_cts := CORNERS="slow fast"
STAGE_ENV_global_route := CORNERS="slow fast"
STAGE_ENV_eco := CORNERS="slow fast"
STAGE_ENV_final := CORNERS="slow fast"

FLOW_COMMON := flow/libraries.tcl flow/dont_use.tcl flow/settings.toml flow/settings.tcl flow/report.tcl tools/tools.mk

.PHONY: all place route views handoff ci-flow ci-equivalence check-floorplan status clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:

all: route

place: $(foreach level,$(LEVELS),place-$(level))
route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds)

# Content stamps
# A stage reruns when the sum of its inputs changes, never for a date alone.
$(BUILD)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(sort $(INPUTS_$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(foreach level,$(LEVELS),$(eval INPUTS_$(level)/synth := $(SOURCES_$(level)) $(SDC_$(level)) tools/synth.tcl tools/tools.mk flow/dont_use.tcl flow/$(level).mk))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.md5
	$(call synthesize,$*)
	$(PYTHON) flow/cells.py --netlist $@ --platform $(PLATFORM_DIR) > $(BUILD)/$*/synth_counts.txt
	@$(PYTHON) flow/status.py $(BUILD) > $(BUILD)/STATUS.txt

synth-%: $(BUILD)/%/synth.v
	@cat $(BUILD)/$*/synth_counts.txt

# Floorplan, macros, pins, grid and scan flops
# The walker's outline follows from its own area and the lane's height, and
# the die from both outlines.
AREAS_top := $(BUILD)/walker/synth.v
AREAS_lane :=
$(foreach level,$(LEVELS),$(eval INPUTS_$(level)/floorplan := $(BUILD)/$(level)/synth.v $(AREAS_$(level)) $(SDC_$(level)) $(FLOW_COMMON) \
	flow/floorplan.py flow/cells.py flow/floorplan.tcl flow/power.tcl flow/scan_swap.tcl))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/floorplan.md5: $(BUILD)/$(level)/synth.v $(AREAS_$(level))))
INPUTS_top/floorplan += $(foreach p,$(PARTITIONS),$(call views,$(p)))
$(BUILD)/top/floorplan.md5: $(foreach p,$(PARTITIONS),$(call views,$(p)))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.md5
	$(PYTHON) flow/floorplan.py --level $* --build $(BUILD) --platform $(PLATFORM_DIR)
	$(call layout,$*,floorplan)

floorplan-%: $(BUILD)/%/floorplan.odb ;

# Global placement
# The top's chains join the partitions' chains.
$(foreach level,$(LEVELS),$(eval INPUTS_$(level)/global_place := $(BUILD)/$(level)/floorplan.odb $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl flow/scan_procs.tcl))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/global_place.md5: $(BUILD)/$(level)/floorplan.odb))
INPUTS_top/global_place += $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/scan_chains.json)

$(BUILD)/%/global_place.odb $(BUILD)/%/scan_chains.json &: $(BUILD)/%/global_place.md5
	$(call layout,$*,global_place)

# Detailed placement, timing and picture
$(foreach level,$(LEVELS),$(eval INPUTS_$(level)/place := $(BUILD)/$(level)/global_place.odb $(FLOW_COMMON) flow/place.tcl flow/picture.tcl))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/place.md5: $(BUILD)/$(level)/global_place.odb))

$(BUILD)/%/place.odb: $(BUILD)/%/place.md5
	$(call layout,$*,place)
	$(call picture,$*)
	@$(PYTHON) flow/status.py $(BUILD) > $(BUILD)/STATUS.txt

place-%: $(BUILD)/%/place.odb
	@grep -E "^(wns|tns)" $(BUILD)/$*/place_timing.txt

# Clock tree, global and detailed routing, extraction and GDS
# Each stage starts from the database that the one before it saved.
define stage_rule
$$(foreach level,$$(LEVELS),$$(eval INPUTS_$$(level)/$(1) := $$(BUILD)/$$(level)/$(2).odb $$(FLOW_COMMON) flow/$(1).tcl $(3)))
$$(foreach level,$$(LEVELS),$$(eval $$(BUILD)/$$(level)/$(1).md5: $$(BUILD)/$$(level)/$(2).odb))
endef
$(eval $(call stage_rule,cts,place,$$(SDC_$$(level)) flow/scan_order.tcl flow/scan_procs.tcl))
$(eval $(call stage_rule,global_route,cts,$$(SDC_$$(level))))
$(eval $(call stage_rule,route,global_route,))
$(eval $(call stage_rule,eco,route,$$(SDC_$$(level))))
$(foreach level,$(LEVELS),$(eval INPUTS_$(level)/final := $(BUILD)/$(level)/route.odb $(BUILD)/$(level)/eco_swaps.tcl $(FLOW_COMMON) flow/final.tcl $(SDC_$(level))))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/final.md5: $(BUILD)/$(level)/route.odb $(BUILD)/$(level)/eco_swaps.tcl))

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.md5
	$(call layout,$*,cts)

$(BUILD)/%/global_route.odb: $(BUILD)/%/global_route.md5
	$(call layout,$*,global_route)
	@grep -E "^(wns|tns|worst)" $(BUILD)/$*/global_route_timing.txt

$(BUILD)/%/route.odb: $(BUILD)/%/route.md5
	$(call layout,$*,route)

$(BUILD)/%/eco_swaps.tcl: $(BUILD)/%/eco.md5
	$(call layout,$*,eco)
	@grep "^eco:" $(BUILD)/$*/eco.log

$(BUILD)/%/final.odb: $(BUILD)/%/final.md5
	$(call layout,$*,final)
	@$(PYTHON) flow/status.py $(BUILD) > $(BUILD)/STATUS.txt

$(foreach level,$(LEVELS),$(eval INPUTS_$(level)/gds := $(BUILD)/$(level)/final.odb tools/gds.tcl tools/tools.mk))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/gds.md5: $(BUILD)/$(level)/final.odb))
INPUTS_top/gds += $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)
$(BUILD)/top/gds.md5: $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)

# The top is drawn a second time without its supply, since the M8 and M9
# straps cover nearly all of the first picture.
$(BUILD)/%/final.gds: $(BUILD)/%/gds.md5
	$(call stream,$*)
	$(call picture,$*,final)
	$(if $(filter top,$*),$(call picture,$*,final,signal))

route-%: $(BUILD)/%/final.gds
	@grep -E "^(wns|tns|worst)" $(BUILD)/$*/final_timing.txt

# Views
# Each corner's Liberty is written in a session of its own: with several
# corners loaded, the fast view would take the slow clock-to-output.
$(foreach level,$(LEVELS),$(eval INPUTS_$(level)/abstract := $(BUILD)/$(level)/final.odb $(FLOW_COMMON) flow/abstract.tcl $(SDC_$(level))))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/abstract.md5: $(BUILD)/$(level)/final.odb))

define views_rule
$$(call views,$(1)) &: $$(BUILD)/$(1)/abstract.md5
	$$(call layout,$(1),abstract,CORNER=slow)
	$$(call layout,$(1),abstract,CORNER=typical)
	$$(call layout,$(1),abstract,CORNER=fast)
endef
$(foreach level,$(LEVELS),$(eval $(call views_rule,$(level))))

views: $(foreach p,$(PARTITIONS),$(call views,$(p)))

# Constraints of each mode as the final database reads them
$(foreach level,$(LEVELS),$(eval INPUTS_$(level)/sdc := $(BUILD)/$(level)/final.odb $(FLOW_COMMON) flow/sdc.tcl $(SDC_$(level))))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/sdc.md5: $(BUILD)/$(level)/final.odb))
$(BUILD)/%/final_func.sdc $(BUILD)/%/final_shift.sdc &: $(BUILD)/%/sdc.md5
	$(call layout,$*,sdc,SIGNOFF_MODE=func)
	$(call layout,$*,sdc,SIGNOFF_MODE=shift)

# Hand-off views of every level: GDS, LEF, Liberty, netlist, SPEF and SDC
handoff: handoff-revb $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds $(call views,$(level)) \
	$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef $(BUILD)/$(level)/final_func.sdc $(BUILD)/$(level)/final_shift.sdc)
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef: $(BUILD)/$(level)/final.odb ;))

# Checks
check-floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb)
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) $(LEVELS)

# Lane through global placement: the stages stop on an unconstrained endpoint,
# an illegal macro (placement, overlap, grid) and an unconnected supply; then
# unmatched SDC names and the floorplan targets (macro orientation among them)
ci-flow: $(BUILD)/lane/global_place.odb
	$(call unmatched_constraints,lane,global_place)
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --stage global_place lane

# The last netlist of the CI flow against the RTL
ci-equivalence: $(BUILD)/lane/global_place.odb
	$(call equivalence,lane,global_place)

status:
	@$(PYTHON) flow/status.py $(BUILD)

clean:
	rm -rf $(BUILD)/walker $(BUILD)/lane $(BUILD)/top

FORCE:

# Testbench runs in the simulator, for example make sim RUN="+test=flat +seed=1"
RUN ?= +test=flat +seed=1
.PHONY: sim
sim:
	@mkdir -p $(BUILD)/sim
	$(call simulate,$(RUN))

include tb/lane/lane.mk

# Continuous integration and sign-off
.PHONY: ci signoff
ci:
	bash scripts/ci.sh

# Every level of both revisions rebuilt to its hand-off views, the sign-off
# command on each, then the checks that it does not make. Every step runs
# whatever the ones before it gave. The table at the end takes each verdict
# from the run's report and each own check's exit status from
# SIGNOFF_RESULTS, shows a failed own check with a row of its name in
# signoff/pending as open, and fails the target unless every configuration
# gives SIGNOFF PASS and every own check passes.
SIGNOFF_JOBS := 12
# The command writes each run to build/signoff/NAME whatever BUILD is, and
# the top's levels check reads the partitions' reports there.
SIGNOFF_REPORTS := build/signoff
SIGNOFF_RESULTS := $(BUILD)/signoff_results
CONFIGURATIONS := $(foreach level,$(LEVELS),$(DESIGN_$(level)))
OWN_CHECKS := check-reset check-scan check-flat-timing check-clock-tree check-targets check-floorplan

# $(call signoff_steps,CONFIGURATIONS,CHECKS)
# Old reports and results are removed first, so that a step that cannot
# start leaves nothing behind that the table could read as its own. A
# configuration without a row in signoff/pending runs with the release bars,
# whose record check compares its figures with the committed runs/signoff.csv;
# one with open items cannot pass them and records its figures instead.
define signoff_steps
	mkdir -p $(SIGNOFF_RESULTS); \
	for configuration in $(1); do \
		rm -f $(SIGNOFF_REPORTS)/$$configuration/report.json; \
		if grep -q "^$$configuration:" signoff/pending; then mode=--record; else mode=--release; fi; \
		signoff run signoff/$$configuration.toml -j $(SIGNOFF_JOBS) $$mode --out $(SIGNOFF_REPORTS)/$$configuration; \
	done; \
	for check in $(2); do \
		rm -f $(SIGNOFF_RESULTS)/$$check; \
		$(MAKE) $$check; \
		echo $$? > $(SIGNOFF_RESULTS)/$$check; \
	done
endef

# $(call signoff_table,CONFIGURATIONS,CHECKS)
define signoff_table
	$(PYTHON) scripts/signoff_table.py --reports $(SIGNOFF_REPORTS) --results $(SIGNOFF_RESULTS) \
		--pending signoff/pending --configurations $(1) --checks $(2)
endef

signoff: handoff
	@rm -f $(foreach name,$(CONFIGURATIONS) $(REVB_CONFIGURATIONS),$(SIGNOFF_REPORTS)/$(name)/report.json) \
		$(addprefix $(SIGNOFF_RESULTS)/,$(OWN_CHECKS) $(REVB_OWN_CHECKS))
	@$(call signoff_steps,$(CONFIGURATIONS),$(OWN_CHECKS))
	-@$(MAKE) signoff-revb-steps
	@$(call signoff_table,$(CONFIGURATIONS) $(REVB_CONFIGURATIONS),$(OWN_CHECKS) $(REVB_OWN_CHECKS))

# Revision B
include eco/eco.mk

# Cycle accounting of the rate shapes, outside the sign-off testbench
include tb/probe/probe.mk

# Rate regression on seeded random schemas
include tb/rate/rate.mk
