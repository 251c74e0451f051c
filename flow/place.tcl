# Repair, detailed placement and timing at the slow corner
source flow/libraries.tcl
read_db $build/global_place.odb
source flow/dont_use.tcl
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

estimate_parasitics -placement
repair_design
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/place.odb
write_def $build/place.def

# Timing with estimated wires
estimate_parasitics -placement
set worst [worst_slack -max]
set total [total_negative_slack -max]
set report [open $build/place_timing.txt w]
puts $report [format "wns %.1f ps" [expr {min(0.0, $worst)}]]
puts $report [format "tns %.1f ps" $total]
puts $report [format "worst_slack %.1f ps" $worst]
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $build/place_paths.txt
report_design_area > $build/place_area.txt
