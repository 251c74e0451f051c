# Worst paths by kind, with their logic depth
# Depth counts the cells between start and end. The unit is the first level
# of the endpoint's instance name (the startpoint's where the end is a port).
proc worst_paths {channel kind args} {
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack {*}$args] {
        set start [$path_end startpoint]
        set end [$path_end endpoint]
        set cells [dict create]
        foreach pin [[$path_end path] pins] {
            if {![$pin is_top_level_port]} {
                dict set cells [get_full_name [$pin instance]] 1
            }
        }
        foreach pin [list $start $end] {
            if {![$pin is_top_level_port]} {
                dict unset cells [get_full_name [$pin instance]]
            }
        }
        set unit $::env(DESIGN)
        set pin [expr {[$end is_top_level_port] ? $start : $end}]
        if {![$pin is_top_level_port]} {
            set name [get_full_name [$pin instance]]
            if {[string first . $name] > 0 || [[[[ord::get_db_block] findInst $name] getMaster] isBlock]} {
                set unit [lindex [split $name .] 0]
            }
        }
        puts $channel [format "%-7s %7.1f ps  depth %2d  %-16s %s -> %s" $kind [expr {[$path_end slack] * 1e12}] \
            [dict size $cells] $unit [get_full_name $start] [get_full_name $end]]
    }
}
# Timing, area and cell counts of a stage
proc stage_report {stage} {
    global build
    # Timing
    set worst [worst_slack -max]
    set total [total_negative_slack -max]
    set report [open $build/${stage}_timing.txt w]
    puts $report [format "wns %.1f ps" [expr {min(0.0, $worst)}]]
    puts $report [format "tns %.1f ps" $total]
    puts $report [format "worst_slack %.1f ps" $worst]
    puts $report [format "worst_hold_slack %.1f ps" [worst_slack -min]]
    close $report
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 1 > $build/${stage}_paths.txt
    report_design_area > $build/${stage}_area.txt

    set report [open $build/${stage}_worst.txt w]
    worst_paths $report reg2reg -from [all_registers] -to [all_registers]
    worst_paths $report in2reg -from [all_inputs] -to [all_registers]
    worst_paths $report reg2out -from [all_registers] -to [all_outputs]
    close $report

    # Cells by threshold voltage, taps and macros aside
    set counts [dict create LVT 0 SLVT 0 other 0 flops 0 taps 0]
    set areas [dict create cells 0.0 macros 0.0]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match FILLER* $name]} {
            continue
        }
        if {[$master isBlock]} {
            dict set areas macros [expr {[dict get $areas macros] + $area}]
            continue
        }
        dict set areas cells [expr {[dict get $areas cells] + $area}]
        if {[string match TAPCELL* $name]} {
            dict incr counts taps
            continue
        }
        switch -glob $name {
            *_ASAP7_75t_SL { dict incr counts SLVT }
            *_ASAP7_75t_L { dict incr counts LVT }
            default { dict incr counts other }
        }
        if {[regexp {^(SDF|DFF)} $name]} {
            dict incr counts flops
        }
    }
    set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts other]}]
    set report [open $build/${stage}_cells.txt w]
    puts $report "placed_cells $cells"
    puts $report "lvt [dict get $counts LVT]"
    puts $report [format "slvt %d (%.1f%%)" [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / max(1, $cells)}]]
    puts $report "other_vt [dict get $counts other]"
    puts $report "flops [dict get $counts flops]"
    puts $report "taps [dict get $counts taps]"
    puts $report [format "cell_area_um2 %.1f (taps in)" [dict get $areas cells]]
    puts $report [format "macro_area_um2 %.1f" [dict get $areas macros]]
    close $report
}
