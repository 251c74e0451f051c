# Hopeite-NCS lane partition: modes func and shift (SIGNOFF_MODE), and flow for the layout
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Core clock
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1176
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
if {$mode eq "shift"} {
    set test_level 1
} else {
    set test_level 0
}
# The layout leaves both test controls free, so that one pass repairs
# functional and shift paths. Sign-off holds them per mode.
if {$mode ne "flow"} {
    # Test mode follows the top's port, which is high only in scan shift.
    set_case_analysis $test_level [get_ports test_mode]
}
# The scan enable is held low in the functional mode only. In shift mode it is
# timed as an input with the shift budget, because it switches between shift
# and capture at 100 MHz into every scan flop and clock gate.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM views are typical only, so they take twice the cells' derate. An
# early derate on their checks would shrink the hold time, so it is left out.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Port drive and load
# Timing views are written without the driver, which would add its delay to every arc.
if {![info exists timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets
# A partition port is flop to flop across the top: a quarter of the period on
# each side and half for the top's wire, so 0.75 of it lies outside.
set budget [expr {0.75 * $period}]

# Emit bus
set_input_delay {*}$outside -max $budget [get_ports {em_valid em_col* em_null em_value* em_rep* em_def* em_commit}]
set_input_delay {*}$outside -min 0 [get_ports {em_valid em_col* em_null em_value* em_rep* em_def* em_commit}]
set_output_delay {*}$outside -max $budget [get_ports em_ready]
set_output_delay {*}$outside -min 0 [get_ports em_ready]

# Page words
set_input_delay {*}$outside -max $budget [get_ports lp_ready]
set_input_delay {*}$outside -min 0 [get_ports lp_ready]
set_output_delay {*}$outside -max $budget [get_ports {lp_valid lp_data* lp_first lp_last lp_single lp_col* lp_idle}]
set_output_delay {*}$outside -min 0 [get_ports {lp_valid lp_data* lp_first lp_last lp_single lp_col* lp_idle}]

# Configuration
set_input_delay {*}$outside -max $budget [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_flush}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_flush}]
set_output_delay {*}$outside -max $budget [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata*}]

# Reset and scan
set_input_delay {*}$outside -max $budget [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in*}]

# Test control ports
# Test mode is static in each sign-off mode. The scan enable has the shift
# budget in shift mode, and the layout leaves both free, so that the shift
# paths get hold repair.
set_input_delay {*}$outside -max $budget [get_ports test_mode]
# The layout times the scan enable at the functional period only so that the
# shift paths get hold repair. Its setup budget is the shift mode's, so the
# layout leaves it the whole period rather than repair a fanout of thousands
# of flops to a functional port budget.
if {$mode eq "flow"} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
} else {
    set_input_delay {*}$outside -max $budget [get_ports scan_en]
}
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
