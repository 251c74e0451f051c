# Floorplan of a routed database, written out as commands for a new netlist to take
read_db $::env(BUILD_DIR)/$::env(BASE_LEVEL)/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set folder $::env(BUILD_DIR)/$::env(LEVEL)/geometry
file mkdir $folder

proc box_list {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc microns {box dbu} {
    lmap value [box_list $box] { format %.3f [expr {double($value) / $dbu}] }
}

# Layer and corners of each box of a pin or a via
proc shape_list {owner} {
    lmap box [$owner getBoxes] { list [[$box getTechLayer] getName] {*}[box_list $box] }
}

# Outline and routing layers, as the later stages read them
set file [open $folder/outline.tcl w]
puts $file "set die_area {[microns [$block getDieArea] $dbu]}"
puts $file "set core_area {[microns [$block getCoreArea] $dbu]}"
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
puts $file "set signal_layers $lowest-$highest"
puts $file "set site [[[lindex [$block getRows] 0] getSite] getName]"
close $file

set file [open $folder/base_floorplan.tcl w]

# Rows, after the cuts at the macros and the notch
foreach row [$block getRows] {
    puts $file [list base_row [$row getName] [[$row getSite] getName] {*}[$row getOrigin] [$row getOrient] \
        [$row getDirection] [$row getSiteCount] [$row getSpacing]]
}

# Macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $file [list base_macro [$inst getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
}

# Keep-outs
foreach blockage [$block getBlockages] {
    puts $file [list base_blockage {*}[box_list [$blockage getBBox]] [$blockage isSoft] [$blockage getMaxDensity]]
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $file [list base_obstruction [[$box getTechLayer] getName] {*}[box_list $box]]
}

# Taps and end caps
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        puts $file [list base_tap [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus] [$inst getSourceType]]
    }
}

# Signal pins, in the database's order
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        puts $file [list base_pin [$bterm getName] [$bpin getPlacementStatus] [shape_list $bpin]]
    }
}
close $file

# Power grid
# Generated vias go by their rule and parameters, the others by their shapes.
set file [open $folder/base_grid.tcl w]
foreach via [$block getVias] {
    if {[$via hasParams]} {
        set params [$via getViaParams]
        set values [list \
            cut_size [list [$params getXCutSize] [$params getYCutSize]] \
            cut_spacing [list [$params getXCutSpacing] [$params getYCutSpacing]] \
            top_enclosure [list [$params getXTopEnclosure] [$params getYTopEnclosure]] \
            bottom_enclosure [list [$params getXBottomEnclosure] [$params getYBottomEnclosure]] \
            cuts [list [$params getNumCutRows] [$params getNumCutCols]] \
            origin [list [$params getXOrigin] [$params getYOrigin]] \
            top_offset [list [$params getXTopOffset] [$params getYTopOffset]] \
            bottom_offset [list [$params getXBottomOffset] [$params getYBottomOffset]] \
            layers [list [[$params getBottomLayer] getName] [[$params getCutLayer] getName] [[$params getTopLayer] getName]]]
        puts $file [list base_via [$via getName] [[$via getViaGenerateRule] getName] $values {}]
    } else {
        puts $file [list base_via [$via getName] {} {} [shape_list $via]]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    puts $file [list base_supply $name [$net getSigType]]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            puts $file [list base_supply_pin $name [$bterm getName] [$bterm getIoType] [$bpin getPlacementStatus] [shape_list $bpin]]
        }
    }
    foreach swire [$net getSWires] {
        puts $file [list base_swire $name [$swire getWireType]]
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $file [list base_shape [[$box getTechLayer] getName] {*}[box_list $box] [$box getWireShapeType]]
            } elseif {[$box getTechVia] ne "NULL"} {
                puts $file [list base_tech_via_shape [[$box getTechVia] getName] {*}[$box getViaXY] [$box getWireShapeType]]
            } else {
                puts $file [list base_via_shape [[$box getBlockVia] getName] {*}[$box getViaXY] [$box getWireShapeType]]
            }
        }
    }
}
close $file
puts "base geometry: [llength [$block getRows]] rows, [llength [$block getBTerms]] pins, [llength [$block getVias]] grid vias"
