# Picture of a stage's layout, drawn by OpenROAD from the DEF
source flow/libraries.tcl
set stage place
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
read_def $build/$stage.def

# About 1,200 pixels along the die's longer side
set block [ord::get_db_block]
set die [$block getDieArea]
set size [expr {double(max([$die dx], [$die dy])) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$size / 1200.0}] $build/$stage.png
