# Equivalence of a level's placed netlist with its RTL, by eqcheck

EQUIVALENCE_TOOL := eqcheck
REFERENCE_TOOL := gatesyn ref
EQUIVALENCE_BUDGET := 600
EQUIVALENCE_THREADS := 4

LIBERTY_DIR = $(PLATFORM_DIR)/lib/NLDM
equivalence_macros = $(foreach macro,$(MACROS_$(1)),$(LIBERTY_DIR)/$(macro).lib)
equivalence_cells = $(sort $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
comma := ,
equivalence_liberty = $(subst ' ','$(comma) ',$(foreach lib,$(equivalence_cells) $(call equivalence_macros,$(1)),'$(lib)'))
equivalence_dir = $(realpath $(BUILD))/$(1)/equivalence

# $(call equivalence,LEVEL,STAGE): proves $(BUILD)/LEVEL/STAGE.v equal to the RTL
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the build folder's real path with its inputs in in/.
# Scan is held off (scan_en at 0), and the scan outputs, constant in the RTL
# and the chains' ends in the layout, are taken off both sides. The reference
# needs the clock gate cell's view and the macros' views.
define equivalence
	rm -rf $(call equivalence_dir,$(1))
	mkdir -p $(call equivalence_dir,$(1))/in
	$(REFERENCE_TOOL) --top $(DESIGN_$(1)) \
	$(foreach lib,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib) $(call equivalence_macros,$(1)),--lib $(lib)) \
	--remove-port scan_out --findings $(call equivalence_dir,$(1))/in/ref.findings \
	-o $(call equivalence_dir,$(1))/in/ref.v $(SOURCES_$(1)) > $(call equivalence_dir,$(1))/ref.log 2>&1 \
	|| { tail -20 $(call equivalence_dir,$(1))/ref.log; exit 1; }
	$(PYTHON) tools/drop_ports.py $(BUILD)/$(1)/$(2).v $(call equivalence_dir,$(1))/in/netlist.v scan_out
	cp -r $(BUILD)/$(1)/stages $(call equivalence_dir,$(1))/in/stages
	sed -e "s|@DESIGN@|$(DESIGN_$(1))|g" -e "s|@BUDGET@|$(EQUIVALENCE_BUDGET)|" \
	-e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" -e "s|@LIBERTY@|$(call equivalence_liberty,$(1))|" \
	tools/equivalence_job.yaml > $(call equivalence_dir,$(1))/job.yaml
	cd $(call equivalence_dir,$(1)) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1 \
	|| { grep -E "diagnosis|Verdict" $(call equivalence_dir,$(1))/run.log | cut -c1-600; exit 1; }
	@grep "Verdict" $(call equivalence_dir,$(1))/run.log | cut -c1-400
endef
