# Views of a placed partition for the top: LEF abstract and slow corner Liberty
source flow/libraries.tcl
read_db $build/place.odb
set timing_view 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build/$design.lef
write_timing_model -library_name $design $build/$design.lib
