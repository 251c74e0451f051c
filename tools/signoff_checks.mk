# Layout tool runs of the project's own sign-off checks; included by the Makefile

# $(call flat_timing,CORNER,MODE,OUTPUT): flat setup and hold of ncs_top and its partitions
define flat_timing
	CORNER=$(1) SIGNOFF_MODE=$(2) OUTPUT_DIR=$(3) BUILD_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl > $(3)/$(2)_$(1).log 2>&1 \
	|| { grep -E "^(flat timing|Error|\[ERROR)" $(3)/$(2)_$(1).log | tail -3; false; }
endef

# $(call clock_tree,LEVEL,CORNER,MODE,OUTPUT): insertion delay, skew and slew of one level's clocks
define clock_tree
	LEVEL=$(1) CORNER=$(2) SIGNOFF_MODE=$(3) OUTPUT_DIR=$(4) BUILD_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit scripts/clock_tree.tcl > $(4)/$(1)_$(3)_$(2).log 2>&1 \
	|| { grep -E "^(clock tree|Error|\[ERROR)" $(4)/$(1)_$(3)_$(2).log | tail -3; false; }
endef
