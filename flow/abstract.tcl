# Views of a placed partition for the top: LEF abstract and one corner's Liberty
source flow/libraries.tcl
read_db $build/place.odb
set timing_view 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# The top derates the block's arcs with its own OCV, so the view is written
# without the block's derates, which would otherwise count twice.
unset_timing_derate
estimate_parasitics -placement

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
