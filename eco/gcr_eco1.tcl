# ECO 1 on release 1.4's final top: SLVERR on unmapped addresses, ID 0x47435202
#
# ECO1_STEP edit: the new logic by query on release 1.4's final database, its
# placement in filler sites, and hold repair with the functional constraints
# at the fast corner.
# ECO1_STEP route: hold repair with the shift constraints at the fast corner,
# then incremental global routing and one detailed routing run of the nets
# that either step changed.
# ECO1_INPUT and ECO1_OUTPUT name the databases, ECO1_SPEF the fast corner's
# parasitics of release 1.4's final top. Every instance of the input keeps
# its place; filler cells give way where a new cell goes.

source flow/gcr/common.tcl
source [file join $flow_dir back_end.tcl]

set step $::env(ECO1_STEP)
if {$step ni {edit route}} {
    error "ECO1_STEP is $step, not edit or route"
}
set reports $::env(GCR_REPORTS)
set label eco1_$step

read_db $::env(ECO1_INPUT)
read_corner_views fast
read_tile_clock_latency
read_spef $::env(ECO1_SPEF)
if {$step eq "edit"} {
    read_tree_constraints
} else {
    # The shift SDC picks its reference register when it is read, so the
    # parasitics come first, as in the functional case.
    set ::clock_tree_built 1
    tee -quiet -variable sdc_log {read_sdc constraints/gcr_shift.sdc}
    puts -nonewline $sdc_log
    foreach line [split $sdc_log "\n"] {
        if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
            fail "constraints: $line"
        }
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    calibrate_wire_rc
    estimate_clock_wires
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]
report_corner_slack "$label, before" fast

# Queries
# Each query must find exactly one object, so that a renamed net or a
# rebuilt database stops the stage rather than wiring the wrong pin.
proc only {what items} {
    if {[llength $items] != 1} {
        error "$what: [llength $items] matches, expected one"
    }
    return [lindex $items 0]
}
proc find_instances {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
proc register {name} {
    set pattern [string map {[ {\\\[} ] {\\\]}} $name]
    set found {}
    foreach inst [find_instances "$pattern\$_*"] {
        if {[[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    return [only "register $name" $found]
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}
proc driver {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return [only "driver of [$net getName]" $found]
}
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

# Word address bits of the read address, after the input buffers
proc read_word_bits {} {
    set bits {}
    for {set bit 2} {$bit < 8} {incr bit} {
        set net [port_net "s_axil_araddr\[$bit\]"]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set buffer [[only "load of s_axil_araddr\[$bit\]" $loads] getInst]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            error "s_axil_araddr\[$bit\] feeds [$buffer getName], not an input buffer"
        }
        lappend bits [pin_net $buffer X]
    }
    return $bits
}

# The net in front of an output port's buffer or hold delay cell
proc output_source {name} {
    set buffer [[driver [port_net $name]] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] &&
            ![string match sg13g2_dlygate* [[$buffer getMaster] getName]]} {
        error "$name is driven by [$buffer getName], not an output buffer"
    }
    return [pin_net $buffer A]
}

# The tie cell that drives a response bit, alone
proc response_tie {name} {
    set net [port_net $name]
    set tie [[driver $net] getInst]
    if {[[$tie getMaster] getName] ne "sg13g2_tielo" || [llength [$net getITerms]] != 1} {
        error "$name is not driven by a tie cell of its own"
    }
    return $tie
}

# Filler sites
# New cells go into runs of filler cells in a row, the closest run to the
# logic that they connect to. The fillers under a new cell are removed, and
# what is left of the run is filled again after routing.
set fill_pattern sg13g2_fill_*
set rows [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [list $x [[$row getSite] getWidth] [[$row getSite] getHeight] [$row getOrient]]
}
set row_pitch [lindex [dict get $rows [lindex [dict keys $rows] 0]] 2]
set free_sites [dict create]
foreach inst [$block getInsts] {
    if {[string match $fill_pattern [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend free_sites $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
}
set removed_fillers 0

proc free_runs {y} {
    global free_sites
    if {![dict exists $free_sites $y]} {
        return {}
    }
    set runs {}
    set start ""
    foreach entry [lsort -integer -index 0 [dict get $free_sites $y]] {
        lassign $entry left right
        if {$start ne "" && $left == $end} {
            set end $right
            continue
        }
        if {$start ne ""} {
            lappend runs [list $start $end]
        }
        set start $left
        set end $right
    }
    if {$start ne ""} {
        lappend runs [list $start $end]
    }
    return $runs
}

proc place_in_fill {inst x y} {
    global rows row_pitch free_sites removed_fillers units
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_distance 1e18
    set search [expr {40 * $row_pitch}]
    dict for {row_y row} $rows {
        if {abs($row_y - $y) > $search} continue
        lassign $row origin site
        foreach run [free_runs $row_y] {
            lassign $run left right
            if {$right - $left < $width} continue
            set place [expr {$x - $width / 2}]
            set place [expr {$origin + round(double($place - $origin) / $site) * $site}]
            set place [expr {max($left, min($right - $width, $place))}]
            set distance [expr {abs($place + $width / 2 - $x) + abs($row_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $place $row_y]
            }
        }
    }
    if {$best eq ""} {
        error "no filler run for [$inst getName] near [expr {$x / $units}] [expr {$y / $units}] um"
    }
    lassign $best place row_y
    set left_over {}
    foreach entry [dict get $free_sites $row_y] {
        lassign $entry left right filler
        if {$right <= $place || $left >= $place + $width} {
            lappend left_over $entry
            continue
        }
        if {$filler ne ""} {
            odb::dbInst_destroy $filler
            incr removed_fillers
        }
        if {$left < $place} {
            lappend left_over [list $left $place ""]
        }
        if {$right > $place + $width} {
            lappend left_over [list [expr {$place + $width}] $right ""]
        }
    }
    dict set free_sites $row_y $left_over
    $inst setOrient [lindex [dict get $rows $row_y] 3]
    $inst setLocation $place $row_y
    $inst setPlacementStatus PLACED
    puts [format "placed %s (%s) at %.2f %.2f um, %.1f um from its logic" [$inst getName] \
        [[$inst getMaster] getName] [expr {double($place) / $units}] [expr {double($row_y) / $units}] \
        [expr {double($best_distance) / $units}]]
}

# A removed cell's sites join the free runs of its row
proc free_cell {inst} {
    global free_sites
    lassign [$inst getLocation] x y
    dict lappend free_sites $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] ""]
    odb::dbInst_destroy $inst
}

proc new_cell {master name} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot make $name ($master)"
    }
    return $inst
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "cannot make net $name"
    }
    return $net
}
proc connect {inst pins} {
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
}
proc centre {items} {
    set xs {}
    set ys {}
    foreach item $items {
        set box [$item getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
}

# Pins and places of every signal net, to find the nets that the step changed
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Estimates for the nets of the new cells
# Routed nets keep their extracted parasitics. A net that this stage makes,
# or whose pins it changes, is estimated from placement.
proc estimate_new_nets {names} {
    estimate_parasitics -placement
    read_spef $::env(ECO1_SPEF)
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            foreach sta_net [get_nets -of_objects [iterm_pin $iterm]] {
                est::estimate_parasitic_net $sta_net
            }
            break
        }
    }
}

# Hold repair at the fast corner, its new cells placed in filler runs where
# the resizer put them
# The functional margin is the release flow's, which gave +0.097 ns at
# sign-off. The shift margin of 0.08 ns takes in the s_axil_rdata outputs
# that release 1.4 left at +0.026 to +0.05 ns there (16 endpoints at the
# flow's timing), and leaves the scan paths at 0.08 to 0.1 ns alone.
set hold_margins {edit 0.1 route 0.08}
proc repair_hold {margin} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] 1
    }
    repair_timing -hold -hold_margin $margin -skip_gate_cloning -skip_pin_swap
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
        }
    }
    foreach inst $added {
        lassign [$inst getLocation] x y
        place_in_fill $inst [expr {$x + [[$inst getMaster] getWidth] / 2}] $y
    }
    return [llength $added]
}

set routed_places [dict create]
foreach inst [$block getInsts] {
    dict set routed_places [$inst getName] "[[$inst getMaster] getName]@[$inst getLocation]/[$inst getOrient]"
}
set before [net_signatures]

# Incremental global routing
# Each step routes the nets that it changes globally. The router takes only
# nets whose pins change between the start and the end of its incremental
# mode in one session, so the edit step's new nets get their global routes in
# the edit step, and the route step's detailed routing run takes both.
set ::env(MIN_ROUTING_LAYER) $signal_layer_min
set ::env(MAX_ROUTING_LAYER) $signal_layer_max
source $::env(PLATFORM_DIR)/fastroute.tcl
adjust_channel_routing
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
global_route -start_incremental -allow_congestion

if {$step eq "edit"} {
    # Objects of release 1.4
    set read_bits [read_word_bits]
    set write_bits {}
    for {set bit 0} {$bit < 6} {incr bit} {
        lappend write_bits [pin_net [register "u_regs.aw_word\[$bit\]"] Q]
    }
    set rvalid [output_source s_axil_rvalid]
    set bvalid [output_source s_axil_bvalid]
    set rdata0 [register "u_regs.s_axil_rdata\[0\]"]
    set rdata1 [register "u_regs.s_axil_rdata\[1\]"]
    set bresp_tie [response_tie "s_axil_bresp\[1\]"]
    set rresp_tie [response_tie "s_axil_rresp\[1\]"]
    foreach name {s_axil_bresp[0] s_axil_rresp[0]} {
        set tie [response_tie $name]
        puts "$name stays on [$tie getName]"
    }
    set rresp_pin [[port_net "s_axil_rresp\[1\]"] getBTerms]
    set bresp_pin [[port_net "s_axil_bresp\[1\]"] getBTerms]

    # The read response register goes beside the read data register that is
    # closest to the s_axil_rresp[1] pin, on that register's clock net, scan
    # enable and tie, and follows it in its scan chain.
    lassign [centre $rresp_pin] pin_x pin_y
    set neighbour ""
    set neighbour_distance 1e18
    for {set bit 0} {$bit < 32} {incr bit} {
        set inst [register "u_regs.s_axil_rdata\[$bit\]"]
        lassign [centre [list $inst]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $neighbour_distance} {
            set neighbour $inst
            set neighbour_distance $distance
        }
    }
    puts "read response register beside [$neighbour getName]"
    set neighbour_q [pin_net $neighbour Q]
    set next_scan {}
    foreach iterm [$neighbour_q getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend next_scan $iterm
        }
    }
    set next_scan [only "scan successor of [$neighbour getName]" $next_scan]
    set tie_net [pin_net $neighbour RESET_B]
    if {[[[[driver $tie_net] getInst] getMaster] getName] ne "sg13g2_tiehi"} {
        error "RESET_B of [$neighbour getName] is not tied high"
    }
    set r_unmapped [new_net u_regs.r_unmapped]
    set register [new_cell sg13g2_sdfrbpq_1 {u_regs.r_unmapped$_DFF_P_}]

    # Unmapped read decode: word address above 6
    lassign $read_bits a0 a1 a2 a3 a4 a5
    set read_low [new_net eco1_read_low_word]
    set read_unmapped [new_net eco1_read_unmapped]
    set gate_read_low [new_cell sg13g2_and3_1 eco1_read_low_word_and]
    set gate_read_unmapped [new_cell sg13g2_or4_1 eco1_read_unmapped_or]
    connect $gate_read_low [list A $a0 B $a1 C $a2 X $read_low]
    connect $gate_read_unmapped [list A $a3 B $a4 C $a5 D $read_low X $read_unmapped]
    connect $register [list CLK [pin_net $neighbour CLK] D $read_unmapped SCD $neighbour_q \
        SCE [pin_net $neighbour SCE] RESET_B $tie_net Q $r_unmapped]
    $next_scan disconnect
    $next_scan connect $r_unmapped

    # Read response: SLVERR only while rvalid is high, through an output
    # buffer in the tie cell's place like every other output
    set rresp_net [port_net "s_axil_rresp\[1\]"]
    lassign [centre [list $rresp_tie]] rresp_x rresp_y
    free_cell $rresp_tie
    set rresp_logic [new_net eco1_rresp]
    set gate_rresp [new_cell sg13g2_and2_1 eco1_rresp_and]
    set buffer_rresp [new_cell sg13g2_buf_1 eco1_rresp_output]
    connect $gate_rresp [list A $r_unmapped B $rvalid X $rresp_logic]
    connect $buffer_rresp [list A $rresp_logic X $rresp_net]

    # Write response: the held write address above 6, while bvalid is high
    lassign $write_bits w0 w1 w2 w3 w4 w5
    set write_low [new_net eco1_write_low_word]
    set write_unmapped [new_net eco1_write_unmapped]
    set gate_write_low [new_cell sg13g2_and3_1 eco1_write_low_word_and]
    set gate_write_unmapped [new_cell sg13g2_or4_1 eco1_write_unmapped_or]
    connect $gate_write_low [list A $w0 B $w1 C $w2 X $write_low]
    connect $gate_write_unmapped [list A $w3 B $w4 C $w5 D $write_low X $write_unmapped]
    set bresp_net [port_net "s_axil_bresp\[1\]"]
    lassign [centre [list $bresp_tie]] bresp_x bresp_y
    free_cell $bresp_tie
    set bresp_logic [new_net eco1_bresp]
    set gate_bresp [new_cell sg13g2_and2_1 eco1_bresp_and]
    set buffer_bresp [new_cell sg13g2_buf_1 eco1_bresp_output]
    connect $gate_bresp [list A $write_unmapped B $bvalid X $bresp_logic]
    connect $buffer_bresp [list A $bresp_logic X $bresp_net]

    # ID 0x47435202: at word address 6 the read data register clears bit 0
    # and sets bit 1 of what the read multiplexer gives.
    set id_high_zero [new_net eco1_id_high_zero]
    set id_word_n [new_net eco1_id_word_n]
    set gate_id_high [new_cell sg13g2_nor4_1 eco1_id_high_zero_nor]
    set gate_id_word [new_cell sg13g2_nand3_1 eco1_id_word_nand]
    connect $gate_id_high [list A $a5 B $a4 C $a3 D $a0 Y $id_high_zero]
    connect $gate_id_word [list A $id_high_zero B $a2 C $a1 Y $id_word_n]
    set rdata0_d [pin_net $rdata0 D]
    set rdata1_d [pin_net $rdata1 D]
    set rdata0_next [new_net eco1_rdata0_next]
    set rdata1_next [new_net eco1_rdata1_next]
    set gate_bit0 [new_cell sg13g2_and2_1 eco1_id_bit0_and]
    set gate_bit1 [new_cell sg13g2_nand2b_1 eco1_id_bit1_nand]
    [$rdata0 findITerm D] disconnect
    [$rdata1 findITerm D] disconnect
    connect $gate_bit0 [list A $rdata0_d B $id_word_n X $rdata0_next]
    connect $gate_bit1 [list A_N $rdata1_d B $id_word_n Y $rdata1_next]
    connect $rdata0 [list D $rdata0_next]
    connect $rdata1 [list D $rdata1_next]
    global_connect

    # Places beside the logic
    set input_buffers [lmap net [lrange $read_bits 0 end] {[driver $net] getInst}]
    set write_registers [lmap net $write_bits {[driver $net] getInst}]
    place_in_fill $register {*}[centre [list $neighbour]]
    place_in_fill $gate_read_low {*}[centre [concat $input_buffers [list $register]]]
    place_in_fill $gate_read_unmapped {*}[centre [list $gate_read_low $register]]
    place_in_fill $buffer_rresp $rresp_x $rresp_y
    place_in_fill $gate_rresp {*}[centre [list $register $buffer_rresp]]
    place_in_fill $gate_write_low {*}[centre $write_registers]
    place_in_fill $gate_write_unmapped {*}[centre [concat $write_registers [list $gate_write_low]]]
    place_in_fill $buffer_bresp $bresp_x $bresp_y
    place_in_fill $gate_bresp {*}[centre [list $gate_write_unmapped $buffer_bresp]]
    place_in_fill $gate_id_high {*}[centre [concat $input_buffers [list $rdata0 $rdata1]]]
    place_in_fill $gate_id_word {*}[centre [list $gate_id_high $rdata0 $rdata1]]
    place_in_fill $gate_bit0 {*}[centre [list $rdata0]]
    place_in_fill $gate_bit1 {*}[centre [list $rdata1]]

    set changed {}
    dict for {name pins} [net_signatures] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    estimate_new_nets $changed
    report_corner_slack "$label, logic added, functional" fast
    puts "$label: hold cells, functional: [repair_hold [dict get $hold_margins edit]]"
    report_corner_slack "$label, after hold repair, functional" fast
} else {
    # Nets that the edit step changed have global routes but no wires
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
    }
    puts "$label: [llength $unrouted] nets without wires"

    estimate_new_nets $unrouted

    report_corner_slack "$label, shift" fast
    puts "$label: hold cells, shift: [repair_hold [dict get $hold_margins route]]"
    report_corner_slack "$label, after hold repair, shift" fast
}

# Nothing of release 1.4 moved
global_connect
set moved 0
dict for {name place} $routed_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {"[[$inst getMaster] getName]@[$inst getLocation]/[$inst getOrient]" ne $place} {
        puts "moved or resized: $name"
        incr moved
    }
}
if {$moved > 0} {
    fail "$moved cells of the input moved or changed size"
}
puts "$label: filler cells removed: $removed_fillers"

# The changed nets lose their wires
set touched 0
dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "$label: net changed: $name"
    incr touched
}
puts "$label: nets changed: $touched"

global_route -end_incremental -allow_congestion -congestion_report_file $reports/${label}_congestion.rpt
if {$step eq "route"} {
    detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/${label}_drc.rpt -verbose 1
    puts "router violations: [drt::detailed_route_num_drvs]"
    if {[drt::detailed_route_num_drvs] > 0} {
        fail "[drt::detailed_route_num_drvs] router violations"
    }
    check_antennas -report_file $reports/${label}_antenna.rpt
    puts "antenna violations: [ant::antenna_violation_count]"
    if {[ant::antenna_violation_count] > 0} {
        fail "[ant::antenna_violation_count] antenna violations"
    }
    global_connect
    check_clock_fanout
    check_macros
    check_supply_connections
}
finish_stage $label $::env(ECO1_OUTPUT)
