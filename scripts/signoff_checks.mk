# Checks of the project's own on the final layouts of every level

SIGNOFF_OWN := $(BUILD)/signoff_own
TARGET_OPTIONS :=
CHECK_CORNERS := slow typical fast
CHECK_MODES := func shift

.PHONY: check-flat-timing check-clock-tree check-targets

# The recipes are kept apart from the rules, so that the second stepping
# runs them on its own folder of levels.

# One session for each corner and mode. Every session runs before the
# table is written, so that one miss does not hide the others.
define check_flat_timing
	@rm -rf $(SIGNOFF_OWN)/flat_timing
	@mkdir -p $(SIGNOFF_OWN)/flat_timing
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
		for mode in $(CHECK_MODES); do \
			$(call flat_timing,$${corner},$${mode},$(SIGNOFF_OWN)/flat_timing) || status=1; \
		done; \
	done; \
	{ \
		echo "Flat timing of ncs_top with its partitions, slack in ps"; \
		echo; \
		echo "mode   corner   setup_wns  setup_tns failing  hold_wns   hold_tns failing"; \
		for corner in $(CHECK_CORNERS); do \
			for mode in $(CHECK_MODES); do \
				cat $(SIGNOFF_OWN)/flat_timing/$${mode}_$$corner.row 2>/dev/null \
				|| { echo "$$mode $$corner: no result, see flat_timing/$${mode}_$$corner.log"; status=1; }; \
			done; \
		done; \
	} > $(SIGNOFF_OWN)/flat_timing.txt; \
	cat $(SIGNOFF_OWN)/flat_timing.txt; \
	exit $$status
endef

define check_clock_tree
	@rm -rf $(SIGNOFF_OWN)/clock_tree
	@mkdir -p $(SIGNOFF_OWN)/clock_tree
	@status=0; \
	for level in $(LEVELS); do \
		for corner in $(CHECK_CORNERS); do \
			for mode in $(CHECK_MODES); do \
				$(call clock_tree,$${level},$${corner},$${mode},$(SIGNOFF_OWN)/clock_tree) || status=1; \
			done; \
		done; \
	done; \
	{ \
		echo "Clock trees of the final layouts, in ps. Latency and skew are taken at register and SRAM clock pins,"; \
		echo "and at the top a partition's clock pin adds the tree inside it from its view. Slew is the worst over"; \
		echo "the whole tree. Limits: a [[goal]] on clock_latency_ns or clock_skew_ns in the level's targets, else"; \
		echo "none for latency and 5% of the period for skew, since neither the targets nor the plan give one;"; \
		echo "slew is held to the SDC's transition limit on clock paths where it sets one."; \
		echo; \
		echo "level  mode  corner  clock    sinks  lat_min  lat_max   limit    skew   limit    slew   limit  worst slew at"; \
		for level in $(LEVELS); do \
			for corner in $(CHECK_CORNERS); do \
				for mode in $(CHECK_MODES); do \
					cat $(SIGNOFF_OWN)/clock_tree/$${level}_$${mode}_$$corner.row 2>/dev/null \
					|| { echo "$$level $$mode $$corner: no result, see clock_tree/$${level}_$${mode}_$$corner.log"; status=1; }; \
				done; \
			done; \
		done; \
	} > $(SIGNOFF_OWN)/clock_tree.txt; \
	cat $(SIGNOFF_OWN)/clock_tree.txt; \
	exit $$status
endef

define check_targets
	@mkdir -p $(SIGNOFF_OWN)
	$(PYTHON) scripts/check_targets.py --build $(BUILD) --output $(SIGNOFF_OWN)/targets.txt $(TARGET_OPTIONS)
endef

check-flat-timing: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef)
	$(check_flat_timing)

check-clock-tree: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb $(BUILD)/$(level)/final.spef) \
		$(foreach partition,$(PARTITIONS),$(call views,$(partition)))
	$(check_clock_tree)

check-targets: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb $(BUILD)/$(level)/final.odb)
	$(check_targets)
