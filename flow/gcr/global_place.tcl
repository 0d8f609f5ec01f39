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

# Placement
# scan_en is held low while the placer weighs nets by slack. Left free, the
# shift paths set the worst slack and the functional paths get little weight.
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -routability_driven -density $place_density
unset_case_analysis [get_ports scan_en]
global_connect

# Spare cells
# Groups go where they reach the most cells of the top's own logic not yet
# within spare_reach um of a group, until every cell is, so that the
# legalizer's moves stay within spare_limit. Candidate places are cells, one
# in each square of spare_step um.
source [file join $flow_dir .. common spares.tcl]
set units [$block getDbUnitsPerMicron]
set top_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tap* [$master getName]]} continue
    set box [$inst getBBox]
    lappend top_cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# The placement stage puts a buffer at every port, so each pin counts as a
# cell just inside the core.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0, [$core xMin] + 5 * $units), [$core xMax] - 5 * $units) / $units}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0, [$core yMin] + 5 * $units), [$core yMax] - 5 * $units) / $units}]
    lappend top_cells [list $x $y]
}
set buckets [dict create]
set candidates [dict create]
set index 0
foreach cell $top_cells {
    lassign $cell x y
    dict lappend buckets [list [expr {int($x / $spare_reach)}] [expr {int($y / $spare_reach)}]] $index
    set square [list [expr {int($x / $spare_step)}] [expr {int($y / $spare_step)}]]
    if {![dict exists $candidates $square]} {
        dict set candidates $square $cell
    }
    incr index
}
set reaches {}
set places {}
dict for {square cell} $candidates {
    lassign $cell x y
    set column [expr {int($x / $spare_reach)}]
    set row [expr {int($y / $spare_reach)}]
    set reached {}
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key [list [expr {$column + $i}] [expr {$row + $j}]]
            if {![dict exists $buckets $key]} continue
            foreach other [dict get $buckets $key] {
                lassign [lindex $top_cells $other] other_x other_y
                if {hypot($other_x - $x, $other_y - $y) <= $spare_reach} {
                    lappend reached $other
                }
            }
        }
    }
    lappend places $cell
    lappend reaches $reached
}
set covered [lrepeat [llength $top_cells] 0]
set left [llength $top_cells]
set counts [lmap reached $reaches {llength $reached}]
set points {}
while {$left > 0} {
    # Counts only fall, so a stale best that still leads after its recount wins.
    while {1} {
        set best [lindex [lsort -integer -decreasing -indices $counts] 0]
        set count 0
        foreach other [lindex $reaches $best] {
            if {![lindex $covered $other]} {
                incr count
            }
        }
        set stale [lindex $counts $best]
        lset counts $best $count
        if {$count == $stale} break
    }
    if {$count == 0} {
        error "spare groups: $left cells are out of reach of every candidate"
    }
    foreach other [lindex $reaches $best] {
        if {![lindex $covered $other]} {
            lset covered $other 1
            incr left -1
        }
    }
    lset counts $best 0
    lappend points [lindex $places $best]
}
insert_spares $points $top_spare_cells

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
    if {[$inst findITerm SCD] ne "NULL" && $inst ni $fabric && ![is_spare $inst]} {
        lappend core $inst
    }
}

foreach chain $core_chains order [scan_order $core [llength $core_chains]] {
    stitch_chain $chain $order
}
foreach order [scan_order $fabric 1] {
    stitch_chain $fabric_chain $order
}

# Shared tie cells
# The floorplan gives every tied pin a tie cell of its own, about 5,200 in
# all, most of them on the reset pins of registers without a reset. Nearby
# pins of one tie kind now share a cell, up to the kit's fanout of 8 and
# within tie_share_span um.
source [file join $flow_dir .. common ties.tcl]
share_ties place $tie_share_fanout $tie_share_span
global_connect
hold_spares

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
