# Hopeite-NCS implementation flow. Tools are named in tools/tools.mk.

BUILD := build
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

LEVELS := walker lane top
PARTITIONS := walker lane

include flow/walker.mk flow/lane.mk flow/top.mk
include tools/tools.mk tools/equivalence.mk

# Sources of each level
RTL_common := rtl/common/ncs_pkg.sv $(filter-out rtl/common/ncs_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SOURCES_walker := $(RTL_common) $(RTL_walker)
SOURCES_lane := $(RTL_common) $(RTL_lane)
SOURCES_top := $(RTL_common) $(RTL_walker) $(RTL_lane) $(RTL_top)
$(foreach level,$(LEVELS),$(eval SDC_$(level) := constraints/$(DESIGN_$(level)).sdc))
CORNERS := slow typical fast
views = $(BUILD)/$(1)/$(DESIGN_$(1)).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(DESIGN_$(1))_$(corner).lib)

LEVEL_ENV = BUILD_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(DESIGN_$(1)) \
	MACROS="$(MACROS_$(1))" SDC_FILE=$(SDC_$(1)) PARTITIONS="$(foreach p,$(PARTITIONS),$(DESIGN_$(p)))"

FLOW_COMMON := flow/libraries.tcl flow/dont_use.tcl flow/settings.toml tools/tools.mk

.PHONY: all place views ci-flow ci-equivalence check-floorplan status clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:

all: place

place: $(foreach level,$(LEVELS),place-$(level))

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
# The lane's outline is frozen in the settings. The walker's outline follows
# from its own area, and the die from both outlines.
AREAS_top := $(BUILD)/walker/synth.v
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
$(foreach level,$(LEVELS),$(eval INPUTS_$(level)/global_place := $(BUILD)/$(level)/floorplan.odb $(FLOW_COMMON) flow/global_place.tcl))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/global_place.md5: $(BUILD)/$(level)/floorplan.odb))

$(BUILD)/%/global_place.odb: $(BUILD)/%/global_place.md5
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

# Partition views for the top
# Each corner's Liberty is written in a session of its own: with several
# corners loaded, the fast view would take the slow clock-to-output.
$(foreach level,$(PARTITIONS),$(eval INPUTS_$(level)/abstract := $(BUILD)/$(level)/place.odb $(FLOW_COMMON) flow/abstract.tcl $(SDC_$(level))))
$(foreach level,$(PARTITIONS),$(eval $(BUILD)/$(level)/abstract.md5: $(BUILD)/$(level)/place.odb))

$(call views,walker) &: $(BUILD)/walker/abstract.md5
	$(call layout,walker,abstract,CORNER=slow)
	$(call layout,walker,abstract,CORNER=typical)
	$(call layout,walker,abstract,CORNER=fast)

$(call views,lane) &: $(BUILD)/lane/abstract.md5
	$(call layout,lane,abstract,CORNER=slow)
	$(call layout,lane,abstract,CORNER=typical)
	$(call layout,lane,abstract,CORNER=fast)

views: $(foreach p,$(PARTITIONS),$(call views,$(p)))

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

# Continuous integration and sign-off
.PHONY: ci signoff
ci:
	bash scripts/ci.sh

signoff: place
	for level in ncs_walker ncs_lane ncs_top; do signoff run signoff/$$level.toml || exit 1; done
