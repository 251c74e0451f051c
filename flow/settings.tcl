# Settings of the clock tree, repair and routing stages, by level

# Floorplan
# Widest gap between partitions that counts as a channel, in um
set channel_width 10.0

# Clock tree
# M5 and M6 hold the tree, whose estimate uses M5's resistance.
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_max_skew 30
if {$level eq "top"} {
    set clock_layers M5-M7
} else {
    set clock_layers M5-M6
}

# Repair
# Flat timing reads hold inside a partition a few picoseconds worse than the
# partition alone, so the hold margin covers that.
set setup_margin 20
set hold_margin 10
# The ECO on the routed database aims at this setup slack with extracted wires.
set eco_setup_margin 10

# Routing
# The top's channels carry every horizontal route, so they lose less
# capacity to the estimate's margin.
if {$level eq "top"} {
    set routing_adjustment 0.15
} else {
    set routing_adjustment 0.25
}
set route_threads $::env(THREADS)
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
