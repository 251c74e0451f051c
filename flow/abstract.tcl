# Views of a routed level: LEF abstract and one corner's Liberty
source flow/libraries.tcl
read_db $build/final.odb
set timing_view 1
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $build/final.spef

# The top derates the block's arcs with its own OCV, so the view is written
# without the block's derates, which would otherwise count twice.
unset_timing_derate

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
