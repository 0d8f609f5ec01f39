# Holds the placed top and the placed tile to the floorplan and scan targets

source [file join [file dirname [info script]] gcr settings.tcl]

set misses 0
set listed_misses 0
proc miss {message} {
    global misses
    puts "MISS $message"
    incr misses
}

read_db $::env(GCR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set routing_top [[$tech findLayer $signal_layer_max] getRoutingLevel]
set tile_routing_top [[$tech findLayer $tile_layer_max] getRoutingLevel]

proc microns {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Listed misses
source [file join [file dirname [info script]] .. scripts pending.tcl]
set listed [pending_items check-floorplan]
foreach item [dict keys $listed] {
    if {$item ni {tile_utilization}} {
        miss "signoff/pending lists check-floorplan item $item, which this check does not have"
    }
}

# Tile utilization
# The clock tree, hold cells and routed repair still add cells after
# placement, so the placed tile must already be no fuller than the final
# tile's bound. Fill, decap and tap cells are left out, as in sign-off's
# cell_area_um2.
set tile_db [odb::dbDatabase_create]
if {[catch {odb::read_db $tile_db $::env(TILE_DB)} message]} {
    miss "tile database $::env(TILE_DB) cannot be read: $message"
} else {
    set tile_block [[$tile_db getChip] getBlock]
    set cell_area 0.0
    set unplaced 0
    foreach inst [$tile_block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
            if {![$inst isPlaced]} {
                incr unplaced
            }
        }
    }
    if {$unplaced > 0} {
        miss "$unplaced cells of the tile in $::env(TILE_DB) are not placed, so its utilization is not that of a placed tile"
    }
    set core [$tile_block getCoreArea]
    set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
    set bound [expr {$tile_utilization + $tile_utilization_tolerance}]
    set figure [format "%.4f, at most %.2f (%.2f + %.2f)" \
        $utilization $bound $tile_utilization $tile_utilization_tolerance]
    if {$utilization <= $bound} {
        puts "placed tile utilization $figure"
        if {[dict exists $listed tile_utilization]} {
            miss "placed tile utilization holds, so its row in signoff/pending must be removed"
        }
    } elseif {[dict exists $listed tile_utilization]} {
        puts "LISTED tile_utilization $figure, listed in signoff/pending"
        incr listed_misses
    } else {
        miss "placed tile utilization $figure"
    }

    # Tile layers
    # The tile's stages set no routing limit before routing, so its pins and
    # grid are held to Metal4 too.
    set layer [$tile_block getMaxRoutingLayer]
    if {$layer > $tile_routing_top} {
        miss "tile routes up to routing level $layer, above $tile_layer_max"
    }
    set shapes {}
    foreach bterm [$tile_block getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend shapes {*}[$bpin getBoxes]
        }
    }
    foreach net [$tile_block getNets] {
        foreach swire [$net getSWires] {
            lappend shapes {*}[$swire getWires]
        }
    }
    set above {}
    foreach shape $shapes {
        set shape_layer [$shape getTechLayer]
        if {$shape_layer ne "NULL" && [$shape_layer getRoutingLevel] > $tile_routing_top} {
            lappend above [$shape_layer getName]
        }
    }
    if {[llength $above] > 0} {
        miss "tile pins or grid on [join [lsort -unique $above] {, }], above $tile_layer_max"
    }
}

# Blocks
set tiles {}
foreach name $tile_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        miss "tile $name not found"
    } else {
        lappend tiles $inst
    }
}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
if {[llength $srams] != 8} {
    miss "[llength $srams] bin buffer macros, expected 8"
}

# Macro orientation and rows
# Buffer 0 sits in the upper row in R0 and buffer 1 in the lower row in MX,
# so both rows' pin edges face the datapath channel.
set upper_bottom [$die yMax]
set lower_top 0
set columns {}
foreach inst $srams {
    set name [plain [$inst getName]]
    if {![regexp $sram_name_pattern $name -> first second]} {
        miss "macro $name does not match the bin buffer name pattern"
        continue
    }
    set index [dict create [lindex $sram_name_order 0] $first [lindex $sram_name_order 1] $second]
    set buffer [dict get $index buffer]
    set box [$inst getBBox]
    set expected [expr {$buffer == 0 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
        miss "macro $name (buffer $buffer) is [$inst getOrient], expected $expected"
    }
    if {$buffer == 0} {
        set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    } else {
        set lower_top [expr {max($lower_top, [$box yMax])}]
    }
    dict lappend columns [dict get $index row] $inst
}
if {$upper_bottom <= $lower_top} {
    miss "the buffer 0 row does not lie above the buffer 1 row"
}
set column_boxes {}
for {set k 0} {$k < 4} {incr k} {
    if {![dict exists $columns $k] || [llength [dict get $columns $k]] != 2} {
        miss "macro column $k does not hold one macro of each buffer"
        continue
    }
    lassign [dict get $columns $k] a b
    if {[[$a getBBox] xMin] != [[$b getBBox] xMin]} {
        miss "macro column $k is not aligned"
    }
    lappend column_boxes [$a getBBox]
}
for {set k 1} {$k < [llength $column_boxes]} {incr k} {
    if {[[lindex $column_boxes $k] xMin] <= [[lindex $column_boxes [expr {$k - 1}]] xMax]} {
        miss "macro column $k does not lie east of column [expr {$k - 1}]"
    }
}

# Tiles in one row, west to east, with narrow channels
for {set k 0} {$k < [llength $tiles]} {incr k} {
    set inst [lindex $tiles $k]
    set box [$inst getBBox]
    if {[$inst getOrient] ne [[lindex $tiles 0] getOrient]} {
        miss "tile [$inst getName] is [$inst getOrient], unlike [[lindex $tiles 0] getName]"
    }
    if {[$box yMin] != [[[lindex $tiles 0] getBBox] yMin]} {
        miss "tile [$inst getName] is not in the row of [[lindex $tiles 0] getName]"
    }
    if {$k < [llength $column_boxes]} {
        set column [lindex $column_boxes $k]
        set overlap [expr {min([$box xMax], [$column xMax]) - max([$box xMin], [$column xMin])}]
        if {$overlap < [$box getDX] / 2} {
            miss "tile [$inst getName] does not stand over macro column $k"
        }
    }
    if {$k == 0} continue
    set west [[lindex $tiles [expr {$k - 1}]] getBBox]
    set channel [expr {[$box xMin] - [$west xMax]}]
    if {$channel <= 0} {
        miss "tile [$inst getName] does not lie east of [[lindex $tiles [expr {$k - 1}]] getName]"
    } elseif {$channel > $tile_channel_max * $dbu} {
        miss "channel west of [$inst getName] is [microns $channel] um, limit $tile_channel_max um"
    }

    # Hard blockage over the channel
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= [$west xMax] && [$area xMax] >= [$box xMin] &&
            [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        miss "no placement blockage over the channel west of [$inst getName]"
    }
}

# Keep-outs at the macros
# Each macro gap and the rows beside each pin edge carry a soft blockage.
proc soft_blockage_over {x1 y1 x2 y2} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] && [$area xMin] <= $x1 && [$area xMax] >= $x2 &&
            [$area yMin] <= $y1 && [$area yMax] >= $y2} {
            return 1
        }
    }
    return 0
}
foreach inst $srams {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set found [soft_blockage_over [$box xMin] [expr {[$box yMin] - $dbu}] [$box xMax] [$box yMin]]
    } else {
        set found [soft_blockage_over [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $dbu}]]
    }
    if {!$found} {
        miss "no kept rows beside the pins of [plain [$inst getName]]"
    }
    foreach other $srams {
        set other_box [$other getBBox]
        if {[$other_box yMin] != [$box yMin] || [$other_box xMin] <= [$box xMax]} continue
        set nearest 1
        foreach third $srams {
            set third_box [$third getBBox]
            if {[$third_box yMin] == [$box yMin] && [$third_box xMin] > [$box xMax] && [$third_box xMin] < [$other_box xMin]} {
                set nearest 0
            }
        }
        if {$nearest && ![soft_blockage_over [$box xMax] [$box yMin] [$other_box xMin] [$box yMax]]} {
            miss "no blockage in the gap east of [plain [$inst getName]]"
        }
    }
}

# Pass-through stages in the spine at a third and two thirds of the width
# Each port is followed through repair buffers to its register.
proc buffer_like {master} {
    if {[$master isSequential] || [$master isBlock]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc stage_registers {net direction} {
    set registers {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set facing [expr {$direction eq "load" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {!$facing || [[$iterm getMTerm] getName] eq "SCD"} continue
            if {[[$inst getMaster] isSequential]} {
                lappend registers $inst
            } elseif {[buffer_like [$inst getMaster]]} {
                foreach other [$inst getITerms] {
                    set next [expr {$direction eq "load" ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$next && [$other getNet] ne "NULL"} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return $registers
}

set spine_bottom [expr {$upper_bottom + [[[lindex $srams 0] getBBox] getDY]}]
set spine_top [expr {[llength $tiles] > 0 ? [[[lindex $tiles 0] getBBox] yMin] : [$die yMax]}]
foreach port {fb_in_ fb_out_} direction {load driver} fraction {0.333 0.667} {
    set x_sum 0.0
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match "$port*" [$bterm getName]]} continue
        set registers [stage_registers [$bterm getNet] $direction]
        if {[llength $registers] != 1} {
            miss "[$bterm getName] reaches [llength $registers] pass-through registers, expected 1"
            continue
        }
        set inst [lindex $registers 0]
        set box [$inst getBBox]
        if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
            miss "pass-through register [plain [$inst getName]] lies outside the spine"
        }
        set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    if {$count > 0 && abs($x_sum / $count - $fraction * [$die xMax]) > 0.05 * [$die xMax]} {
        miss [format "pass-through stage at %s centred at %.0f um, planned near %.0f um" $port \
            [expr {$x_sum / $count / $dbu}] [expr {$fraction * [$die xMax] / $dbu}]]
    }
}

# Pins on their planned edges
set edges [dict create north $pins_north south $pins_south west $pins_west east $pins_east]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set planned {}
    dict for {edge patterns} $edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend planned $edge
            }
        }
    }
    if {[llength $planned] != 1} {
        miss "pin $name has no single planned edge"
        continue
    }
    set box [$bterm getBBox]
    set on [dict create north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}] \
        west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]]
    if {![dict get $on $planned]} {
        miss "pin $name is not on the $planned edge"
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $routing_top} {
                miss "pin $name is on [[$shape getTechLayer] getName], above $signal_layer_max"
            }
        }
    }
}

# Pass-through pin order, the same on both edges
set previous -1
foreach bit [concat [lmap i {0 1 2 3 4 5 6 7} {list side $i}] [lmap i [lsearch -all [lrepeat 128 x] x] {list data $i}]] {
    lassign $bit field index
    set west [$block findBTerm "fb_in_$field\[$index\]"]
    set east [$block findBTerm "fb_out_$field\[$index\]"]
    if {$west eq "NULL" || $east eq "NULL"} {
        miss "pass-through pin $field\[$index\] is missing"
        continue
    }
    set y [[$west getBBox] yMin]
    if {[[$east getBBox] yMin] != $y} {
        miss "fb_in_$field\[$index\] and fb_out_$field\[$index\] are at different heights"
    }
    if {$y <= $previous} {
        miss "fb_in_$field\[$index\] is out of order"
    }
    set previous $y
}

# Supply pins
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        miss "supply pin $net not found"
        continue
    }
    set layers [lsort -unique [lmap shape [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]] {[$shape getTechLayer] getName}]]
    if {$layers ne [list $supply_pin_layer]} {
        miss "supply pin $net is on [join $layers {, }], expected $supply_pin_layer"
    }
}

# Routing layers
if {[$block getMaxRoutingLayer] != $routing_top} {
    miss "top routes up to routing level [$block getMaxRoutingLayer], expected $signal_layer_max"
}
set tile_master_db [[ord::get_db] findMaster $tile_master]
if {$tile_master_db ne "NULL"} {
    foreach mterm [$tile_master_db getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $tile_routing_top} {
                    miss "tile pin [$mterm getName] is on [[$shape getTechLayer] getName], above $tile_layer_max"
                }
            }
        }
    }
    foreach shape [$tile_master_db getObstructions] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $tile_routing_top} {
            miss "tile obstruction on [[$shape getTechLayer] getName], above $tile_layer_max"
        }
    }
}

# Scan chains of the top
# A chain is followed from scan_in through each register's scan data pin and
# output to scan_out, and through the buffers that repair put on the way.
proc scan_targets {net chain} {
    set targets {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        if {[lsearch -exact [lmap term [$net getBTerms] {$term getName}] "scan_out\[$chain\]"] >= 0} {
            lappend targets port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend targets $inst
            } elseif {[buffer_like [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $targets
}

set chained 0
foreach chain [concat $core_chains $fabric_chain] {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set seen {}
    while 1 {
        set targets [scan_targets $net $chain]
        if {$targets eq "port"} break
        if {[llength $targets] != 1} {
            miss "scan chain $chain breaks after $length registers at net [plain [$net getName]]"
            break
        }
        set inst [lindex $targets 0]
        if {[dict exists $seen $inst]} {
            miss "scan chain $chain loops at [plain [$inst getName]]"
            break
        }
        dict set seen $inst 1
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    incr chained $length
    if {$length == 0} {
        miss "scan chain $chain holds no register"
    }
}
# Spare flops stay out of the chains.
set scan_registers 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
        incr scan_registers
    }
}
if {$chained != $scan_registers} {
    miss "chains 16 to 19 hold $chained of $scan_registers scan registers"
}

# Nets that a net reaches through buffers, itself included
proc buffered_nets {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || $net in $found} continue
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![buffer_like [[$iterm getInst] getMaster]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# Tile chains, from the ports through the tiles, port buffers included
foreach name $tile_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set k [lsearch -exact $tile_names $name]
    for {set j 0} {$j < 4} {incr j} {
        set chain [expr {4 * $k + $j}]
        set scan_in [[$inst findITerm "scan_in\[$j\]"] getNet]
        set scan_out [[$inst findITerm "scan_out\[$j\]"] getNet]
        set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$scan_in eq "NULL" || $port_net eq "NULL" || $scan_in ni [buffered_nets $port_net]} {
            miss "scan_in\[$chain\] does not reach $name/scan_in\[$j\]"
        }
        set out_names {}
        if {$scan_out ne "NULL"} {
            foreach net [buffered_nets $scan_out] {
                lappend out_names {*}[lmap term [$net getBTerms] {$term getName}]
            }
        }
        if {[lsearch -exact $out_names "scan_out\[$chain\]"] < 0} {
            miss "$name/scan_out\[$j\] does not reach scan_out\[$chain\]"
        }
    }
}

if {$misses > 0} {
    puts "check_floorplan: $misses miss(es)"
    exit 1
}
if {$listed_misses > 0} {
    puts "check_floorplan: open, every miss is listed in signoff/pending"
} else {
    puts "check_floorplan: every floorplan and scan target holds"
}
