# Lane testbench runs, for example make sim-lane RUN="+test=flushes +seed=3"
.PHONY: sim-lane sim-lane-revb
sim-lane:
	@mkdir -p $(BUILD)/sim
	$(call simulate_bench,tb/lane/ncs_lane_tb.f,ncs_lane_tb,$(RUN))

# The same on revision B, in its patched copy, with the version-2 vectors
sim-lane-revb: BUILD := $(abspath $(BUILD))
sim-lane-revb: revb
	@mkdir -p $(BUILD)/sim
	cd $(REVB) && $(call simulate_bench,tb/lane/ncs_lane_tb.f,ncs_lane_tb,$(RUN) +version=2)
