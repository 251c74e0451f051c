# Synthesis of one level with gatesyn, driven by tools.mk
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Libraries
# LVT is read first, so it gives the flops and the tie cells; SLVT is there
# for the late paths. SRAM views come last, since the first file sets the units.
foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

source flow/dont_use.tcl

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
foreach box $::env(BLACKBOXES) {
    read_rtl -blackbox $box
}
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Inner stages guide the equivalence check; they leave the netlist as it is.
synthesize -stages $::env(REPORT_DIR)/stages
report_results
report_cell_usage -flat > $::env(REPORT_DIR)/synth_cells.txt
report_checks -path_count 10 > $::env(REPORT_DIR)/synth_paths.txt
write_netlist $::env(NETLIST)
