# Floorplan: outline, macros, keep-outs, taps, pins, power grid and scan flops
source flow/libraries.tcl
read_verilog $build/synth.v
link_design $design
source flow/dont_use.tcl

# The reset bypass cells stay as the RTL builds them, so that repair cannot
# fold them into a mux with a consensus term.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "*u_bypass" [$inst getName]] || [string match "*u_functional" [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
source $build/geometry/outline.tcl

# Outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Macros
source $build/geometry/macros.tcl
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep-outs
# A keep-out holds no cell and no wire below M7: a placement blockage, routing
# obstructions on M1 to M6, and no rows, so that no tap lands in it either.
# The grid ends its straps up to 0.1 um into an obstruction, so the
# obstructions above M1 reach half a micron further, within the die. M1 keeps
# the exact edge, or the rails of the rows beside it would stop short.
proc keep_out {box} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    create_blockage -region $box
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set margin [expr {round(0.5 * $dbu)}]
    set wide [list [expr {max($x1 - $margin, [$die xMin])}] [expr {max($y1 - $margin, [$die yMin])}] \
        [expr {min($x2 + $margin, [$die xMax])}] [expr {min($y2 + $margin, [$die yMax])}]]
    odb::dbObstruction_create $block [$tech findLayer M1] $x1 $y1 $x2 $y2
    foreach name {M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $name] {*}$wide
    }
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMin] >= $y2 || [$bounds yMax] <= $y1 || [$bounds xMin] >= $x2 || [$bounds xMax] <= $x1} {
            continue
        }
        set site [$row getSite]
        set width [$site getWidth]
        set name [$row getName]
        set origin [$row getOrigin]
        set orient [$row getOrient]
        set left [expr {($x1 - [$bounds xMin]) / $width}]
        set right [expr {([$bounds xMax] - $x2) / $width}]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block ${name}_west $site [$bounds xMin] [lindex $origin 1] $orient HORIZONTAL $left $width
        }
        if {$right > 0} {
            set start [expr {[$bounds xMax] - $right * $width}]
            odb::dbRow_create $block ${name}_east $site $start [lindex $origin 1] $orient HORIZONTAL $right $width
        }
    }
}
if {[info exists notch]} {
    keep_out $notch
}
if {[info exists keepout]} {
    keep_out $keepout
}

# Channels between lanes
# Every horizontal route of the top runs in a channel, and those between the
# lanes carry the emit, configuration and page buses. Soft blockages keep the
# top's logic out of them, and leave room for repeaters.
if {$level eq "top"} {
    source flow/settings.tcl
    set lanes [lsearch -all -inline -glob $partitions u_lane*]
    set boxes [lmap name $lanes { [[ord::get_db_block] findInst $name] getBBox }]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set widest [expr {round($channel_width * $dbu)}]
    foreach a $boxes {
        foreach b $boxes {
            set x1 [expr {max([$a xMin], [$b xMin])}]
            set x2 [expr {min([$a xMax], [$b xMax])}]
            set y1 [expr {max([$a yMin], [$b yMin])}]
            set y2 [expr {min([$a yMax], [$b yMax])}]
            if {[$a xMax] < [$b xMin] && [$b xMin] - [$a xMax] <= $widest && $y1 < $y2} {
                set channel [list [$a xMax] $y1 [$b xMin] $y2]
            } elseif {[$a yMax] < [$b yMin] && [$b yMin] - [$a yMax] <= $widest && $x1 < $x2} {
                set channel [list $x1 [$a yMax] $x2 [$b yMin]]
            } else {
                continue
            }
            create_blockage -region [lmap value $channel { expr {double($value) / $dbu} }] -soft
        }
    }
}

# Taps
cut_rows -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
source $build/geometry/pins.tcl

# Power grid
source flow/power.tcl

# Scan flops
# They are made anew after the grid, so they need the supply rules applied again.
source flow/scan_swap.tcl
global_connect

write_db $build/floorplan.odb
write_def $build/floorplan.def
