# Picture of a stage's layout, drawn by OpenROAD from the DEF
source flow/libraries.tcl
set stage place
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
read_def $build/$stage.def

# PICTURE=signal hides the supply nets, the grid's layers M8 and M9 and the
# instance pins, so that cells, partitions and the channel routes show. At the
# top the instance pins are mostly the partitions' M6 supply pins, which would
# stripe every partition. It writes STAGE_signal.png.
set name $stage
set options {}
if {[info exists ::env(PICTURE)] && $::env(PICTURE) eq "signal"} {
    set name ${stage}_signal
    foreach control {Nets/Power Nets/Ground Layers/M8 Layers/V8 Layers/M9 Misc/Instances/Pins} {
        lappend options -display_option [list $control false]
    }
}

# About 1,200 pixels along the die's longer side
set block [ord::get_db_block]
set die [$block getDieArea]
set size [expr {double(max([$die dx], [$die dy])) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$size / 1200.0}] {*}$options $build/$name.png
