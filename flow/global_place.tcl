# Global placement, and the checks that CI holds the partition to
source flow/libraries.tcl
read_db $build/floorplan.odb
source flow/dont_use.tcl
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

global_placement -timing_driven -routability_driven
source flow/scan_stitch.tcl

write_db $build/global_place.odb
write_def $build/global_place.def

# Netlist for the equivalence check, without the taps, which have no logic view
set block [ord::get_db_block]
set taps [lsort -unique [lmap inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        continue
    }
    $master getName
}]]
write_verilog -remove_cells $taps $build/global_place.v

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
# Every supply pin of a cell or macro is on a net, and the grid reaches every
# macro. Cells are not on their rows yet, so the grid check leaves them out.
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins are unconnected, such as [lrange $unconnected 0 4]"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
