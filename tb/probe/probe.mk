# Cycle accounting of the null rate shapes and the narrow-column shapes, make rate-accounting, into
# $(BUILD)/rate_accounting. The probe wraps the top testbench in the simulator and traces the emit stage
# and the lanes; the script checks that every window's cycles add up and writes the tables of each run.
RATE_ACCOUNTING = $(BUILD)/rate_accounting
RATE_PROBE := tb/probe/ncs_rate_probe.sv
# Narrow columns of 8 and 16 bits, and 1-bit columns of different parity, written by the model
NARROW_SHAPES := narrow_8 narrow_16 narrow_parity
NARROW_FLOOR := 0.99

.PHONY: rate-accounting
rate-accounting: BUILD := $(abspath $(BUILD))
rate-accounting: THREADS := 2
rate-accounting: revb
	@mkdir -p $(RATE_ACCOUNTING) $(BUILD)/sim
	$(call simulate_bench,tb/ncs_tb.f $(RATE_PROBE),ncs_rate_probe,+test=null_columns +seed=12 \
	+probe_trace=$(RATE_ACCOUNTING)/revision_a.trace) > $(RATE_ACCOUNTING)/revision_a.log 2>&1 \
	|| { tail -20 $(RATE_ACCOUNTING)/revision_a.log; exit 1; }
	cd $(REVB) && $(call simulate_bench,tb/ncs_tb.f $(CURDIR)/$(RATE_PROBE),ncs_rate_probe,+test=null_rates +seed=12 \
	+cases=tests/cases/v2 +probe_trace=$(RATE_ACCOUNTING)/revision_b.trace) > $(RATE_ACCOUNTING)/revision_b.log 2>&1 \
	|| { tail -20 $(RATE_ACCOUNTING)/revision_b.log; exit 1; }
	$(PYTHON) scripts/rate_accounting.py --label "Revision A" --shape null_columns:8 \
	--log $(RATE_ACCOUNTING)/revision_a.log --trace $(RATE_ACCOUNTING)/revision_a.trace \
	--output $(RATE_ACCOUNTING)/revision_a.txt
	$(PYTHON) scripts/rate_accounting.py --label "Revision B" --shape null_columns:28 --shape null_runs:16 \
	--shape null_doubles:8 --log $(RATE_ACCOUNTING)/revision_b.log --trace $(RATE_ACCOUNTING)/revision_b.trace \
	--output $(RATE_ACCOUNTING)/revision_b.txt
	$(call simulate_bench,tb/ncs_tb.f $(RATE_PROBE),ncs_rate_probe,+test=wide_columns +seed=11 \
	+probe_trace=$(RATE_ACCOUNTING)/narrow_a.trace) > $(RATE_ACCOUNTING)/narrow_a.log 2>&1 \
	|| { tail -20 $(RATE_ACCOUNTING)/narrow_a.log; exit 1; }
	cd $(REVB) && $(call simulate_bench,tb/ncs_tb.f $(CURDIR)/$(RATE_PROBE),ncs_rate_probe,+test=wide_columns +seed=11 \
	+cases=tests/cases/v2 +probe_trace=$(RATE_ACCOUNTING)/narrow_b.trace) > $(RATE_ACCOUNTING)/narrow_b.log 2>&1 \
	|| { tail -20 $(RATE_ACCOUNTING)/narrow_b.log; exit 1; }
	$(PYTHON) scripts/rate_accounting.py --label "Revision A" --value-shape narrow_columns \
	--log $(RATE_ACCOUNTING)/narrow_a.log --trace $(RATE_ACCOUNTING)/narrow_a.trace \
	--output $(RATE_ACCOUNTING)/narrow_a.txt
	$(PYTHON) scripts/rate_accounting.py --label "Revision B" --value-shape narrow_columns \
	--log $(RATE_ACCOUNTING)/narrow_b.log --trace $(RATE_ACCOUNTING)/narrow_b.trace \
	--output $(RATE_ACCOUNTING)/narrow_b.txt
	$(PYTHON) -m model.generate --accounting --out $(RATE_ACCOUNTING)/cases_a
	$(PYTHON) -m model.generate --accounting --stepping 2 --out $(RATE_ACCOUNTING)/cases_b/rates
	for shape in $(NARROW_SHAPES); do \
		$(call simulate_bench,tb/ncs_tb.f $(RATE_PROBE),ncs_rate_probe,+test=rate_case +seed=11 +case=$$shape \
		+floor=$(NARROW_FLOOR) +cases=$(RATE_ACCOUNTING)/cases_a +probe_trace=$(RATE_ACCOUNTING)/$${shape}_a.trace) \
		> $(RATE_ACCOUNTING)/$${shape}_a.log 2>&1 || { tail -20 $(RATE_ACCOUNTING)/$${shape}_a.log; exit 1; }; \
		(cd $(REVB) && $(call simulate_bench,tb/ncs_tb.f $(CURDIR)/$(RATE_PROBE),ncs_rate_probe,+test=rate_case +seed=11 \
		+case=$$shape +floor=$(NARROW_FLOOR) +cases=$(RATE_ACCOUNTING)/cases_b \
		+probe_trace=$(RATE_ACCOUNTING)/$${shape}_b.trace)) > $(RATE_ACCOUNTING)/$${shape}_b.log 2>&1 \
		|| { tail -20 $(RATE_ACCOUNTING)/$${shape}_b.log; exit 1; }; \
		for revision in a b; do \
			$(PYTHON) scripts/rate_accounting.py --label "Revision $$(echo $$revision | tr ab AB)" --value-shape $$shape \
			--log $(RATE_ACCOUNTING)/$${shape}_$$revision.log --trace $(RATE_ACCOUNTING)/$${shape}_$$revision.trace \
			--output $(RATE_ACCOUNTING)/$${shape}_$$revision.txt || exit 1; \
		done; \
	done

# Level write port of revision B's lane in the busiest bursts of the rate regression's rule_lane_nulls
# and s4_mixed_busiest, make queue-trace, into $(BUILD)/queue_trace
QUEUE_TRACE = $(BUILD)/queue_trace
QUEUE_PROBE := tb/probe/ncs_queue_probe.sv

.PHONY: queue-trace
queue-trace: BUILD := $(abspath $(BUILD))
queue-trace: THREADS := 2
queue-trace: revb
	rm -rf $(QUEUE_TRACE)
	mkdir -p $(QUEUE_TRACE) $(BUILD)/sim
	$(PYTHON) -m model.rate_schemas $(QUEUE_TRACE)/cases/rates --stepping 2 --seeds 4 1 --jobs 2
	cd $(REVB) && $(call simulate_bench,tb/ncs_tb.f $(CURDIR)/$(QUEUE_PROBE),ncs_queue_probe,+test=rate_case +seed=1 \
	+case=rule_lane_nulls +floor=0.999 +cases=$(QUEUE_TRACE)/cases +probe_lane=0 +probe_from_ns=8625 \
	+probe_to_ns=8642) > $(QUEUE_TRACE)/rule_lane_nulls.log 2>&1; echo "exit status $$?" >> $(QUEUE_TRACE)/rule_lane_nulls.log
	cd $(REVB) && $(call simulate_bench,tb/ncs_tb.f $(CURDIR)/$(QUEUE_PROBE),ncs_queue_probe,+test=rate_case +seed=1 \
	+case=s4_mixed_busiest +floor=0.75 +cases=$(QUEUE_TRACE)/cases +probe_lane=1 +probe_from_ns=40725 \
	+probe_to_ns=40737) > $(QUEUE_TRACE)/s4_mixed_busiest.log 2>&1; echo "exit status $$?" >> $(QUEUE_TRACE)/s4_mixed_busiest.log
	grep -h -E "^PROBE|no_queue_overflow|exit status" $(QUEUE_TRACE)/rule_lane_nulls.log $(QUEUE_TRACE)/s4_mixed_busiest.log
