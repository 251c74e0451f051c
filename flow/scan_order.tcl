# Scan chains ordered by clock-tree leaf
# Chains were stitched by location before the tree, so most shift links joined
# flops on different leaves, and hold repair buffered nearly every one of them.
# Once the tree stands, each run of this level's own flops in a chain is walked
# leaf by leaf instead. A run keeps the net that feeds it and its last flop, so
# the ports, the partitions' segments and the chain lengths stay as stitched.
# A link between two leaves still needs hold buffers, whatever their arrivals,
# because the derates act on the branches below their common point.
source flow/scan_procs.tcl
set block [ord::get_db_block]

proc leaf {flop} {
    return [[$flop findITerm CLK] getNet]
}

proc located {flop} {
    return [list $flop {*}[center $flop]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest-neighbour walk from a point; items are {key x y}
proc walk {items point} {
    set order {}
    while {[llength $items]} {
        set best 0
        set nearest inf
        set index 0
        foreach item $items {
            set d [distance [lrange $item 1 2] $point]
            if {$d < $nearest} {
                set nearest $d
                set best $index
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend order [lindex $item 0]
        set point [lrange $item 1 2]
    }
    return $order
}

# Runs of own flops along each chain, with the net on the first flop's SI
proc chain_runs {block} {
    set runs {}
    foreach bterm [$block getBTerms] {
        if {![string match "scan_in*" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set net [$bterm getNet]
        set entry ""
        set flops {}
        set seen [dict create]
        while {![dict exists $seen [$net getName]]} {
            dict set seen [$net getName] 1
            set next ""
            foreach iterm [loads $net] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
                    set next [list block $inst $chain]
                } elseif {[string match "SDF*" [[$inst getMaster] getName]] && $pin eq "SI"} {
                    set next [list flop $inst [$iterm getNet]]
                }
            }
            if {$next eq ""} {
                break
            }
            lassign $next kind inst detail
            if {$kind eq "flop"} {
                if {![llength $flops]} {
                    set entry $detail
                }
                lappend flops $inst
                set net [[$inst findITerm QN] getNet]
            } else {
                if {[llength $flops]} {
                    lappend runs [list $entry $flops]
                }
                set flops {}
                set net [[$inst findITerm "scan_out\[$detail\]"] getNet]
                if {$net eq "NULL"} {
                    break
                }
            }
        }
        if {[llength $flops]} {
            lappend runs [list $entry $flops]
        }
    }
    return $runs
}

proc crossings {flops} {
    set count 0
    foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
        if {[leaf $a] ne [leaf $b]} {
            incr count
        }
    }
    return $count
}

set before 0
set after 0
set links 0
foreach run [chain_runs $block] {
    lassign $run entry flops
    incr links [llength $flops]
    incr before [crossings $flops]
    if {[llength $flops] < 3} {
        incr after [crossings $flops]
        continue
    }

    # Leaves in nearest-neighbour order from the run's entry, the last flop's leaf last
    set last [lindex $flops end]
    set groups [dict create]
    foreach flop [lrange $flops 0 end-1] {
        dict lappend groups [leaf $flop] $flop
    }
    set last_leaf [leaf $last]
    set point [center [lindex $flops 0]]
    foreach iterm [$entry getITerms] {
        if {[$iterm isOutputSignal]} {
            set point [center [$iterm getInst]]
        }
    }
    set centroids {}
    dict for {net members} $groups {
        if {$net eq $last_leaf} {
            continue
        }
        set x 0
        set y 0
        foreach flop $members {
            lassign [center $flop] fx fy
            incr x $fx
            incr y $fy
        }
        set count [llength $members]
        lappend centroids [list $net [expr {$x / $count}] [expr {$y / $count}]]
    }
    set order {}
    foreach net [walk $centroids $point] {
        set members [lmap flop [dict get $groups $net] { located $flop }]
        set walked [walk $members $point]
        lappend order {*}$walked
        set point [center [lindex $walked end]]
    }
    if {[dict exists $groups $last_leaf]} {
        set members [lmap flop [dict get $groups $last_leaf] { located $flop }]
        lappend order {*}[walk $members $point]
    }
    lappend order $last

    # Rejoin the SI pins, then drop what fed only the old links
    set old {}
    foreach flop $order {
        set input [$flop findITerm SI]
        lappend old [$input getNet]
        $input disconnect
    }
    set net $entry
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    foreach net [lsort -unique $old] {
        if {$net ne "NULL" && $net ne $entry} {
            drop_dead $net
        }
    }
    incr after [crossings $order]
}
puts "scan order: $links flops, links between leaves $before before, $after after"
