# GDS stream of a routed level with the router's own writer
source flow/libraries.tcl
read_db $build/final.odb

set cells [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
if {$level eq "top"} {
    foreach partition $::env(PARTITIONS) {
        lappend cells $::env(BUILD_DIR)/[string map {ncs_ ""} $partition]/final.gds
    }
}
# The SRAM views have no layout, as in the kit's own flow.
write_gds -tech $platform/KLayout/asap7.lyt -cells $cells -allow_empty {fakeram.*} $build/final.gds
