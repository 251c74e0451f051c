# Clock insertion delay, skew and slew of one level's final layout, one corner and one mode a session
source [file dirname [info script]]/signoff_procs.tcl
set check "clock tree"
set root [file normalize [file dirname [info script]]/..]
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set output $::env(OUTPUT_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set label ${level}_${mode}_$corner

# Inputs
if {$mode ni {func shift}} {
    fail "no mode named $mode"
}
set views {}
if {$level eq "top"} {
    foreach partition {walker lane} {
        dict set views ncs_$partition $build/$partition/ncs_${partition}_$corner.lib
    }
}
set limits_file $root/signoff/ncs_$level.limits.toml
foreach path [list $build/$level/final.odb $build/$level/final.spef $root/constraints/ncs_$level.sdc $limits_file {*}[dict values $views]] {
    if {![file readable $path]} {
        fail "$path is missing"
    }
}

# Libraries of the corner, with the partitions' views at the top
read_corner_libraries $platform $corner
dict for {cell path} $views {
    read_liberty $path
}

# Clock tree delay inside each partition, from the rising min and max clock
# tree path tables of its view, in ps against the slew at its clock pin
proc tree_paths {path} {
    set text [read [set file [open $path]]][close $file]
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
        fail "$path gives no time unit in ps or ns"
    }
    set scale [dict get {ps 1.0 ns 1000.0} $unit]
    set found {}
    foreach {-> side template values} [regexp -all -inline \
        {(min|max)_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $text] {
        set index {}
        if {$template ne "scalar"} {
            set pattern [format {lu_table_template\(%s\)\s*\{\s*variable_1\s*:\s*input_net_transition\s*;\s*index_1\("([^"]*)"} $template]
            if {![regexp $pattern $text -> index]} {
                fail "$path: template $template is not a table of input slew"
            }
        }
        dict set found $side [list [lmap value [split $index ,] { expr {$value * $scale} }] \
            [lmap value [split $values ,] { expr {$value * $scale} }]]
    }
    if {![dict exists $found min] || ![dict exists $found max]} {
        fail "$path has no clock tree path tables"
    }
    return $found
}

proc table_delay {table slew} {
    lassign $table index values
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set i 0
    while {$i < [llength $index] - 2 && $slew > [lindex $index $i+1]} {
        incr i
    }
    lassign [lrange $index $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set internal {}
dict for {cell path} $views {
    dict set internal $cell [tree_paths $path]
}

# Layout, parasitics and constraints
read_db $build/$level/final.odb
read_spef $build/$level/final.spef
file mkdir $output
check_annotation $output/${label}_annotation.rpt
set ::clock_tree_built 1
# A transition limit on clock paths is taken from the SDC as it is read.
set clock_slew_limit ""
rename set_max_transition ::sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} {
                if {$::clock_slew_limit eq "" || $word < $::clock_slew_limit} {
                    set ::clock_slew_limit $word
                }
                break
            }
        }
    }
    uplevel 1 [list ::sdc_set_max_transition {*}$args]
}
read_sdc $root/constraints/ncs_$level.sdc
set_propagated_clock [all_clocks]

# Limits
# A [[goal]] of the level's targets on clock_skew_ns or clock_latency_ns
# binds. Where none stands, skew is held to 5% of the clock's period, the
# window that sign-off gives ASAP7 registers on port paths, here applied to
# every sink. Latency has no such figure and is reported only.
proc goals {path} {
    set found {}
    set entry {}
    set inside 0
    foreach line [split [read [set file [open $path]]][close $file] \n] {
        set line [string trim [regsub {#.*$} $line ""]]
        if {[string match {\[*} $line]} {
            if {$inside && [dict exists $entry figure]} {
                lappend found $entry
            }
            set inside [expr {$line eq {[[goal]]}}]
            set entry {}
        } elseif {$inside && [regexp {^(\w+)\s*=\s*"?([^"]*)"?$} $line -> key value]} {
            dict set entry $key $value
        }
    }
    if {$inside && [dict exists $entry figure]} {
        lappend found $entry
    }
    return $found
}
set goals [goals $limits_file]
proc limit {figure} {
    foreach goal $::goals {
        if {[dict get $goal figure] eq $figure && [dict exists $goal max]} {
            return [dict get $goal max]
        }
    }
    return ""
}
set skew_goal [limit clock_skew_ns]
set latency_goal [limit clock_latency_ns]

# Figures of each clock
set rows {}
set faults {}
set slews [open $output/${label}_slew.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set network [get_fanout -from [get_property $clock sources]]

    # Slew at every pin of the tree
    set worst_slew 0.0
    set worst_pin ""
    foreach pin $network {
        set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        puts $slews [format "%-8s %7.1f %s" $name $slew [get_full_name $pin]]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }

    # Arrival of the rising edge at every register and SRAM clock pin, and
    # inside each partition at the top
    set early {}
    set late {}
    foreach pin $network {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set minimum [get_property $pin arrival_min_rise]
        set maximum [get_property $pin arrival_max_rise]
        if {![string is double -strict $minimum] || ![string is double -strict $maximum] || abs($maximum) > 1e6} {
            fail "no arrival of $name at [get_full_name $pin]"
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[dict exists $internal $cell]} {
            set minimum [expr {$minimum + [table_delay [dict get $internal $cell min] [get_property $pin slew_min_rise]]}]
            set maximum [expr {$maximum + [table_delay [dict get $internal $cell max] [get_property $pin slew_max_rise]]}]
        }
        lappend early $minimum
        lappend late $maximum
    }
    if {![llength $late]} {
        fail "$name reaches no register"
    }
    set latency_min [tcl::mathfunc::min {*}$early]
    set latency_max [tcl::mathfunc::max {*}$late]
    set skew [expr {$latency_max - [tcl::mathfunc::min {*}$late]}]

    if {$skew_goal ne ""} {
        set skew_limit [expr {1000.0 * $skew_goal}]
    } else {
        set skew_limit [expr {0.05 * $period}]
    }
    if {$skew > $skew_limit} {
        lappend faults [format "%s skew %.1f ps over %.1f ps" $name $skew $skew_limit]
    }
    set latency_limit [expr {$latency_goal eq "" ? "-" : 1000.0 * $latency_goal}]
    if {$latency_goal ne "" && $latency_max > $latency_limit} {
        lappend faults [format "%s latency %.1f ps over %.1f ps" $name $latency_max $latency_limit]
    }
    if {$clock_slew_limit ne "" && $worst_slew > $clock_slew_limit} {
        lappend faults [format "%s slew %.1f ps at %s over %.1f ps" $name $worst_slew $worst_pin $clock_slew_limit]
    }
    lappend rows [format "%-6s %-5s %-7s %-7s %6d %8.1f %8.1f %7s %7.1f %7.1f %7.1f %7s  %s" $level $mode $corner $name \
        [llength $late] $latency_min $latency_max $latency_limit $skew $skew_limit $worst_slew \
        [expr {$clock_slew_limit eq "" ? "-" : $clock_slew_limit}] $worst_pin]
}
close $slews
if {![llength $rows]} {
    fail "no clock is defined"
}

set file [open $output/$label.row w]
puts $file [join $rows \n]
close $file
puts [join $rows \n]
if {[llength $faults]} {
    fail [join $faults "; "]
}
