# Repair, detailed placement and timing at the slow corner
source flow/libraries.tcl
read_db $build/global_place.odb
source flow/dont_use.tcl
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# A buffer on every port, so that the logic inside never sees the outside load
# or driver directly
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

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
