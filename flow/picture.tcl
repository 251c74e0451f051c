# Picture of a stage's layout, drawn by OpenROAD from the DEF
source flow/libraries.tcl
set stage place
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
read_def $build/$stage.def
save_image -resolution 0.15 $build/$stage.png
