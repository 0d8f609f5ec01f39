# gcr settings and shared steps of the stages after placement

# Clock tree
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set clock_library sg13g2_stdcell_slow_1p08V_125C
set clock_cluster_size 8
set clock_cluster_diameter 80
set clock_buffer_distance 300
set clock_branch_buffer sg13g2_buf_8
set clock_leaf_buffer sg13g2_buf_4
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_group 8
set clock_gate_span 100
set clock_delay_buffer sg13g2_buf_4
set clock_layer_min Metal4
set clock_layer_max Metal5
set leaf_tolerance 0.15
# The delay buffers step by about 0.12 ns on global routes, and check-targets
# allows the tiles 0.150 ns against the top's registers.
set branch_tolerance 0.075
# The SRAM clock leads the slice registers by the middle of the window that
# the specification derives from the macro's views (0.41 to 1.27 ns at the
# slow corner).
set sram_clock_advance 0.85
set sram_advance_tolerance 0.15
set clock_leaf_distance 50
set fabric_tolerance 0.15
set clock_slew_target 0.15

# Timing repair
set setup_margin 0.1
set hold_margin 0.05

# Routing
set antenna_cell sg13g2_antennanp
set route_end_iteration 64
set route_slack_limit -0.3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Antenna repair on every net
# The pass-through's planned nets are dont_touch, which keeps the resizer
# off them, but repair_antennas then stops when it puts a diode on one
# (ODB-0373). Their flag is cleared while it runs.
proc repair_antennas_on_all_nets {args} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    repair_antennas {*}$args
    foreach net $held {
        $net setDoNotTouch 1
    }
}

# Horizontal capacity of the route and ECO stages
# With the clock stage's leaf splits, the route stage's global router left
# 31 overflow on Metal5 in a column of gcells at x = 2,030 to 2,038 um, all
# through the channel between the upper macro row (top edge y = 488 um) and
# the tiles (y = 570 um), each one track over: the east-west traffic across
# that cut of the channel exceeds its horizontal tracks, and clock nets may
# use only Metal5 there. With overflow the router keeps no routes to
# estimate from (EST-0005). A Metal5 adjustment of 0.05 over the channel
# alone left 29 (the region adjustment also put Metal5's resources at 46
# million, so it is not used). Metal3, the other horizontal signal layer,
# keeps 0.4 of its tracks in reserve here instead of the platform's 0.5. The
# clock stage routes with the same values, so that the routes on which it
# balances the tree are the ones that the route stage makes again.
# Every net between the datapath channel and the spine passes the upper
# macro row through its three 36 um gaps, on Metal2 and Metal4. On the first
# build with the smaller tiles, five such nets found the gaps full and were
# routed over the macros instead (103 overflow, 61 on Metal4), so Metal2 keeps
# 0.5 of its tracks in reserve instead of 0.65, and Metal4 and Metal5 0.1
# instead of 0.15.
proc adjust_channel_routing {} {
    set_global_routing_layer_adjustment Metal2 0.5
    set_global_routing_layer_adjustment Metal3 0.4
    set_global_routing_layer_adjustment Metal4 0.1
    set_global_routing_layer_adjustment Metal5 0.1
}

# Views by corner
# Each session loads one corner, because with both loaded the generated
# fabric_clk takes the slow latency up to its gate at the fast corner too, and
# hold repair then fixes misses that exist at neither corner. The SRAM has no
# fast view at -40 C, so its -55 C view is read at the fast corner.
proc read_corner_views {args} {
    global corner_libraries
    set lib $::env(PLATFORM_DIR)/lib
    set corner_libraries [dict create \
        slow [list $lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $lib/${::sram_master}_slow_1p08V_125C.lib \
                   $::env(TILE_ABSTRACT)/gcr_tile_slow.lib] \
        fast [list $lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $lib/${::sram_master}_fast_1p32V_m55C.lib \
                   $::env(TILE_ABSTRACT)/gcr_tile_fast.lib] \
        typ [list $lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $lib/${::sram_master}_typ_1p20V_25C.lib \
                  $::env(TILE_ABSTRACT)/gcr_tile_typ.lib]]
    define_corners {*}$args
    set ::loaded_corners $args
    foreach corner $args {
        foreach file [dict get $corner_libraries $corner] {
            puts "$corner corner: [file tail $file]"
            read_liberty -corner $corner $file
        }
    }
    set_dont_use $::dont_use_cells
}

# The clock nets are routed on Metal4 and Metal5, so they are estimated there.
proc estimate_clock_wires {} {
    set_wire_rc -clock -layers [list $::clock_layer_min $::clock_layer_max]
}

# The SDC again once the tree exists, so that every port budget counts from
# the registers' mean clock arrival (a reference pin) rather than the ideal clock.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    estimate_clock_wires
}

# Rise arrival of the clock at a pin, midway between early and late, in ns
proc clock_arrival {pin corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk $corner]} {
        error "no clk arrival at [get_full_name $pin] at the $corner corner"
    }
    return [expr {[dict get $times clk $corner] * 1e9}]
}

# Register clock pins of clk and their arrivals at one corner, in ns, as the
# port budgets see them (blocks and clock gates left out)
proc register_arrivals {corner} {
    lassign [::clock_arrival::measure clk] name pins means
    set arrivals {}
    dict for {pin corners} $pins {
        dict set arrivals $pin [expr {[dict get $corners $corner] * 1e9}]
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# One clock buffer between a net and some of its loads, placed at their
# centroid. Only buffers named clkbuf_gcr_ count as delay buffers that the
# balancing may take out again.
proc insert_clock_buffer {net loads master {prefix clkbuf_gcr_}} {
    set block [ord::get_db_block]
    set name $prefix[incr ::clock_buffer_count]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block clknet_gcr_$::clock_buffer_count]
    $output setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setSourceType TIMING
    $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $inst setPlacementStatus PLACED
    return $inst
}

# The fabric gate's branch: its head on the root net, and that head's pin there
proc fabric_branch {} {
    global fabric_clock_gate root_net
    set head $fabric_clock_gate
    set iterm [$fabric_clock_gate findITerm CLK]
    while {[$iterm getNet] ne $root_net} {
        foreach term [[$iterm getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set head [$term getInst]
            }
        }
        set iterm [$head findITerm A]
    }
    return [list $head $iterm]
}

proc fabric_offset {} {
    lassign [::clock_arrival::measure fabric_clk] name pins means
    set fabric [mean [lmap {pin corners} $pins {expr {[dict get $corners slow] * 1e9}}]]
    return [expr {[mean [dict values [register_arrivals slow]]] - $fabric}]
}

# Clock figures at one corner: the register tree, the SRAM clock against the
# accumulation slices, and the tiles' pins with their views' latency
proc report_clock_tree {corner file} {
    global tile_clock_latency
    set arrivals [register_arrivals $corner]
    set all [dict values $arrivals]
    set slice {}
    set capture {}
    dict for {pin time} $arrivals {
        set name [get_full_name $pin]
        if {[string match u_accum.g_slice* $name]} {
            lappend slice $time
        } elseif {[string match u_bin_buffer.g_buffer*capture* $name]} {
            lappend capture $time
        }
    }
    set sram {}
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $::sram_master} {
            foreach pin {A_CLK B_CLK} {
                lappend sram [clock_arrival [get_pins [$inst getName]/$pin] $corner]
            }
        } elseif {$master eq $::tile_master} {
            lappend tiles [$inst getName] [clock_arrival [get_pins [$inst getName]/clk] $corner]
        }
    }
    set lines [list \
        [format "%s corner, clk, rise arrival in ns" $corner] \
        [format "  registers %d: mean %.3f, min %.3f, max %.3f, spread %.3f" [llength $all] \
            [mean $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]] \
        [format "  accumulation slice registers %d: mean %.3f, min %.3f, max %.3f" [llength $slice] \
            [mean $slice] [tcl::mathfunc::min {*}$slice] [tcl::mathfunc::max {*}$slice]] \
        [format "  DOUT capture registers %d: mean %.3f" [llength $capture] [mean $capture]] \
        [format "  SRAM clock pins %d: mean %.3f, min %.3f, max %.3f, ahead of the slices by %.3f" \
            [llength $sram] [mean $sram] [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram] \
            [expr {[mean $slice] - [mean $sram]}]]]
    set latency [dict get $tile_clock_latency $corner]
    foreach {name time} $tiles {
        lappend lines [format "  %s clk pin %.3f, with the view's latency %.3f: %.3f, %+.3f against the register mean" \
            $name $time $latency [expr {$time + $latency}] [expr {$time + $latency - [mean $all]}]]
    }
    set channel [open $file w]
    foreach line $lines {
        puts $line
        puts $channel $line
    }
    close $channel
}

# Latency of the tile's own tree as its view states it (max_clock_tree_path
# of the rising edge on clk), one value a corner
proc read_tile_clock_latency {} {
    global tile_clock_latency corner_libraries
    set tile_clock_latency {}
    dict for {corner files} $corner_libraries {
        set channel [open [lindex $files 2]]
        set text [read $channel]
        close $channel
        if {![regexp {pin\("clk"\)\s*\{.*?timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} \
                $text -> latency]} {
            error "no max_clock_tree_path on clk in [lindex $files 2]"
        }
        dict set tile_clock_latency $corner $latency
    }
}

# Worst setup and hold slack and setup TNS at one corner, in ns
proc corner_slack {corner} {
    set scene [sta::find_scene $corner]
    return [list \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}

proc report_corner_slack {label corner} {
    lassign [corner_slack $corner] wns tns hold
    puts [format "%s, %s corner: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $label $corner $wns $tns $hold]
}

# Splits every clock net of more than 8 loads into groups of 8 along x, each
# behind a buffer, because the kit's fanout limit binds the tree too and the
# builder exceeds it at a buffer distance this long.
proc split_clock_nets {} {
    set split 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads [clock_net_loads $net]
        if {[llength $loads] <= 8} continue
        set by_x [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] 1]}]]
        set groups [expr {int(ceil([llength $by_x] / 8.0))}]
        set size [expr {int(ceil(double([llength $by_x]) / $groups))}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $by_x [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            insert_clock_buffer $net [lmap entry $members {lindex $entry 0}] $::clock_branch_buffer
        }
        incr split
    }
    return $split
}

# Antenna diodes on a clock net are no loads for the fanout limit, as in
# sign-off.
proc clock_net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster $::antenna_cell]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc check_clock_fanout {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads [llength [clock_net_loads $net]]
        if {$loads > 8} {
            fail "clock net [$net getName] has $loads loads"
        }
    }
}

proc iterm_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock leaf buffers further than limit from the centroid of their
# registers' clock pins move to that centroid, so that the output net is
# short and the input net, which has one load, is long instead.
proc relocate_clock_leaves {limit} {
    set block [ord::get_db_block]
    set moved 0
    foreach net [$block getNets] {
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
        if {[[$inst getMaster] getName] ni $::clock_buffers} continue
        set x 0
        set y 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found load_x load_y
            incr x $load_x
            incr y $load_y
        }
        set x [expr {$x / [llength $loads]}]
        set y [expr {$y / [llength $loads]}]
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
        if {$distance <= $limit} continue
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        puts [format "clock leaf %s moved %.0f um to its %d registers" [$inst getName] $distance [llength $loads]]
        incr moved
    }
    return $moved
}

# Clock buffers made by these stages are numbered on from the highest
# clkbuf_gcr_ in the database.
proc clock_buffer_start {} {
    set highest 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clk(buf|leaf)_gcr_(\d+)$} [$inst getName] -> kind number]} {
            set highest [expr {max($highest, $number)}]
        }
    }
    return $highest
}

# Worst clock slew at the register clock pins of each leaf net, by driver
proc leaf_clock_slews {} {
    set slews {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [[$driver getMaster] getName] ni [concat $::clock_buffers $::clock_delay_buffer]} continue
        set worst 0
        set leaf 0
        foreach iterm [clock_net_loads $net] {
            if {[[$iterm getMTerm] getName] ni {CLK GATE_CLK}} continue
            set leaf 1
            set worst [expr {max($worst, [get_property [iterm_pin $iterm] slew_max])}]
        }
        if {$leaf} {
            dict set slews $driver $worst
        }
    }
    return $slews
}

proc slow_clock_leaves {limit} {
    set slow {}
    dict for {driver slew} [leaf_clock_slews] {
        if {$slew > $limit} {
            lappend slow $driver
        }
    }
    return $slow
}

# A leaf buffer is sized up a step, and a leaf on the largest buffer has its
# loads split between it and a second buffer, by x.
proc strengthen_clock_leaf {inst} {
    set sizes [list $::clock_delay_buffer {*}$::clock_buffers]
    set step [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$step < [llength $sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$step + 1}]]]
        return
    }
    set net [[$inst findITerm X] getNet]
    set by_x [lsort -integer -index 1 [lmap iterm [clock_net_loads $net] {list $iterm [lindex [$iterm getAvgXY] 1]}]]
    set half [lrange $by_x [expr {[llength $by_x] / 2}] end]
    if {[llength $half] == 0} return
    set input [[$inst findITerm A] getNet]
    set new [insert_clock_buffer $net [lmap entry $half {lindex $entry 0}] [[$inst getMaster] getName]]
    [$new findITerm A] disconnect
    [$new findITerm A] connect $input
}

# Clock slew at the register clock pins, worst leaves first
proc report_clock_slew {corner file} {
    set slews [lsort -real -decreasing -stride 2 -index 1 [leaf_clock_slews]]
    set channel [open $file w]
    puts $channel "$corner corner, worst register clock slew by leaf buffer (ns)"
    foreach {driver slew} [lrange $slews 0 39] {
        puts $channel [format "  %-40s %-14s %.3f" [$driver getName] [[$driver getMaster] getName] $slew]
    }
    close $channel
    puts [format "worst register clock slew at the %s corner: %.3f ns" $corner [lindex $slews 1]]
}
