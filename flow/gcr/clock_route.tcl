# gcr clock tree balanced on global routes at the slow corner

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir back_end.tcl]

read_db $::env(GCR_RESULTS)/4_1_cts.odb
read_corner_views slow
read_tile_clock_latency
read_tree_constraints
set block [ord::get_db_block]
set reports $::env(GCR_REPORTS)
set clock_buffer_count [clock_buffer_start]

# Leaf buffers beside their registers
# The tree stage legalizes some leaf buffers far from their registers, and on
# the fourth pass the routed repair moved 80 of them. They move here, before
# any route exists.
puts "clock leaves moved to their registers: [relocate_clock_leaves $clock_leaf_distance]"
detailed_placement

# Global route
set ::env(MIN_ROUTING_LAYER) $signal_layer_min
set ::env(MAX_ROUTING_LAYER) $signal_layer_max
source $::env(PLATFORM_DIR)/fastroute.tcl
adjust_channel_routing
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
global_route -allow_congestion
estimate_parasitics -global_routing
report_clock_tree slow $reports/clock_route_before.rpt
report_corner_slack "global route, before balancing, scan_en free" slow

# Block branches
# A trunk is found from a block's clock pin, through its branch buffer, up
# past any delay buffers with a single load, to the buffer that hangs on a
# shared net. Delaying a branch puts a buffer in front of that head.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc trunk_head {pin_iterm} {
    set branch [net_driver [$pin_iterm getNet]]
    set head [net_driver [[$branch findITerm A] getNet]]
    while {1} {
        set net [[$head findITerm A] getNet]
        if {[llength [clock_net_loads $net]] > 1} {
            return $head
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[$driver getMaster] getName] ni [concat $::clock_buffers $::clock_delay_buffer]} {
            return $head
        }
        set head $driver
    }
}

set tile_clock_pins {}
set sram_clock_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master} {
        lappend tile_clock_pins [$inst findITerm clk]
    } elseif {$master eq $sram_master} {
        lappend sram_clock_pins [$inst findITerm A_CLK] [$inst findITerm B_CLK]
    }
}

# The clock root below the pin, and the fabric gate that hangs on it
set root_net [[[[lindex [clock_net_loads [[$block findBTerm clk] getNet]] 0] getInst] findITerm X] getNet]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell && [string match u_clocks.* [string map {\\ {}} [$inst getName]]]} {
        set fabric_clock_gate $inst
    }
}

set tile_head [trunk_head [lindex $tile_clock_pins 0]]
set sram_head [trunk_head [lindex $sram_clock_pins 0]]
puts "tile trunk [$tile_head getName], SRAM trunk [$sram_head getName]"

# A delay buffer goes in front of the branch's head, and becomes its head.
proc delay_branch {head} {
    return [insert_clock_buffer [[$head findITerm A] getNet] [list [$head findITerm A]] $::clock_delay_buffer]
}

# A branch is made earlier by removing the delay buffer at its head, or,
# where there is none, by a delay buffer beside each other load of the net
# that it hangs on.
proc hasten_branch {head} {
    set input [[$head findITerm A] getNet]
    if {[[$head getMaster] getName] eq $::clock_delay_buffer} {
        set output [[$head findITerm X] getNet]
        set loads [clock_net_loads $output]
        foreach iterm [$output getITerms] {
            if {$iterm ne [$head findITerm X]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $head
        odb::dbNet_destroy $output
        puts "delay buffer removed ahead of [llength $loads] loads"
        return [trunk_head_from [lindex $loads 0]]
    }
    foreach iterm [clock_net_loads $input] {
        if {$iterm ne [$head findITerm A]} {
            insert_clock_buffer $input [list $iterm] $::clock_delay_buffer
        }
    }
    return $head
}

# The head above a buffer input on a branch, walking up as trunk_head does
proc trunk_head_from {iterm} {
    set head [$iterm getInst]
    while {1} {
        set net [[$head findITerm A] getNet]
        if {[llength [clock_net_loads $net]] > 1} {
            return $head
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[$driver getMaster] getName] ni [concat $::clock_buffers $::clock_delay_buffer]} {
            return $head
        }
        set head $driver
    }
}

proc branch_state {} {
    global tile_clock_pins sram_clock_pins tile_clock_latency sram_clock_advance
    set arrivals [register_arrivals slow]
    set slice {}
    dict for {pin time} $arrivals {
        if {[string match u_accum.g_slice* [get_full_name $pin]]} {
            lappend slice $time
        }
    }
    set tiles [mean [lmap iterm $tile_clock_pins {clock_arrival [iterm_pin $iterm] slow}]]
    set srams [mean [lmap iterm $sram_clock_pins {clock_arrival [iterm_pin $iterm] slow}]]
    set tile_target [expr {[mean [dict values $arrivals]] - [dict get $tile_clock_latency slow]}]
    set sram_target [expr {[mean $slice] - $sram_clock_advance}]
    return [list [expr {$tile_target - $tiles}] [expr {$sram_target - $srams}]]
}

# Early registers of one clock
# Registers more than the tolerance ahead of the target get a delay buffer in
# front of them on their leaf net, grouped by net.
proc early_leaves {clock target tolerance} {
    global hastened
    lassign [::clock_arrival::measure $clock] name pins means
    set early {}
    dict for {pin corners} $pins {
        set time [expr {[dict get $corners slow] * 1e9}]
        if {$time < $target - $tolerance && ![dict exists $hastened [get_full_name $pin]]} {
            set iterm [sta::sta_to_db_pin $pin]
            dict lappend early [$iterm getNet] $iterm
        }
    }
    return $early
}

# Late registers of clk
# A register more than the tolerance behind the target loses the delay buffer
# right in front of it, where the tree stage put one on placement estimates.
# Registers without one are left, and counted. A register made earlier so is
# never delayed again, because a buffer whose input wire is long can move it
# by more than the whole tolerance band, and the two steps would alternate.
proc late_leaves {target tolerance} {
    global stuck_leaves hastened
    set buffers {}
    dict for {pin time} [register_arrivals slow] {
        if {$time <= $target + $tolerance} continue
        set iterm [sta::sta_to_db_pin $pin]
        dict set hastened [get_full_name $pin] 1
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "NULL" || [[$driver getMaster] getName] ne $::clock_delay_buffer ||
                ![string match clkbuf_gcr_* [$driver getName]]} {
            dict set stuck_leaves [get_full_name $pin] 1
            continue
        }
        dict set buffers $driver 1
    }
    return [dict keys $buffers]
}

proc remove_delay_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {$iterm ne [$inst findITerm X]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc fabric_mean {} {
    lassign [::clock_arrival::measure fabric_clk] name pins means
    return [mean [lmap {pin corners} $pins {expr {[dict get $corners slow] * 1e9}}]]
}

# Leaf nets by place
# The tree stage clusters some gated clocks' registers across the die, up to
# 870 um apart on one leaf net, and the rounds below put delay buffers and
# move loads between nets. On the fifth pass 120 leaf nets ended with a
# register over 100 um from their buffer, and the routed clock then had up to
# 1.0 ns of wire and 1.9 ns of slew at a register at the fast corner, which
# the ECO could only mend by moving leaves after routing. Each round first
# splits a leaf net whose registers spread over leaf_spread, then moves a leaf
# buffer that lies over clock_leaf_distance from its registers' centroid.
# With the gates cloned, the tree's leaf nets drive gate copies up to 250 um
# apart; at a limit of 120 um the splits pushed their parents over the fanout
# limit, whose own splits then made a quarter of the registers late by a
# buffer.
set leaf_spread 300
proc leaf_nets {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set driver NULL
        set loads {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $::antenna_cell]} continue
                if {[[$iterm getMTerm] getName] ni {CLK GATE_CLK}} {
                    set leaf 0
                }
                lappend loads $iterm
            }
        }
        if {!$leaf || $driver eq "NULL" || [llength $loads] == 0} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ni [concat $::clock_buffers $::clock_delay_buffer]} continue
        lappend leaves $inst $loads
    }
    return $leaves
}

proc load_box {loads} {
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $units}] \
        [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]]
}

proc place_at_loads {inst loads} {
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$x / [llength $loads] - [$master getWidth] / 2}] \
        [expr {$y / [llength $loads] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Leaf nets whose registers spread over the limit, with their loads
proc spread_leaves {limit} {
    set spread {}
    foreach {inst loads} [leaf_nets] {
        if {[llength $loads] < 2} continue
        lassign [load_box $loads] width height
        if {$width + $height > $limit} {
            lappend spread $inst
        }
    }
    return $spread
}

# The loads split in two along the longer side; the buffer keeps one half and
# moves to it, and a buffer of the same kind on the same input takes the other.
proc split_spread_leaf {inst} {
    set net [[$inst findITerm X] getNet]
    set loads [clock_net_loads $net]
    lassign [load_box $loads] width height
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] $index]}]]
    set half [expr {[llength $sorted] / 2}]
    set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
    set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
    set new [insert_clock_buffer $net $second [[$inst getMaster] getName]]
    [$new findITerm A] disconnect
    [$new findITerm A] connect [[$inst findITerm A] getNet]
    place_at_loads $inst $first
}

# Leaf buffers over the limit from their registers' centroid. A buffer that
# the legalizer put far again after two moves stays, and is counted.
set leaf_moves {}
proc far_leaves {limit} {
    global leaf_moves
    set far {}
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach {inst loads} [leaf_nets] {
        set x 0
        set y 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found load_x load_y
            incr x $load_x
            incr y $load_y
        }
        set x [expr {$x / [llength $loads]}]
        set y [expr {$y / [llength $loads]}]
        lassign [[$inst findITerm X] getAvgXY] found driver_x driver_y
        if {(abs($x - $driver_x) + abs($y - $driver_y)) / $units > $limit} {
            set name [$inst getName]
            if {[dict exists $leaf_moves $name] && [dict get $leaf_moves $name] >= 2} continue
            dict incr leaf_moves $name
            lappend far $inst $loads
        }
    }
    return $far
}

# Balancing rounds
# Each round makes one kind of change, routes the changed nets again and
# measures on the new routes: early core registers first, then late ones,
# early fabric port registers, clock nets over the fanout limit, slow clock
# edges at the registers, then the tile and SRAM branches.
set arrivals [register_arrivals slow]
set sorted [lsort -real [dict values $arrivals]]
set leaf_target [lindex $sorted [expr {[llength $sorted] / 2}]]
puts [format "registers on global routes from %.3f to %.3f ns, median %.3f ns" \
    [lindex $sorted 0] [lindex $sorted end] $leaf_target]

set stuck_leaves {}
set hastened {}
set converged 0
for {set round 0} {$round < 60} {incr round} {
    set action ""
    set early {}
    set late {}
    set spread [spread_leaves $leaf_spread]
    set far {}
    if {[llength $spread] > 0} {
        set action "leaf nets spread over $leaf_spread um: [llength $spread] split"
    } elseif {[llength [set far [far_leaves $clock_leaf_distance]]] > 0} {
        set action "leaf buffers over $clock_leaf_distance um from their registers: [expr {[llength $far] / 2}] moved"
    } elseif {[dict size [set early [early_leaves clk $leaf_target $leaf_tolerance]]] > 0} {
        set action "early core leaves: [dict size $early] nets delayed"
    } elseif {[llength [set late [late_leaves $leaf_target $leaf_tolerance]]] > 0} {
        set action "late core leaves: [llength $late] delay buffers removed"
    } else {
        set early [early_leaves fabric_clk [fabric_mean] $fabric_tolerance]
        if {[dict size $early] > 0} {
            set action "early fabric port registers: [dict size $early] nets delayed"
        }
    }
    set crowded 0
    if {$action eq ""} {
        foreach net [$block getNets] {
            if {[$net getSigType] eq "CLOCK" && [llength [clock_net_loads $net]] > 8} {
                incr crowded
            }
        }
        if {$crowded > 0} {
            set action "clock nets over the fanout limit: $crowded split"
        }
    }
    set slow_leaves {}
    if {$action eq ""} {
        set slow_leaves [slow_clock_leaves $clock_slew_target]
        if {[llength $slow_leaves] > 0} {
            set action "clock leaves over [format %.3f $clock_slew_target] ns of slew: [llength $slow_leaves]"
        }
    }
    set branch ""
    if {$action eq ""} {
        lassign [branch_state] tile_short sram_short
        set state [format "tiles %+.3f ns, SRAMs %+.3f ns from their targets, fabric registers %+.3f ns from the clk registers' mean" \
            $tile_short $sram_short [fabric_offset]]
        if {$tile_short < -$branch_tolerance} {
            set branch "hasten tiles"
        } elseif {$tile_short > $branch_tolerance} {
            set branch "delay tiles"
        } elseif {$sram_short > $sram_advance_tolerance} {
            set branch "delay srams"
        } elseif {$sram_short < -$sram_advance_tolerance} {
            set branch "hasten srams"
        } elseif {[set fabric_short [fabric_offset]] > $branch_tolerance} {
            set branch "delay fabric"
        } elseif {$fabric_short < -$branch_tolerance} {
            set branch "hasten fabric"
        } else {
            puts "balancing, round $round: $state, done"
            set converged 1
            break
        }
        set action "$state, $branch"
    }
    puts "balancing, round $round: $action"

    global_route -start_incremental -allow_congestion
    foreach inst $spread {
        split_spread_leaf $inst
    }
    foreach {inst loads} $far {
        place_at_loads $inst $loads
    }
    dict for {net loads} $early {
        insert_clock_buffer $net $loads $clock_delay_buffer
    }
    foreach inst $late {
        remove_delay_buffer $inst
    }
    if {$crowded > 0} {
        split_clock_nets
    }
    foreach inst $slow_leaves {
        strengthen_clock_leaf $inst
    }
    switch $branch {
        "delay tiles" {
            set tile_head [delay_branch $tile_head]
        }
        "delay srams" {
            set sram_head [delay_branch $sram_head]
        }
        "hasten tiles" {
            set tile_head [hasten_branch $tile_head]
        }
        "hasten srams" {
            set sram_head [hasten_branch $sram_head]
        }
        "delay fabric" {
            lassign [fabric_branch] head pin
            insert_clock_buffer $root_net [list $pin] $clock_delay_buffer
        }
        "hasten fabric" {
            lassign [fabric_branch] head pin
            if {![string match clkbuf_gcr_* [$head getName]]} {
                fail "the fabric registers are late, with no delay buffer to remove"
                break
            }
            remove_delay_buffer $head
        }
    }
    detailed_placement
    global_connect
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}
if {!$converged} {
    fail "the clock did not balance on the global routes"
}
puts "late registers without a delay buffer to remove: [dict size $stuck_leaves]"
puts "leaf buffers left far from their registers after two moves: [expr {[llength [far_leaves $clock_leaf_distance]] / 2}]"
if {[catch {check_placement -verbose -report_file_name $reports/clock_route_legality.rpt} message]} {
    fail "check_placement: $message"
}

# Reports
estimate_parasitics -global_routing
report_clock_tree slow $reports/clock_route.rpt
report_corner_slack "global route, after balancing, scan_en free" slow
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "global route, after balancing, scan_en low" slow
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > $reports/clock_route_setup_slow.rpt
unset_case_analysis [get_ports scan_en]
puts [format "fabric_clk port registers: mean %.3f ns" [fabric_mean]]
report_clock_slew slow $reports/clock_route_slew.rpt

# Checks
check_clock_fanout
check_macros
check_supply_connections
check_constraints

finish_stage clock_route $::env(GCR_RESULTS)/4_2_clock.odb
