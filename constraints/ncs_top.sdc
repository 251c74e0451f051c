# Hopeite-NCS top level: modes func and shift (SIGNOFF_MODE), and flow for the layout
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Clocks
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1176
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Test controls
if {$mode eq "shift"} {
    set test_level 1
} else {
    set test_level 0
}
# The layout leaves both test controls free, so that one pass repairs
# functional and shift paths. Sign-off holds them per mode.
if {$mode ne "flow"} {
    # Test mode is high only in scan shift, where it bypasses reset synchronizers.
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

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Port budgets
# Scan shift times every port at 4 ns on its own clock.
if {$mode eq "shift"} {
    set record_budget 4000
    set page_budget 4000
    set scan_budget 4000
} else {
    set record_budget 530
    set page_budget 470
    set scan_budget 530
}

# Record input
set_input_delay {*}$core_outside -max $record_budget [get_ports {rec_tvalid rec_tdata* rec_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {rec_tvalid rec_tdata* rec_tlast}]
set_output_delay {*}$core_outside -max $record_budget [get_ports rec_tready]
set_output_delay {*}$core_outside -min 0 [get_ports rec_tready]

# Page output
set_input_delay {*}$core_outside -max $page_budget [get_ports pg_tready]
set_input_delay {*}$core_outside -min 0 [get_ports pg_tready]
set_output_delay {*}$core_outside -max $page_budget [get_ports {pg_tvalid pg_tdata* pg_tkeep* pg_tlast pg_tid*}]
set_output_delay {*}$core_outside -min 0 [get_ports {pg_tvalid pg_tdata* pg_tkeep* pg_tlast pg_tid*}]

# Scan
# Chains 0 to 6 run on clk and chain 7 on reg_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$register_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[7]}]

# Test control ports
# Test mode is static in each sign-off mode. The scan enable has the shift
# budget in shift mode, and the layout leaves both free, so that the shift
# paths get hold repair.
set_input_delay {*}$core_outside -max $scan_budget [get_ports test_mode]
# The layout times the scan enable at the functional period only so that the
# shift paths get hold repair. Its setup budget is the shift mode's, so the
# layout leaves it the whole period rather than repair a fanout of thousands
# of flops to a functional port budget.
if {$mode eq "flow"} {
    set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
} else {
    set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
}
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
# They are timed from clk, so their way to the reg_clk flops gets the shift
# mode's 6 ns inside the top, and no hold check, since the two clocks are
# asynchronous.
if {$mode eq "flow"} {
    set_max_delay [expr {10000 - 4000}] -from [get_ports {scan_en test_mode}] -to [all_registers -clock reg_clk]
    set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks reg_clk]
}
if {$mode eq "shift"} {
    set_max_delay [expr {10000 - 4000}] -from [get_ports scan_en] -to [all_registers -clock reg_clk]
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# Register port
set_input_delay {*}$register_outside -max 4000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_outside -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register_outside -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# Resets
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$register_outside 0 [get_ports reg_rst_n]
# Both resets are asynchronous to every clock; one core period bounds their way to the synchronizers and the port gating.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Their release is resynchronized, so no hold relation to any clock exists.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port crossings
# The request and acknowledge pass two synchronizer flops; the words held beside them must arrive within one core period.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock reg_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [all_registers -clock reg_clk] -to [get_clocks clk]
# The same bound holds for the core words that the register port reads back.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks reg_clk]
# The two clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks reg_clk]
