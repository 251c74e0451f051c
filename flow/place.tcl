# Repair, detailed placement and timing at the slow corner
source flow/libraries.tcl
read_db $build/global_place.odb
source flow/dont_use.tcl
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# A buffer on every port, so that the logic inside never sees the outside load
# or driver directly. The reset bypass cells are released for this step, or
# the reset pins would stay unbuffered. At the top, repair later removed the
# record valid's buffer, which timing-driven placement had put there, so every
# buffer that a port meets alone is kept as it is.
set bypass {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend bypass $inst
        $inst setDoNotTouch 0
    }
}
if {$level eq "top"} {
    buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
} else {
    # A partition's outputs drive the top's channel routes, up to 150 um long.
    # From a BUFx2 the top buffered each page bit four or five times.
    buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
    buffer_ports -outputs -buffer_cell BUFx6f_ASAP7_75t_L
}
foreach inst $bypass {
    $inst setDoNotTouch 1
}
if {$level eq "top"} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] == 1 && [string match "BUF*" [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            [[lindex $iterms 0] getInst] setDoNotTouch 1
        }
    }
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/place.odb
write_def $build/place.def

estimate_parasitics -placement
source flow/report.tcl
stage_report place
