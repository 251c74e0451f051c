# Global placement, and the checks that CI holds the partition to
source flow/libraries.tcl
read_db $build/floorplan.odb
source flow/dont_use.tcl
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

global_placement -timing_driven -routability_driven

write_db $build/global_place.odb
write_def $build/global_place.def

# Constraints
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $build/global_place_constraints.txt
set report [open $build/global_place_constraints.txt]
set gaps [string trim [read $report]]
close $report
if {$gaps ne ""} {
    error "constraints leave gaps, see global_place_constraints.txt"
}

# Macros
# Each lies inside the core, on the manufacturing grid, and clear of the others.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : "-"}
}] -]
set faults {}
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
            && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
}

# Supplies
# Cells are not on their rows yet, so this checks the grid alone.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
