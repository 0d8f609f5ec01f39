# gcr global placement and scan stitching

source [file join [file dirname [info script]] common.tcl]

read_db $::env(GCR_RESULTS)/2_floorplan.odb
read_slow_views
read_constraints
set block [ord::get_db_block]

# Routing layers
# The placer's routability mode runs the global router, which reads them.
set ::env(MIN_ROUTING_LAYER) $signal_layer_min
set ::env(MAX_ROUTING_LAYER) $signal_layer_max
source $::env(PLATFORM_DIR)/fastroute.tcl

# Placement with the final pin positions
# The pins are placed over the cells that a first placement without them
# puts nearest their loads and drivers. scan_en is held low while the placer
# weighs nets by slack. Left free, the shift paths set the worst slack and the
# functional paths get little weight.
global_placement -skip_io -density $place_density
place_interface_pins
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -routability_driven -density $place_density
unset_case_analysis [get_ports scan_en]
global_connect

# Scan chains
# The top's core registers form chains 16 to 18 and its fabric registers
# chain 19. Each domain is cut into vertical slabs of equal register count,
# one a chain, and a chain runs down and up an even number of columns in its
# slab, so that it starts and ends near its ports on the north edge.
proc scan_order {insts chains} {
    set by_x [lsort -real -index 1 [lmap inst $insts {
        set box [$inst getBBox]
        list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]]
    set per_chain [expr {int(ceil(double([llength $by_x]) / $chains))}]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set slab [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set x_min [lindex $slab 0 1]
        set x_max [lindex $slab end 1]
        set columns [expr {2 * max(1, int(ceil(($x_max - $x_min) / [dbu 120.0])))}]
        set column_width [expr {max(1.0, double($x_max - $x_min + 1) / $columns)}]
        set keyed {}
        foreach entry $slab {
            lassign $entry inst x y
            set column [expr {min($columns - 1, int(($x - $x_min) / $column_width))}]
            set height [expr {$column % 2 == 0 ? -$y : $y}]
            lappend keyed [list $inst $column $height]
        }
        lappend orders [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}]
    }
    return $orders
}

proc stitch_chain {index insts} {
    set block [ord::get_db_block]
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set previous $scan_in
    foreach inst $insts {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_${index}_[$inst getId]"]
        }
        set previous [$output getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    } elseif {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
    }
    puts "scan chain $index: [llength $insts] registers"
}

set fabric [lmap cell [all_registers -clock fabric_clk -cells] {sta::sta_to_db_inst $cell}]
set core {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && $inst ni $fabric} {
        lappend core $inst
    }
}

foreach chain $core_chains order [scan_order $core [llength $core_chains]] {
    stitch_chain $chain $order
}
foreach order [scan_order $fabric 1] {
    stitch_chain $fabric_chain $order
}
place_chain_pins [concat $core_chains $fabric_chain]

# Shared tie cells
# The floorplan gives every tied pin a tie cell of its own, about 5,200 in
# all, most of them on the reset pins of registers without a reset. Nearby
# pins of one tie kind now share a cell, up to the kit's fanout of 8 and
# within tie_share_span um, so that the die carries a tenth of them.
proc tie_groups {loads} {
    global tie_share_fanout tie_share_span
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set width [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {[llength $loads] <= $tie_share_fanout && $width + $height <= $tie_share_span} {
        return [list $loads]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap entry [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] $index]}]] {lindex $entry 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [tie_groups [lrange $sorted 0 [expr {$half - 1}]]] [tie_groups [lrange $sorted $half end]]]
}

proc count_ties {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

set tie_before [count_ties]
foreach {tie_master tie_pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set master [[ord::get_db] findMaster $tie_master]
    set loads {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        foreach iterm [[[$inst findITerm $tie_pin] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    foreach group [tie_groups $loads] {
        set shared [[lindex $group 0] getNet]
        foreach iterm [lrange $group 1 end] {
            set net [$iterm getNet]
            if {$net eq $shared} continue
            $iterm disconnect
            $iterm connect $shared
            set left [llength [$net getBTerms]]
            set driver NULL
            foreach term [$net getITerms] {
                if {[$term isInputSignal]} {
                    incr left
                } elseif {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$left == 0} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
            }
        }
        foreach term [$shared getITerms] {
            if {[$term isOutputSignal]} {
                move_to_loads [$term getInst] $group
            }
        }
    }
}
set tie_after [count_ties]
puts "tie cells: $tie_before before sharing, $tie_after after"

# Checks
set unstitched 0
foreach inst [$block getInsts] {
    set data [$inst findITerm SCD]
    if {$data ne "NULL" && [$data getNet] eq "NULL"} {
        incr unstitched
    }
}
if {$unstitched > 0} {
    fail "$unstitched scan registers are in no chain"
}
check_macros
check_supply_connections
check_constraints

finish_stage global_place $::env(GCR_RESULTS)/3_1_global_place.odb
