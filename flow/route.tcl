# Detailed routing and filler cells
source flow/libraries.tcl
read_db $build/global_route.odb
source flow/settings.tcl
source $build/geometry/outline.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build/global_route.guide
set_thread_count $route_threads
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# Every row is filled, the taps stay.
filler_placement $fill_cells
check_placement

write_db $build/route.odb
