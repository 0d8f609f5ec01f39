# gcr clock tree, the blocks' clock branches, and repair at the slow corner

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir back_end.tcl]

read_db $::env(GCR_RESULTS)/3_place.odb
read_corner_views slow
read_constraints
estimate_clock_wires
read_tile_clock_latency
set block [ord::get_db_block]
set reports $::env(GCR_REPORTS)
file mkdir $reports
set clock_buffer_count 0
puts "tile clock latency from its views: [dict get $tile_clock_latency slow] ns slow, [dict get $tile_clock_latency fast] ns fast"

# Blocks off the tree
# The tree builder would put the SRAMs and the tiles on one macro tree, while
# the tiles need the clock about their own latency earlier than the registers
# and the SRAMs only half a nanosecond earlier. Both get branches of their own
# after the tree is built.
set clock_port_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
set tile_clock_pins {}
foreach iterm [$clock_port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq $sram_master} {
        lappend sram_clock_pins $iterm
    } else {
        lappend tile_clock_pins $iterm
    }
}
if {[llength $sram_clock_pins] != 16 || [llength $tile_clock_pins] != 4} {
    fail "found [llength $sram_clock_pins] SRAM and [llength $tile_clock_pins] tile clock pins on clk, expected 16 and 4"
}
foreach iterm [concat $sram_clock_pins $tile_clock_pins] {
    $iterm disconnect
}

# Clock gate clones
# A gate from the RTL serves up to 185 registers spread over 1.9 mm, and the
# tree builder gave each such gate a subtree of five levels, so that gated
# registers came up to 1.7 ns after free ones and the difference went into
# delay cells. Every gate is cloned so that each copy serves at most
# clock_gate_group registers within clock_gate_span um (half perimeter), and
# each copy drives them through one leaf buffer beside them. Cloning keeps
# the function, since every copy has the gate's clock, enable and test
# enable. The fabric gate stays single, because the constraints define
# fabric_clk on its output.
proc bisect_loads {loads limit span} {
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $limit && $width + $height <= [dbu $span]} {
        return [list $loads]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap entry [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] $index]}]] {lindex $entry 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect_loads [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [bisect_loads [lrange $sorted $half end] $limit $span]]
}

set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $gate_master} {
        lappend gates $inst
    }
}
set clones 0
set gate_nets {}
foreach gate $gates {
    set name [$gate getName]
    set output [[$gate findITerm GCLK] getNet]
    set loads [clock_net_loads $output]
    if {[string match u_clocks.* [string map {\\ {}} $name]]} {
        set fabric_net $output
        continue
    }
    if {[llength [lsearch -all -inline -not -exact [lmap iterm $loads {[$iterm getMTerm] getName}] CLK]] > 0} {
        fail "clock gate $name drives other cells than register clock pins"
        continue
    }
    set groups [bisect_loads $loads $clock_gate_group $clock_gate_span]
    move_to_loads $gate [lindex $groups 0]
    lappend gate_nets $output
    set count 0
    foreach group [lrange $groups 1 end] {
        set clone [odb::dbInst_create $block $gate_master ${name}_clone[incr count]]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$output getName]_clone$count]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        $clone setSourceType TIMING
        move_to_loads $clone $group
        lappend gate_nets $net
        incr clones
    }
}
global_connect
puts "clock gates: [llength $gates], clones added: $clones"

# Trunk
# A root buffer sits below the clk pin. The registers lie in two bands, the
# north band and the channel with the spine, 750 um apart across the tile
# row. The root feeds one buffer for each band at its loads' centroid, and
# each band gets a tree of its own. The fabric gate hangs on the root itself,
# so that its own tree can be brought to the clk registers' mean below: as a
# sink of the north band's tree, it put the fabric registers 0.39 ns after
# that mean, and the AXI4-Lite inputs, timed against clk in shift mode,
# missed hold by 0.044 ns at sign-off's fast corner.
set clock_port_net [[$block findBTerm clk] getNet]
set tile_row_bottom [tcl::mathfunc::min {*}[lmap name $tile_names {[[$block findInst $name] getBBox] yMin}]]
set north_loads {}
set south_loads {}
foreach iterm [clock_net_loads $clock_port_net] {
    if {[lindex [$iterm getAvgXY] 2] > $tile_row_bottom} {
        lappend north_loads $iterm
    } else {
        lappend south_loads $iterm
    }
}
set fabric_clock_gate [[lindex [$fabric_net getITerms] [lsearch -exact [lmap iterm [$fabric_net getITerms] {$iterm isOutputSignal}] 1]] getInst]
set fabric_pin [$fabric_clock_gate findITerm CLK]
set north_loads [lsearch -all -inline -not -exact $north_loads $fabric_pin]
set south_loads [lsearch -all -inline -not -exact $south_loads $fabric_pin]
set root [insert_clock_buffer $clock_port_net [concat $north_loads $south_loads [list $fabric_pin]] $clock_root_buffer]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMin] - [dbu 20]}]
set root_net [[$root findITerm X] getNet]
set north_root [insert_clock_buffer $root_net $north_loads $clock_root_buffer]
set south_root [insert_clock_buffer $root_net $south_loads $clock_root_buffer]
foreach root [list $north_root $south_root] {
    $root setSourceType NETLIST
}
puts "band roots: [llength $north_loads] north loads, [llength $south_loads] south loads"
detailed_placement

# Register tree
# Built below the band roots and the fabric clock only. The clock gates'
# copies are its sinks, and their leaf buffers follow.
set tree_nets [list [[$north_root findITerm X] getNet] [[$south_root findITerm X] getNet] $fabric_net]
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
    -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -library $clock_library -no_insertion_delay -dont_use_dummy_load -apply_ndr none -repair_clock_nets

set leaf_buffers 0
foreach net $gate_nets {
    insert_clock_buffer $net [clock_net_loads $net] $clock_leaf_buffer clkleaf_gcr_
    incr leaf_buffers
}
puts "gate leaf buffers: $leaf_buffers"
detailed_placement

# Enable nets
# Each copy of a gate loads its enable net, which after cloning reach up to
# 30 times as many gate pins, so the nets are repaired again.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
puts "clock nets split for fanout: [split_clock_nets]"
read_tree_constraints
estimate_parasitics -placement

set arrivals [register_arrivals slow]
set sorted [lsort -real [dict values $arrivals]]
set leaf_target [lindex $sorted [expr {[llength $sorted] / 2}]]
puts [format "tree built: registers from %.3f to %.3f ns, median %.3f ns" \
    [lindex $sorted 0] [lindex $sorted end] $leaf_target]

# Early leaves
# The free-running registers, the pass-through stages among them, are a clock
# gate and its subtree closer to the root than the gated ones. Each leaf net
# whose registers are early gets buffers in front of them, a round at a time,
# until they are within the tolerance of the median.
for {set round 0} {$round < 12} {incr round} {
    set early {}
    dict for {pin time} [register_arrivals slow] {
        if {$time < $leaf_target - $leaf_tolerance} {
            set iterm [sta::sta_to_db_pin $pin]
            dict lappend early [$iterm getNet] $iterm
        }
    }
    if {[dict size $early] == 0} break
    dict for {net loads} $early {
        insert_clock_buffer $net $loads $clock_delay_buffer
    }
    estimate_parasitics -placement
    puts "early leaves, round $round: [dict size $early] nets delayed"
}

# Block branches
# One buffer a tile beside its clock pin, and one a macro column in the
# channel between its two macros, each group under a trunk buffer at its
# centroid that the clock port drives.
set tile_trunk_loads {}
foreach iterm $tile_clock_pins {
    $iterm connect $root_net
    lappend tile_trunk_loads [[insert_clock_buffer $root_net [list $iterm] $clock_branch_buffer] findITerm A]
}
set tile_trunk [insert_clock_buffer $root_net $tile_trunk_loads $clock_root_buffer]

foreach iterm $sram_clock_pins {
    regexp $sram_name_pattern [string map {\\ {}} [[$iterm getInst] getName]] -> first second
    set index [dict create [lindex $sram_name_order 0] $first [lindex $sram_name_order 1] $second]
    dict lappend sram_columns [dict get $index row] $iterm
}
set sram_trunk_loads {}
dict for {column pins} $sram_columns {
    foreach iterm $pins {
        $iterm connect $root_net
    }
    lappend sram_trunk_loads [[insert_clock_buffer $root_net $pins $clock_branch_buffer] findITerm A]
}
if {[dict size $sram_columns] != 4} {
    fail "SRAM clock pins fall into [dict size $sram_columns] columns, expected 4"
}
set sram_trunk [insert_clock_buffer $root_net $sram_trunk_loads $clock_root_buffer]
detailed_placement
estimate_parasitics -placement

# The buffer of a branch that hangs on the root net, and the removal of a
# delay buffer at a branch's head
proc branch_head {inst root_net} {
    while {[[$inst findITerm A] getNet] ne $root_net} {
        set driver NULL
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return $inst
        }
        set inst $driver
    }
    return $inst
}

proc remove_clock_buffer {inst} {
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

# Branch targets
# The tiles' pins lead the register mean by the views' latency, and the SRAM
# pins lead the slice registers by the planned advance. Where the tiles are
# already too late, a tile delay buffer comes out, or else every other
# branch of the root gets a delay buffer beside its head. One buffer in front
# of all of them drove 2 mm of wire and cost 0.6 ns in one step.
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

set converged 0
for {set round 0} {$round < 40} {incr round} {
    lassign [branch_state] tile_short sram_short
    puts [format "branches, round %d: tiles %+.3f ns, SRAMs %+.3f ns from their targets" $round $tile_short $sram_short]
    if {$tile_short < -$branch_tolerance} {
        set head [branch_head $tile_trunk $root_net]
        if {[string match clkbuf_gcr_* [$head getName]] && [[$head getMaster] getName] eq $clock_delay_buffer} {
            remove_clock_buffer $head
        } else {
            foreach iterm [clock_net_loads $root_net] {
                if {[$iterm getInst] ne $head} {
                    insert_clock_buffer $root_net [list $iterm] $clock_delay_buffer
                }
            }
        }
    } elseif {$tile_short > $branch_tolerance} {
        insert_clock_buffer [[$tile_trunk findITerm A] getNet] [list [$tile_trunk findITerm A]] $clock_delay_buffer
    } elseif {$sram_short > $sram_advance_tolerance} {
        insert_clock_buffer [[$sram_trunk findITerm A] getNet] [list [$sram_trunk findITerm A]] $clock_delay_buffer
    } elseif {$sram_short < -$sram_advance_tolerance} {
        fail [format "the SRAM branch is %.3f ns later than its target" [expr {-$sram_short}]]
        break
    } elseif {[set fabric_short [fabric_offset]] > $branch_tolerance} {
        puts [format "branches, round %d: fabric registers %+.3f ns from the clk registers' mean" $round $fabric_short]
        lassign [fabric_branch] head pin
        insert_clock_buffer $root_net [list $pin] $clock_delay_buffer
    } elseif {$fabric_short < -$branch_tolerance} {
        puts [format "branches, round %d: fabric registers %+.3f ns from the clk registers' mean" $round $fabric_short]
        lassign [fabric_branch] head pin
        if {![string match clkbuf_gcr_* [$head getName]]} {
            fail [format "the fabric registers are %.3f ns after the clk registers' mean" [expr {-$fabric_short}]]
            break
        }
        remove_clock_buffer $head
    } else {
        set converged 1
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
if {!$converged} {
    fail "the block branches did not reach their targets"
}
detailed_placement
global_connect

# Timing repair
# Setup is repaired with scan_en held low, as in func, and once more after
# hold repair. Hold is repaired with scan_en free, so that the shift paths into
# every SCD are fixed too. The fast corner's hold follows in hold.tcl.
read_tree_constraints
estimate_parasitics -placement
report_clock_tree slow $reports/cts_clock_tree.rpt
report_corner_slack "after the tree" slow

set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
detailed_placement
global_connect
if {[catch {check_placement -verbose -report_file_name $reports/cts_legality.rpt} message]} {
    fail "check_placement: $message"
}

# Reports
estimate_parasitics -placement
report_clock_tree slow $reports/cts_clock.rpt
report_corner_slack "after repair, scan_en free" slow
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "after repair, scan_en low" slow
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > $reports/cts_setup_slow.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > $reports/cts_hold_slow.rpt
report_clock_skew -setup > $reports/cts_skew_slow.rpt
report_clock_latency > $reports/cts_latency_slow.rpt
unset_case_analysis [get_ports scan_en]

# Checks
# Every clock net stays within the kit's fanout of 8, and every block clock
# pin is on the tree.
report_check_types -max_fanout -max_slew -max_capacitance -violators > $reports/cts_electrical.rpt
foreach iterm [concat $sram_clock_pins $tile_clock_pins] {
    if {[$iterm getNet] eq "NULL"} {
        fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is off the clock tree"
    }
}
check_clock_fanout
check_macros
check_supply_connections
check_constraints

finish_stage cts $::env(GCR_RESULTS)/4_1_cts.odb
