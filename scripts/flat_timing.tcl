# Flat setup and hold of ncs_top with its partitions, one corner and one mode a session
source [file dirname [info script]]/signoff_procs.tcl
set check "flat timing"
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set output $::env(OUTPUT_DIR)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set label ${mode}_$corner

# Inputs
if {$mode ni {func shift}} {
    fail "no mode named $mode"
}
set partitions {u_walker walker u_lane0 lane u_lane1 lane u_lane2 lane u_lane3 lane}
set inputs {}
foreach level {top walker lane} {
    foreach kind {v spef} {
        set path $build/$level/final.$kind
        if {![file readable $path]} {
            fail "$path is missing"
        }
        dict set inputs $level $kind $path
    }
}
file mkdir $output

# Cells and SRAMs of the corner
read_corner_libraries $platform $corner

# Netlists, linked flat from Liberty alone
foreach level {top walker lane} {
    read_verilog [dict get $inputs $level v]
}
if {![link_design -hier ncs_top]} {
    fail "ncs_top does not link"
}
foreach {instance level} $partitions {
    if {[get_cells -quiet $instance] eq ""} {
        fail "ncs_top has no instance $instance"
    }
}

# Parasitics
# One extraction serves every corner. The top's nets come first, then each
# partition copy under its instance.
read_spef [dict get $inputs top spef]
foreach {instance level} $partitions {
    read_spef -path $instance [dict get $inputs $level spef]
}
check_annotation $output/${label}_annotation.rpt

# Constraints
# The port budgets count from the mean arrival at the registers of the built
# tree, as at sign-off.
set ::clock_tree_built 1
read_sdc [file normalize [file dirname [info script]]/../constraints/ncs_top.sdc]
# The partitions derate their SRAMs, which have a typical view only, by twice
# the cells' OCV. The top's SDC names no SRAM, so the flat run repeats that.
set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
if {[llength $srams] != 3} {
    fail "found [llength $srams] of the three SRAM views"
}
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay -cell_check $srams
set_propagated_clock [all_clocks]

# Worst slack, total and failing endpoints of each side
proc side {kind} {
    set delay [dict get {setup max hold min} $kind]
    set worst [worst_slack -$delay]
    if {![string is double -strict $worst] || abs($worst) > 1e20} {
        fail "no $kind slack, so nothing is constrained"
    }
    set total [total_negative_slack -$delay]
    set failing {}
    foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end slack] < 0} {
            dict set failing [get_full_name [$end endpoint]] 1
        }
    }
    return [list $worst $total [dict size $failing]]
}
lassign [side setup] setup_worst setup_total setup_count
lassign [side hold] hold_worst hold_total hold_count

set row [format "%-6s %-8s %9.1f %10.1f %7d %9.1f %10.1f %7d" $mode $corner \
    $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
set file [open $output/$label.row w]
puts $file $row
close $file
puts $row

# Worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 1 > $output/${label}_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 1 > $output/${label}_hold.rpt

# Clock arrival at the registers of the top and of each partition copy
set file [open $output/${label}_clock.txt w]
puts $file "clock    block      sinks  late_min  late_max"
foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set block [lindex [split [get_full_name $pin] /] 0]
        if {![dict exists $partitions $block]} {
            set block top
        }
        dict lappend arrivals $block [get_property $pin arrival_max_rise]
    }
    dict for {block times} $arrivals {
        puts $file [format "%-8s %-9s %6d %9.1f %9.1f" [get_name $clock] $block [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
}
close $file

if {$setup_worst < 0 || $hold_worst < 0} {
    fail [format "negative slack (setup %.1f ps, hold %.1f ps)" $setup_worst $hold_worst]
}
