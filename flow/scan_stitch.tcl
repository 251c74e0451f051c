# Scan chains stitched by location after the first global placement
# A partition has one chain per scan_in bit, all on clk. The top's RTL joins
# the partitions' chains into its clk chains, and the top's own clk flops go
# at their ends, so that the clk chains come out about equally long. The last
# chain holds the top's reg_clk flops alone. Every flop is an SDFH with only
# QN, so each stage inverts, and the next SI takes QN.
source flow/scan_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_bits {block name} {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
            lappend bits $index
        }
    }
    return [lsort -integer $bits]
}

# Clock port behind a clock pin, through clock gates
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    return ""
}

# Strips of equal count across the placement, each walked up its west half and
# down its east half, so that a chain starts and ends near the bottom edge
proc location_chains {flops count} {
    set placed [lmap inst $flops { list $inst {*}[center $inst] }]
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $placed $first $last]
        set half [expr {[llength $strip] / 2}]
        set west [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set east [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        lappend chains [lmap item [concat $west $east] { lindex $item 0 }]
    }
    return $chains
}

# A chain never ends on a synchronizer's first stage, which would make the
# scan output a crossing.
proc fix_chain_end {chain} {
    if {[llength $chain] > 1 && [string match "*stage1*" [[lindex $chain end] getName]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    return $chain
}

# Net for a scan input port, without its tie
proc input_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Drives a scan output port from a chain's last net
proc drive_output {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        drop_dead $old
    }
    $bterm connect $net
}

# Joins SI pins in order from a start net; returns the last QN net
proc join_flops {net flops} {
    foreach flop $flops {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $net
        set net [[$flop findITerm QN] getNet]
    }
    return $net
}

# Scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
        dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] $inst
    }
}
foreach clock [dict keys $flops] {
    if {$clock ni {clk reg_clk}} {
        error "scan flops on an unknown clock: [llength [dict get $flops $clock]] flops on '$clock'"
    }
}
set ports [port_bits $block scan_in]
set record {}

if {$level ne "top"} {
    if {[dict exists $flops reg_clk]} {
        error "a partition's flops are all on clk"
    }
    set chains [location_chains [dict get $flops clk] [llength $ports]]
    foreach chain $chains index $ports {
        set chain [fix_chain_end $chain]
        set net [join_flops [input_net $block "scan_in\[$index\]"] $chain]
        drive_output $block "scan_out\[$index\]" $net
        lappend record [dict create index $index clock clk length [llength $chain] \
            segments [list [dict create flops [llength $chain]]]]
    }
} else {
    # Partition chains as the RTL joins them, from each scan input
    set lengths [dict create]
    foreach level {walker lane} {
        set file [open $::env(BUILD_DIR)/$level/scan_chains.json]
        dict set lengths ncs_$level [lmap {match length} [regexp -all -inline {"length": (\d+)} [read $file]] { set length }]
        close $file
    }
    set clock_chains [lrange $ports 0 end-1]
    set parts [dict create]
    set ends [dict create]
    set totals [dict create]
    foreach index $clock_chains {
        set net [input_net $block "scan_in\[$index\]"]
        set found {}
        set total 0
        while {1} {
            set next ""
            foreach iterm [loads $net] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} {
                    set next [list $inst $chain]
                }
            }
            if {$next eq ""} {
                break
            }
            lassign $next inst chain
            set length [lindex [dict get $lengths [[$inst getMaster] getName]] $chain]
            lappend found [dict create instance [$inst getName] chain $chain flops $length]
            incr total $length
            set output [$inst findITerm "scan_out\[$chain\]"]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
                $output connect $net
            }
        }
        dict set parts $index $found
        dict set ends $index $net
        dict set totals $index $total
    }

    # The top's clk flops fill each chain up to the mean length.
    set flops_clk [dict get $flops clk]
    set mean [expr {(double([tcl::mathop::+ {*}[dict values $totals]]) + [llength $flops_clk]) / [llength $clock_chains]}]
    set shares [dict create]
    foreach index $clock_chains {
        dict set shares $index [expr {max(0.0, $mean - [dict get $totals $index])}]
    }
    set scale [expr {[llength $flops_clk] / max(1.0, [tcl::mathop::+ {*}[dict values $shares]])}]
    set placed [lsort -integer -index 1 [lmap inst $flops_clk { list $inst {*}[center $inst] }]]
    set first 0
    set left [llength $flops_clk]
    foreach index $clock_chains {
        set count [expr {$index == [lindex $clock_chains end] ? $left : min($left, round([dict get $shares $index] * $scale))}]
        set strip [lrange $placed $first [expr {$first + $count - 1}]]
        incr first $count
        incr left -$count
        set chain [fix_chain_end [lindex [location_chains [lmap item $strip { lindex $item 0 }] 1] 0]]
        set net [join_flops [dict get $ends $index] $chain]
        drive_output $block "scan_out\[$index\]" $net
        set segments [dict get $parts $index]
        if {[llength $chain]} {
            lappend segments [dict create flops [llength $chain]]
        }
        lappend record [dict create index $index clock clk length [expr {[dict get $totals $index] + [llength $chain]}] \
            segments $segments]
    }

    # Register clock chain
    set index [lindex $ports end]
    set chain [fix_chain_end [lindex [location_chains [dict get $flops reg_clk] 1] 0]]
    set net [join_flops [input_net $block "scan_in\[$index\]"] $chain]
    drive_output $block "scan_out\[$index\]" $net
    lappend record [dict create index $index clock reg_clk length [llength $chain] \
        segments [list [dict create flops [llength $chain]]]]
}

# Chain list for the shift simulation and the top
proc json_value {value} {
    if {[string is integer -strict $value]} {
        return $value
    }
    return "\"$value\""
}
set file [open $build/scan_chains.json w]
puts $file "{\"level\": \"$design\", \"chains\": \["
set lines {}
foreach chain $record {
    set parts [lmap segment [dict get $chain segments] {
        string cat "{" [join [lmap {key value} $segment { string cat "\"$key\": " [json_value $value] }] ", "] "}"
    }]
    set index [dict get $chain index]
    lappend lines [format {  {"index": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "clock": "%s", "length": %d, "segments": [%s]}} \
        $index $index $index [dict get $chain clock] [dict get $chain length] [join $parts ", "]]
}
puts $file [join $lines ",\n"]
puts $file "\]}"
close $file
puts "scan chains: [join [lmap chain $record { dict get $chain length }] { }]"
