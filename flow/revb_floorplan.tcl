# Floorplan of a new netlist from the geometry of a routed base
# The geometry files come from flow/revb_geometry.tcl, which reads the base's
# final database in a session of its own.
source flow/libraries.tcl
read_verilog $build/synth.v
link_design $design
source flow/dont_use.tcl

# The reset bypass cells stay as the RTL builds them, so that repair cannot
# fold them into a mux with a consensus term.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match "*u_bypass" [$inst getName]] || [string match "*u_functional" [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

proc tech_layer {name} {
    set found [[ord::get_db_tech] findLayer $name]
    if {$found eq "NULL"} {
        error "the base names layer $name, which the technology lacks"
    }
    return $found
}

# Outline and rows
# initialize_floorplan sets die and core. Its rows then give way to the
# base's, which are already cut at the macros and the notch.
source $build/geometry/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
proc base_row {name site_name x y orient direction sites spacing} {
    set site ""
    foreach library [[ord::get_db] getLibs] {
        if {[set found [$library findSite $site_name]] ne "NULL"} {
            set site $found
        }
    }
    odb::dbRow_create [ord::get_db_block] $name $site $x $y $orient $direction $sites $spacing
}
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Macros, keep-outs, taps and pins
# Every macro and pin of the base must find its namesake in the netlist, and
# every port of the netlist a pin of the base.
set placed_macros {}
proc base_macro {name x y orient status} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "the netlist lacks the base's macro $name"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    lappend ::placed_macros $name
}
proc base_blockage {x1 y1 x2 y2 soft density} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
    if {$soft} {
        $blockage setSoft
    }
    $blockage setMaxDensity $density
}
proc base_obstruction {name x1 y1 x2 y2} {
    odb::dbObstruction_create [ord::get_db_block] [tech_layer $name] $x1 $y1 $x2 $y2
}
proc base_tap {name master x y orient status source} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setSourceType $source
}
proc add_shapes {bpin status shapes} {
    foreach shape $shapes {
        lassign $shape name x1 y1 x2 y2
        odb::dbBox_create $bpin [tech_layer $name] $x1 $y1 $x2 $y2
    }
    $bpin setPlacementStatus $status
}
proc base_pin {name status shapes} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "the netlist lacks the base's port $name"
    }
    add_shapes [odb::dbBPin_create $bterm] $status $shapes
}
source $build/geometry/base_floorplan.tcl

set faults {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed_macros} {
        lappend faults "macro [$inst getName] has no place in the base"
    }
}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend faults "port [$bterm getName] has no pin in the base"
    }
}
if {[llength $faults]} {
    error [join $faults "; "]
}

# Notch halo
# The base cut its rows at the notch's placement blockage, which starts 0.5 um
# inside the routing blockage, so a cell at a row end can have pins under the
# M2 blockage, where the router cannot reach them. Hard placement blockages
# cover each M2 obstruction, widened by two sites and half a row, in every row
# that it crosses, between the fixed taps and end caps there.
set row_site [[lindex [$block getRows] 0] getSite]
set margin_x [expr {2 * [$row_site getWidth]}]
set margin_y [expr {[$row_site getHeight] / 2}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M2"} {
        continue
    }
    set x1 [expr {[$box xMin] - $margin_x}]
    set y1 [expr {[$box yMin] - $margin_y}]
    set x2 [$box xMax]
    set y2 [$box yMax]

    set fixed {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
            lappend fixed [list [$cell xMin] [$cell yMin] [$cell xMax]]
        }
    }

    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $y1 || [$row_box yMin] >= $y2 || [$row_box xMax] <= $x1 || [$row_box xMin] >= $x2} {
            continue
        }
        set start [expr {max($x1, [$row_box xMin])}]
        set stop [expr {min($x2, [$row_box xMax])}]
        set cells [lsort -integer -index 0 [lmap cell $fixed {
            if {[lindex $cell 1] != [$row_box yMin]} continue
            set cell
        }]]
        foreach cell $cells {
            lassign $cell cell_x1 cell_y1 cell_x2
            if {$cell_x1 > $start} {
                odb::dbBlockage_create $block $start [$row_box yMin] [expr {min($cell_x1, $stop)}] [$row_box yMax]
            }
            set start [expr {max($start, $cell_x2)}]
        }
        if {$start < $stop} {
            odb::dbBlockage_create $block $start [$row_box yMin] $stop [$row_box yMax]
        }
    }
}

# Power grid
# The supply nets, their M6 pins and every strap, rail and via are made again
# from the base's shapes. Generated vias are rebuilt from their rule, so the
# DEF names them as the base's does.
proc base_via {name rule values shapes} {
    set via [odb::dbVia_create [ord::get_db_block] $name]
    if {$rule eq ""} {
        foreach shape $shapes {
            lassign $shape layer_name x1 y1 x2 y2
            odb::dbBox_create $via [tech_layer $layer_name] $x1 $y1 $x2 $y2
        }
        return
    }
    $via setViaGenerateRule [[ord::get_db_tech] findViaGenerateRule $rule]
    set params [odb::dbViaParams]
    dict with values {
        $params setXCutSize [lindex $cut_size 0]
        $params setYCutSize [lindex $cut_size 1]
        $params setXCutSpacing [lindex $cut_spacing 0]
        $params setYCutSpacing [lindex $cut_spacing 1]
        $params setXTopEnclosure [lindex $top_enclosure 0]
        $params setYTopEnclosure [lindex $top_enclosure 1]
        $params setXBottomEnclosure [lindex $bottom_enclosure 0]
        $params setYBottomEnclosure [lindex $bottom_enclosure 1]
        $params setNumCutRows [lindex $cuts 0]
        $params setNumCutCols [lindex $cuts 1]
        $params setXOrigin [lindex $origin 0]
        $params setYOrigin [lindex $origin 1]
        $params setXTopOffset [lindex $top_offset 0]
        $params setYTopOffset [lindex $top_offset 1]
        $params setXBottomOffset [lindex $bottom_offset 0]
        $params setYBottomOffset [lindex $bottom_offset 1]
        lassign $layers bottom cut top
        $params setBottomLayer [tech_layer $bottom]
        $params setCutLayer [tech_layer $cut]
        $params setTopLayer [tech_layer $top]
    }
    $via setViaParams $params
}
proc base_supply {name type} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSpecial
    $net setSigType $type
}
proc base_supply_pin {net_name name direction status shapes} {
    set net [[ord::get_db_block] findNet $net_name]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType $direction
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
    }
    add_shapes [odb::dbBPin_create $bterm] $status $shapes
}
set swire NULL
proc base_swire {net_name type} {
    set ::swire [odb::dbSWire_create [[ord::get_db_block] findNet $net_name] $type]
}
proc base_shape {name x1 y1 x2 y2 type} {
    odb::dbSBox_create $::swire [tech_layer $name] $x1 $y1 $x2 $y2 $type
}
proc base_via_shape {name x y type} {
    odb::dbSBox_create $::swire [[ord::get_db_block] findVia $name] $x $y $type
}
proc base_tech_via_shape {name x y type} {
    odb::dbSBox_create $::swire [[ord::get_db_tech] findVia $name] $x $y $type
}
source $build/geometry/base_grid.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Scan flops
# They are made anew after the grid, so they need the supply rules applied again.
source flow/scan_swap.tcl
global_connect

write_db $build/floorplan.odb
write_def $build/floorplan.def
