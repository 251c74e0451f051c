# Clock tree, then setup and hold repair at the slow and fast corners
source flow/libraries.tcl
read_db $build/place.odb
source flow/dont_use.tcl
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
source flow/settings.tcl

# Clock wires are estimated on M5, where the tree is routed.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked far
# ahead of the flops. They come off the clock net now and go onto the
# register tree's nearest leaf afterwards.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[string match "fakeram*" [[$inst getMaster] getName]]} {
        set pin [$inst findITerm clk]
        lappend srams $inst [$pin getNet]
        $pin disconnect
    }
}

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew

# Leaf nets of the tree: nets that a tree buffer drives and that reach flop clock pins
proc leaf_nets {block} {
    set leaves {}
    foreach net [$block getNets] {
        set driver ""
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
                incr sinks
            }
        }
        if {$driver ne "" && $sinks > 0 && [string match "BUF*" [[$driver getMaster] getName]]} {
            lappend leaves $net $driver
        }
    }
    return $leaves
}
set leaves [leaf_nets $block]
foreach {sram root} $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set distance inf
    foreach {net buffer} $leaves {
        lassign [$buffer getLocation] bx by
        set d [expr {abs($bx - $x) + abs($by - $y)}]
        if {$d < $distance} {
            set best $net
            set distance $d
        }
    }
    $pin connect $best
    # The SRAM's clock pin loads its leaf more than a flop, so the leaf's
    # driver takes the largest tree buffer to keep the slew at the flops.
    foreach {net buffer} $leaves {
        if {$net eq $best} {
            $buffer swapMaster [[ord::get_db] findMaster $cts_root_buffer]
        }
    }
    puts [format "%s clock from %s, %.1f um away" [$sram getName] [$best getName] [expr {$distance / 1000.0}]]
}

# The port budgets count from the tree's mean arrival, so the constraints are
# read again now that it stands.
set clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
source flow/scan_order.tcl
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/cts_skew.txt

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_db $build/cts.odb

# Timing after the tree
estimate_parasitics -placement
source flow/report.tcl
stage_report cts
