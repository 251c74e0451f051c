# Constraints of one mode as the final database reads them, clocks propagated
source flow/libraries.tcl
read_db $build/final.odb
source $platform/setRC.tcl
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $build/final.spef
write_sdc $build/final_$::env(SIGNOFF_MODE).sdc
