# Rate regression on seeded random schemas, make rate-regression, into $(BUILD)/rate_regression
# model/rate_schemas.py writes every case of RATE_SCHEMAS schemas from seed RATE_FIRST_SEED for each
# stepping, and the top testbench of each revision runs each case as a run of its own (+test=rate_case),
# RATE_JOBS side by side with one thread each. scripts/rate_regression.py then reads every log and
# fails unless each case ran, passed and gave its RATE line, or failed and is listed in
# tb/rate/misses.txt. RATE_HOLD_TO_RULE=1 holds every case to
# the rule's floor instead of its own, which the packed mappings must fail.
RATE_REGRESSION = $(BUILD)/rate_regression
RATE_FIRST_SEED ?= 1
RATE_SCHEMAS ?= 8
RATE_JOBS ?= 8
RATE_HOLD_TO_RULE ?= 0

# $(call rate_steppings,FOLDER,WRITER,OPTIONS,TITLE): the case writer's module WRITER, with OPTIONS,
# writes each stepping's cases below FOLDER, each revision's top testbench runs them, and the summary
# gives the verdict line TITLE
define rate_steppings
	rm -rf $(1)
	mkdir -p $(1) $(BUILD)/sim
	for stepping in 1 2; do \
		$(PYTHON) -m $(2) $(1)/stepping_$$stepping/rates --stepping $$stepping --jobs $(RATE_JOBS) $(3) \
		|| exit 1; \
	done
	$(MAKE) --no-print-directory rate-cases RATE_FOLDER=$(1)/stepping_1/rates \
		RATE_ROOT=$(1)/stepping_1/rates RATE_SOURCES=$(CURDIR)
	$(MAKE) --no-print-directory rate-cases RATE_FOLDER=$(1)/stepping_2/rates \
		RATE_ROOT=$(1)/stepping_2 RATE_SOURCES=$(REVB)
	$(PYTHON) scripts/rate_regression.py --folder "Revision A" $(1)/stepping_1/rates \
		--folder "Revision B" $(1)/stepping_2/rates --misses tb/rate/misses.txt \
		--output $(1)/summary.txt --title "$(4)"
endef

.PHONY: rate-regression rate-cases
rate-regression: BUILD := $(abspath $(BUILD))
rate-regression: revb
	$(call rate_steppings,$(RATE_REGRESSION),model.rate_schemas,--seeds $(RATE_FIRST_SEED) $(RATE_SCHEMAS) \
		$(if $(filter 1,$(RATE_HOLD_TO_RULE)),--hold-to-rule),rate regression)

# Null scan, make null-scan, into $(BUILD)/null_scan: model/null_scan.py writes nulls over three to
# six columns of one lane at every level width for each stepping, each case held to the lowest rate
# that the specification gives such streams, and the top testbenches run them as the rate regression
# runs its cases. NULL_SCAN_HOLD_TO_FULL_RATE=1 holds every case to 0.999, which the scan must fail.
NULL_SCAN = $(BUILD)/null_scan
NULL_SCAN_HOLD_TO_FULL_RATE ?= 0

.PHONY: null-scan
null-scan: BUILD := $(abspath $(BUILD))
null-scan: revb
	$(call rate_steppings,$(NULL_SCAN),model.null_scan,\
		$(if $(filter 1,$(NULL_SCAN_HOLD_TO_FULL_RATE)),--hold-to-full-rate),null scan)

# Every case of RATE_FOLDER on the testbench in RATE_SOURCES, which finds it below RATE_ROOT: revision
# B's testbench takes its rate cases from the folder rates/ of its case folder. The first case runs
# alone, so that the simulator's cache holds the build before the others start.
ifneq ($(RATE_FOLDER),)
RATE_CASES := $(shell cut -d' ' -f1 $(RATE_FOLDER)/cases.txt)
RATE_LOGS := $(addprefix $(RATE_FOLDER)/,$(addsuffix .log,$(RATE_CASES)))
rate-cases: THREADS := 1
rate-cases:
	$(MAKE) --no-print-directory $(firstword $(RATE_LOGS))
	$(MAKE) --no-print-directory -j$(RATE_JOBS) $(RATE_LOGS)

$(RATE_FOLDER)/%.log: $(RATE_FOLDER)/cases.txt
	@floor=$$(awk '$$1 == "$*" {print $$2}' $<); \
	cd $(RATE_SOURCES) && $(call simulate,+test=rate_case +seed=1 +case=$* +floor=$$floor +cases=$(RATE_ROOT)) \
	> $@.part 2>&1; echo "exit status $$?" >> $@.part; mv $@.part $@
endif
