# Extraction, reports and the hand-off netlist, DEF and SPEF
source flow/libraries.tcl
read_db $build/route.odb
source $platform/setRC.tcl

# Cell swaps of the ECO stage
proc swap_master {name master} {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
source $build/eco_swaps.tcl

# Saved ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# The constraints measure the tree with extracted wires, and their loads need
# the parasitics read again.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $build/final.spef

source flow/report.tcl
stage_report final
report_clock_skew -digits 1 > $build/final_skew.txt
check_antennas -report_file $build/final_antennas.txt

# Hand-off netlist without taps and fillers, which have no logic
set block [ord::get_db_block]
set physical [lsort -unique [lmap inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    $master getName
}]]
write_verilog -remove_cells $physical $build/final.v
