# Global routing, repair on its wires, and the routes again
source flow/libraries.tcl
read_db $build/cts.odb
source flow/dont_use.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/settings.tcl
source $build/geometry/outline.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build/global_route_congestion.rpt

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route_congestion.rpt
check_placement

repair_antennas
check_placement

write_db $build/global_route.odb
write_guides $build/global_route.guide

estimate_parasitics -global_routing
source flow/report.tcl
stage_report global_route
