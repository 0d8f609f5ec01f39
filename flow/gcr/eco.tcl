# gcr repair on the routed top, on its extracted parasitics, one corner and mode a session
#
# A pass is three sessions. ECO_STEP slow (first pass) or guard (second
# pass): weak drivers, slew, capacitance and setup at the slow corner. fast
# or hold: hold at the fast corner, functional constraints. shift or
# hold_shift: hold at the fast corner, shift constraints, and then the one
# detailed routing of the pass. The first two sessions legalize their cells
# and take the wires off the nets that they touched, and the third routes
# every net without wires. The second pass repairs only what the first
# pass's extraction still misses, and routes only if a net changed.
# ECO_INPUT and ECO_OUTPUT name the databases, ECO_SPEF the parasitics that
# were extracted from the last routed database at this session's corner. The
# database is never extracted in a session before the repair, because
# extraction drops the router's patches.

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir back_end.tcl]
source [file join $flow_dir parasitics.tcl]
source [file join $flow_dir edge_diodes.tcl]

# Margins of the slow repair
# Sign-off extracts the slow corner at 1.12 times the nominal capacitance that
# the flow uses. On the third pass the flow's routed setup slack of +0.337 ns
# came out at -0.133 ns there, on a path through nets with over 1 ns of slew,
# and 22 pins broke the capacitance limit that the flow's repair met.
set eco_electrical_margin 20
set eco_setup_margin 0.6

# Margin of the hold repairs
# Release 1.3's repair at 0.05 ns came out at +0.027 ns at sign-off's fast
# corner, and the release 1.4 target is +0.05 ns there.
set hold_margin 0.1

set step $::env(ECO_STEP)
if {$step ni {slow fast shift guard hold hold_shift}} {
    error "ECO_STEP is $step, not slow, fast, shift, guard, hold or hold_shift"
}
set corner [expr {$step in {slow guard} ? "slow" : "fast"}]
set mode [expr {$step in {shift hold_shift} ? "shift" : "func"}]
set routing [expr {$step in {shift hold_shift}}]
set first_pass [expr {$step in {slow fast shift}}]
set reports $::env(GCR_REPORTS)
set label eco_$step

read_db $::env(ECO_INPUT)
read_corner_views $corner
read_tile_clock_latency
# The parasitics come before the constraints, because the SDC picks the
# register nearest the mean clock arrival as the port budgets' reference pin
# when it is read. Read the other way round, the reference came from
# estimated clock wires: on the ninth pass's trial the hold step timed
# fb_in_data[13] into u_passthru.stage_a_data[13] against
# u_resolve.word_magnitude[24] (early arrival 1.889 ns) at +0.128 ns, and
# sign-off, which picks on its extraction, timed it against
# u_sequencer.job_bx[12] (1.655 ns) at -0.106 ns.
read_spef $::env(ECO_SPEF)
if {$mode eq "shift"} {
    set ::flow_sdc $flow_dir/flow_shift.sdc
}
read_tree_constraints
# Estimates for the nets that the stage makes or changes
# The routed nets take their extracted parasitics from ECO_SPEF. A net that
# the resizer creates, or whose pins it changes, is estimated again from the
# source of the last estimate, and with only the SPEF read there was none: on
# the clean run of the seventh pass the guard step's repair put sg13g2_buf_1
# cells (wire12875, wire12876, wire12878) on job broadcast nets that span
# three tiles (1,486 um), seeing no wire on them, and routed they drove up to
# 384 fF at sign-off's slow corner, against 300; its second session saw setup
# at +0.291 ns and routed at -0.071 ns. After each legalization every net is
# therefore estimated from placement, at the slow corner's calibrated wire
# values, the SPEF is read over that again, and the nets of every cell that
# this stage added, resized or moved are estimated once more where the
# legalizer put them. The full estimate also clears the resizer's record of
# the stage's own edits in odb, without which it refuses to start (EST-0104),
# and makes placement the source from which the resizer estimates the nets
# that it changes.
proc estimate_stage_nets {insts} {
    estimate_parasitics -placement
    read_spef $::env(ECO_SPEF)
    set nets [dict create]
    foreach net [unrouted_nets] {
        dict set nets [$net getName] [lindex [$net getITerms] 0]
    }
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $iterm
        }
    }
    dict for {name iterm} $nets {
        foreach net [get_nets -of_objects [iterm_pin $iterm]] {
            est::estimate_parasitic_net $net
        }
    }
    return [dict size $nets]
}
# Signal nets that an earlier session of the pass left without wires
proc unrouted_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend found $net
    }
    return $found
}
set block [ord::get_db_block]
set unrouted [unrouted_nets]
puts "$label: nets without wires from the pass's earlier sessions: [llength $unrouted]"
if {[llength $unrouted]} {
    estimate_stage_nets {}
}
set clock_buffer_count [clock_buffer_start]
report_corner_slack "$label, routed, before repair, scan_en free" $corner

# The tiles' registers against the top's, at the slow corner
# Each tile's clock pin arrival plus its view's latency, less the mean of the
# top's register arrivals, in ns
proc tile_clock_offsets {} {
    global tile_clock_latency
    set mean [mean [dict values [register_arrivals slow]]]
    set offsets {}
    foreach name $::tile_names {
        set iterm [[[ord::get_db_block] findInst $name] findITerm clk]
        set time [expr {[clock_arrival [iterm_pin $iterm] slow] + [dict get $tile_clock_latency slow]}]
        dict set offsets $name [expr {$time - $mean}]
        puts [format "%s registers at %.3f ns, %+.3f against the mean of %.3f ns" $name $time [expr {$time - $mean}] $mean]
    }
    return $offsets
}

# Mean clock arrival at the accumulation slice registers less the mean at
# the SRAM clock pins, each midway between early and late, and the SRAM
# clock pins
proc sram_lead {corner} {
    set slice {}
    dict for {pin time} [register_arrivals $corner] {
        if {[string match u_accum.g_slice* [get_full_name $pin]]} {
            lappend slice $time
        }
    }
    set sram_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master} {
            lappend sram_pins [$inst findITerm A_CLK] [$inst findITerm B_CLK]
        }
    }
    set sram_mean [mean [lmap iterm $sram_pins {clock_arrival [iterm_pin $iterm] $corner}]]
    return [list [expr {[mean $slice] - $sram_mean}] $sram_pins]
}

# The first name of prefix and a number that no instance or net of the
# database has yet. A later step or round adds cells of the kinds that an
# earlier one added, and odb makes no instance under a name that exists.
proc free_name {prefix} {
    global free_name_counts
    set block [ord::get_db_block]
    while {1} {
        dict incr free_name_counts $prefix
        set name $prefix[dict get $free_name_counts $prefix]
        if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} {
            return $name
        }
    }
}

# Pins and places of every signal net, to find the nets that the repair touched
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

# Global routes of the routed design, for the incremental router
set ::env(MIN_ROUTING_LAYER) $signal_layer_min
set ::env(MAX_ROUTING_LAYER) $signal_layer_max
source $::env(PLATFORM_DIR)/fastroute.tcl
adjust_channel_routing
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set before [net_signatures]

# Legalizing only what the stage adds, resizes or moves
# Every instance placed as routed is LOCKED while the legalizer runs, and
# PLACED again after it. On the release run the fast repair's legalization
# shifted cells beside its 355 hold buffers, clock leaf buffers among them;
# their nets counted as moved, lost their wires, and routed again the input
# net of clkbuf_2_1__f_u_accum.entry_gclk took 0.948 ns at the fast corner,
# which left hold at -0.545 ns after a repair that had reached +0.052 ns.
set routed_places [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set routed_places [$inst getName] "[[$inst getMaster] getName]@[$inst getLocation]"
    }
}
proc legalize_new_cells {} {
    global routed_places
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $routed_places $name] && [$inst getPlacementStatus] eq "PLACED" &&
                [dict get $routed_places $name] eq "[[$inst getMaster] getName]@[$inst getLocation]"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set places [$inst getName] [$inst getLocation]
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # The resizer keeps no record of a move, nor of the stage's own edits in
    # odb, so the nets of every cell that this stage added, resized or moved
    # are estimated again where the legalizer put it.
    set moved 0
    set stage_cells {}
    dict for {name location} $places {
        set inst [[ord::get_db_block] findInst $name]
        lappend stage_cells $inst
        if {[$inst getLocation] ne $location} {
            incr moved
        }
    }
    set estimated [estimate_stage_nets $stage_cells]
    puts "legalized with [llength $locked] routed instances locked, $moved cells moved, $estimated nets estimated"
    return $moved
}
# The nets that earlier sessions of the pass left without wires are made
# again after the router starts, so that it routes them with the nets that
# this session changes. Reconnecting a pin was not enough for a net that an
# earlier session had created: on the trial of this pass 273 hold buffer
# outputs stayed open.
proc renew_net {net} {
    set block [ord::get_db_block]
    set name [$net getName]
    set fresh [odb::dbNet_create $block ${name}_renewed]
    $fresh setSigType [$net getSigType]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $fresh
        $inst setDoNotTouch $inst_held
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
    $fresh setDoNotTouch $held
    return $fresh
}
if {$routing} {
    global_route -start_incremental -allow_congestion
    set unrouted [lmap net $unrouted {renew_net $net}]
    if {[llength $unrouted]} {
        estimate_stage_nets {}
    }
}

# Weak drivers of long routed nets
# On the second pass one gate of the resolve drove a net that the detailed
# router had made long (0.29 pF, 2.8 ns of slew at the slow corner), and the
# resizer could neither size it up nor rebuild the net (RSZ-0075). Every
# driver whose slew at the slow corner is above eco_driver_slew gets a
# buffer right beside it, so that the long wire hangs on the buffer. At a
# limit of 1.0 ns this took 617 buffers, most on the pass-through and port
# nets, whose slews are within the kit's limits, and the detailed router
# then stalled above 20,000 violations; 2.0 ns takes ten. The tiles' outputs
# count too: each is driven by a sg13g2_buf_1 inside the tile, and after the
# seventh pass's fast step its nets into the accumulation slices reached
# 4.15 ns of slew at the slow corner.
# On a path short of the setup margin the limit is eco_critical_slew: on the
# clean run of the seventh pass the one path that missed setup at sign-off
# (-0.072 ns, u_resolve.word_magnitude[21] into cov_data[14]) went through a
# sg13g2_xnor2_1 that drove 530 um of wire to a buffer at 1.61 ns of slew
# (1.29 ns of delay), and the resizer could not rebuild that net (RSZ-0075).
set eco_driver_slew 2.0
set eco_critical_slew 1.0
set eco_driver_buffer sg13g2_buf_8
proc buffer_weak_drivers {limit buffer {critical_limit ""} {margin 0}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [iterm_pin $iterm]
            set slew [get_property $pin slew_max]
            set weak [expr {$slew > $limit}]
            if {!$weak && $critical_limit ne "" && $slew > $critical_limit} {
                set slack [get_property $pin slack_max]
                set weak [expr {$slack ne "INF" && $slack < $margin}]
            }
            if {$weak} {
                lassign [$iterm getAvgXY] ok x y
                lappend found [list $iterm $x $y $slew]
            }
        }
    }
    foreach entry $found {
        lassign $entry iterm x y slew
        puts [format "weak driver of %s, slew %.3f ns" [[$iterm getNet] getName] $slew]
    }
    return [buffer_drivers [lmap entry $found {lindex $entry 0}] $buffer]
}

# A buffer right beside each driver iterm, which then drives only the
# buffer, and the buffer the old net. insert_buffer crashed on the routed
# database, so the buffer is made in odb.
proc buffer_drivers {iterms buffer} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer]
    set count 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        set net [$iterm getNet]
        incr count
        set inst [odb::dbInst_create $block $master [free_name eco_driver_buffer_]]
        set new [odb::dbNet_create $block [free_name eco_driver_net_]]
        $iterm disconnect
        $iterm connect $new
        [$inst findITerm A] connect $new
        [$inst findITerm X] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts [format "buffer %s beside the driver of %s at %.1f %.1f um" [$inst getName] [$net getName] \
            [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    global_connect
    return $count
}

# Drivers near the capacitance limit
# The resizer's repair_design meets the limit by buffering along the net's
# estimated Steiner tree, and on a routed net that is longer than the tree it
# finds no buffer to add: on the trial of the eighth pass it counted 81 pins
# over the limit less its margin and changed none, and six stayed over at
# sign-off's slow corner (u_accum.g_slice[3].u_slice.fetch_contrib[3]$_DFF_P_/Q
# at 317 fF, hold12506/X at 313 fF, against 300). Each driver whose load,
# scaled to the slow corner, is above the fraction eco_cap_fraction of its
# limit becomes the next size of its kind whose limit holds the load with
# that margin, or, where there is none, gets a buffer beside it. At 0.95,
# the routing of the second pass on the first build of release 1.6 left
# three drivers up to 24% over the limit (fanout11167/X at 372 fF).
set eco_cap_fraction 0.85
proc read_capacitance_limits {} {
    global capacitance_limits
    set capacitance_limits [dict create]
    set channel [open $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    set cell ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
        } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
            dict set capacitance_limits $cell/$pin $limit
        }
    }
    close $channel
    if {[dict size $capacitance_limits] < 60} {
        error "read_capacitance_limits: only [dict size $capacitance_limits] output pin limits in the slow Liberty"
    }

    # SRAM outputs
    # The macro's read data buses have a limit of 64 fF. On the ninth pass's
    # trial, B_DOUT[2] of u_bin_buffer.g_buffer[1].g_row[2] drove 240 um to
    # its first buffer, 68.26 fF at sign-off's slow corner, and repair_design
    # left it. Such a pin gets a buffer beside it.
    set bus_limits [dict create]
    set channel [open $::env(PLATFORM_DIR)/lib/${::sram_master}_slow_1p08V_125C.lib]
    set bus ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*bus\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> bus]} {
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s\[]+)"?\s*\)} $line]} {
            set bus ""
        } elseif {$bus ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
            dict set bus_limits $bus $limit
        }
    }
    close $channel
    set sram_pins 0
    foreach mterm [[[ord::get_db] findMaster $::sram_master] getMTerms] {
        if {![regexp {^([^\[]+)\[} [$mterm getName] -> name] || ![dict exists $bus_limits $name]} continue
        if {[$mterm getIoType] ne "OUTPUT"} continue
        dict set capacitance_limits $::sram_master/[$mterm getName] [dict get $bus_limits $name]
        incr sram_pins
    }
    if {$sram_pins < 64} {
        error "read_capacitance_limits: only $sram_pins SRAM output pin limits"
    }
}
proc size_up_loaded_drivers {fraction scale buffer} {
    global capacitance_limits
    set block [ord::get_db_block]
    set scene [sta::find_scene $::corner]
    set db [ord::get_db]
    set sized 0
    set buffered {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set key [$master getName]/[[$iterm getMTerm] getName]
            if {![dict exists $capacitance_limits $key]} continue
            if {[string match *lgcp* [$master getName]]} continue
            set clock_load 0
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getName] in {CLK GATE_CLK}} {
                    set clock_load 1
                }
            }
            if {$clock_load} continue
            set limit [dict get $capacitance_limits $key]
            # find_pin takes the macro's bus pins (B_DOUT[2]) literally.
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "NULL"} {
                error "size_up_loaded_drivers: no timing pin for $key on [[$iterm getInst] getName]"
            }
            set load [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e12 * $scale}]
            if {$load <= $fraction * $limit} continue
            set choice ""
            if {[regexp {^(.*_)([0-9]+)$} [$master getName] -> stem size]} {
                set best 1e9
                foreach candidate [$db getLibs] {
                    foreach other [$candidate getMasters] {
                        set other_name [$other getName]
                        if {![string match ${stem}* $other_name]} continue
                        set other_size [string range $other_name [string length $stem] end]
                        if {![string is digit -strict $other_size]} continue
                        if {$other_size <= $size || $other_size >= $best} continue
                        set other_key [$other getName]/[[$iterm getMTerm] getName]
                        if {![dict exists $capacitance_limits $other_key]} continue
                        if {[lsearch -exact $::dont_use_cells [$other getName]] >= 0} continue
                        if {$load > $fraction * [dict get $capacitance_limits $other_key]} continue
                        set best $other_size
                        set choice $other
                    }
                }
            }
            # A cell that the floorplan placed FIRM (the pass-through
            # registers at their pins) stays as it is: the legalizer does not
            # move it, so a wider master would overlap its neighbour (on the
            # trial of the eighth pass u_passthru.stage_a_data[18] as
            # sg13g2_sdfrbpq_2 overlapped clkbuf_gcr_422, DPL-0033). It gets
            # a buffer beside it instead.
            if {[[$iterm getInst] getPlacementStatus] ne "PLACED"} {
                set choice ""
            }
            if {$choice ne ""} {
                puts [format "driver %s %s -> %s, load %.1f fF at the slow corner, limit %.0f fF" \
                    [[$iterm getInst] getName] [$master getName] [$choice getName] [expr {$load * 1000}] [expr {$limit * 1000}]]
                [$iterm getInst] swapMaster $choice
                incr sized
            } else {
                lappend buffered $iterm
            }
        }
    }
    set count [buffer_drivers $buffered $buffer]
    return "$sized sized up, $count buffered"
}

# Hold at the tiles' outputs
# The resizer stops (RSZ-0064) on a hold miss whose net runs from a tile
# output, directly or through buffers, into a top register. Each such
# register input that misses hold gets a chain of delay cells beside it,
# about 0.25 ns each at the fast corner, enough for the margin. On the third
# pass four register inputs missed by up to 0.031 ns at sign-off. Putting
# cells on all 136 inputs short of a derated margin left the detailed router
# with shorts, so only the inputs that miss get them.
set tile_delay_cell sg13g2_dlygate4sd3_1
proc delay_tile_loads {tiles margin cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set nets {}
    foreach name $tiles {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    set loads {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_master [[$load getInst] getMaster]
            if {[string match sg13g2_buf_* [$load_master getName]]} {
                set output [[$load getInst] findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
                continue
            }
            if {![$load_master isSequential]} continue
            set slack [get_property [iterm_pin $load] slack_min]
            if {$slack < 0} {
                lappend loads [list $load [expr {min(3, int(ceil(($margin - $slack) / 0.25)))}]]
            }
        }
    }
    set count 0
    foreach entry $loads {
        lassign $entry load cells
        lassign [$load getAvgXY] found x y
        for {set cell 0} {$cell < $cells} {incr cell} {
            set net [$load getNet]
            incr count
            set inst [odb::dbInst_create $block $master [free_name eco_tile_delay_]]
            set new [odb::dbNet_create $block [free_name eco_tile_delay_net_]]
            $load disconnect
            $load connect $new
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $new
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
    global_connect
    return "$count for [llength $loads] register inputs"
}

# Repair
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
read_capacitance_limits

# The second pass repairs only what the first pass's routed top misses:
# setup with scan_en low, a slew or capacitance pin, or an SRAM input within
# eco_sram_slew_fraction of its limit at the slow corner, and hold below
# hold_target at the fast corner in either mode. The flow's fast corner read
# hold up to 0.02 ns better than sign-off's, so the target keeps that.
set hold_target 0.07
set eco_sram_slew_fraction 0.9
set eco_sram_buffer sg13g2_buf_4
proc guard_needed {} {
    set_case_analysis 0 [get_ports scan_en]
    lassign [corner_slack slow] wns tns hold
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    set sram 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
            set slew [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
            if {$slew ne "INF" && $slew > $::eco_sram_slew_fraction * $::sram_slew_limit} {
                incr sram
            }
        }
    }
    unset_case_analysis [get_ports scan_en]
    puts [format "routed at the slow corner: setup %.3f ns, %d slew, %d capacitance and %d SRAM input pins over" \
        $wns $slews $caps $sram]
    return [expr {$wns < 0 || $slews > 0 || $caps > 0 || $sram > 0}]
}
# Clock on the routed top
# The clock stage balances the tree on global routes, before the signals are
# routed, and this stage adds and moves no clock cell. The slow step reports
# the tiles against the top's registers on the slow corner's extraction, as
# check-targets measures them, and the SRAM clock lead.

if {$step eq "slow"} {
    read_spef $::env(ECO_CLOCK_SPEF)
    tile_clock_offsets
    puts [format "%s: SRAM clock lead over the slice registers on the slow extraction: %.3f ns" \
        $label [lindex [sram_lead slow] 0]]
    read_spef $::env(ECO_SPEF)
    set_case_analysis 0 [get_ports scan_en]
    report_corner_slack "$label, routed, before repair, scan_en low" $corner
    puts "$label: weak drivers buffered: [buffer_weak_drivers $eco_driver_slew $eco_driver_buffer]"
    legalize_new_cells
    report_corner_slack "$label, drivers buffered, scan_en low" $corner
    unset_dont_touch $clock_gates
    repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
    set_dont_touch $clock_gates
    puts "$label: SRAM input drivers buffered: [buffer_sram_inputs $eco_sram_slew_fraction $eco_sram_buffer]"
    legalize_new_cells
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
    report_corner_slack "$label, after repair on routed parasitics, scan_en low" $corner
    unset_case_analysis [get_ports scan_en]
    # Hold at the slow corner
    # The leaves moved above change the registers' clock arrivals after the
    # hold stage. On the fifth pass the slow corner's hold went from -0.817 ns
    # routed (registers behind far leaves) to -0.303 ns after this stage, and
    # the fast stage, which loads only the fast corner, never saw it. Delay
    # added here also helps hold at the fast corner; the delay cells after
    # the tiles stay with the fast stage, since at this corner each costs
    # about twice the setup.
    repair_timing -hold -hold_margin $hold_margin
    report_corner_slack "$label, after hold repair on routed parasitics, scan_en free" $corner
} elseif {$step in {hold hold_shift} && [lindex [corner_slack fast] 2] >= $hold_target} {
    puts [format "%s: routed hold %.3f ns at the fast corner, no repair" $label [lindex [corner_slack fast] 2]]
} elseif {$step in {fast hold shift hold_shift}} {
    # Hold is repaired against the tiles' views as they are. Flat timing
    # (check-flat) showed registers that the tiles feed missing hold by more
    # than the views do, and two ways of covering that here failed: taking
    # the tiles' early delays at a fraction of the view's stopped the resizer
    # on the nets from a tile output straight into a register (RSZ-0064), and
    # delay cells on all 136 such register inputs left the detailed router at
    # 46 to 90 shorts on Metal4 and Metal5 for twenty iterations. Every such
    # net had to be routed again to its tile pin, which may be the cause;
    # that is not confirmed. Only the inputs that miss hold on the view now
    # get delay cells.
    puts "$label: delay cells after the tiles: [delay_tile_loads $tile_names $hold_margin $tile_delay_cell]"
    legalize_new_cells
    report_corner_slack "$label, delay cells after the tiles" $corner
    # Loads here are at the fast corner's 0.88 times nominal capacitance, and
    # the limit binds at the slow corner's 1.12 times. The drivers are sized
    # before the hold repair, so that it sees them, and once more after it,
    # for its own cells, with the hold repair again behind that.
    set fast_to_slow [expr {1.12 / 0.88}]
    foreach pass {1 2} {
        puts "$label: drivers near the capacitance limit:\
            [size_up_loaded_drivers $eco_cap_fraction $fast_to_slow $eco_driver_buffer]"
        legalize_new_cells
        repair_timing -hold -hold_margin $hold_margin
        report_corner_slack "$label, after repair pass $pass on routed parasitics, scan_en free" $corner
    }
} elseif {![guard_needed]} {
    puts "$label: routed setup, slew and capacitance met at the slow corner, no repair"
} else {
    # Guard at the slow corner
    # The fast step loads only the fast corner. On the release run its hold
    # buffers and the nets that it routed again left the slow corner at
    # -4.644 ns of setup (port buffers of the pass-through inputs, sg13g2_buf_1,
    # on routes up to 1.17 pF) and 48 capacitance and 108 slew misses; with
    # routed cells locked, a trial on the same database still left -0.797 ns
    # (a repair buffer sg13g2_buf_1 on 0.54 pF) and 9 slew and 6 capacitance
    # pins. This step buffers weak drivers (after the fast step of the
    # seventh pass's trial, 25 tile outputs drove over 2.0 ns of slew at the
    # slow corner) and repairs slew, capacitance and setup at the slow corner
    # once more, and holds routed cells as the others do. A stronger driver
    # makes its paths faster, so the hold step follows.
    set_case_analysis 0 [get_ports scan_en]
    puts "$label: weak drivers buffered: [buffer_weak_drivers $eco_driver_slew $eco_driver_buffer \
        $eco_critical_slew $eco_setup_margin]"
    legalize_new_cells
    # The repair runs again on what the legalizer moved, at most
    # eco_guard_passes times in all.
    set eco_guard_passes 3
    for {set pass 1} {$pass <= $eco_guard_passes} {incr pass} {
        unset_dont_touch $clock_gates
        repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
        set_dont_touch $clock_gates
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
        report_corner_slack "$label, after repair pass $pass, scan_en low" $corner
        puts "$label: slew and capacitance pins over after pass $pass:\
            [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
        if {[legalize_new_cells] == 0} break
    }
    puts "$label: drivers near the capacitance limit: [size_up_loaded_drivers $eco_cap_fraction 1.0 $eco_driver_buffer]"
    puts "$label: SRAM input drivers buffered: [buffer_sram_inputs $eco_sram_slew_fraction $eco_sram_buffer]"
    unset_case_analysis [get_ports scan_en]
}
# Antenna diodes beside the gates that this session put on the tiles' output
# nets (edge_diodes.tcl)
puts "$label: edge diodes added: [add_edge_diodes]"
legalize_new_cells
global_connect
if {[catch {check_placement -verbose -report_file_name $reports/${label}_legality.rpt} message]} {
    fail "check_placement: $message"
}

# The touched nets lose their wires. The pass's last session routes them.
set after [net_signatures]
set touched 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}

# Neighbours of the changed cells
# The pass's new and moved cells can take a routed neighbour's pin access:
# on the first trial of this pass the detailed router stopped on _14335_/A1
# with DRT-1231 (a pin without access point). If it stops so, every cell
# within margin um of a cell on an unrouted net, in the same row, loses the
# wires of its signal nets other than clocks, and the router starts again.
# Done on every routing, this rerouted about 800 nets in the second pass of
# the first build, and three drivers came out over the capacitance limit.
proc release_neighbours {margin} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set reach [expr {round($margin * $units)}]
    set step [expr {20 * $units}]
    set buckets [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        for {set x [expr {[$box xMin] / $step}]} {$x <= [$box xMax] / $step} {incr x} {
            dict lappend buckets [list $x [expr {[$box yMin] / $step}]] $inst
        }
    }
    set changed [dict create]
    foreach net [unrouted_nets] {
        foreach iterm [$net getITerms] {
            dict set changed [$iterm getInst] 1
        }
    }
    set released 0
    foreach inst [dict keys $changed] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $reach}]
        set x2 [expr {[$box xMax] + $reach}]
        for {set x [expr {$x1 / $step}]} {$x <= $x2 / $step} {incr x} {
            if {![dict exists $buckets [list $x [expr {[$box yMin] / $step}]]]} continue
            foreach other [dict get $buckets [list $x [expr {[$box yMin] / $step}]]] {
                set other_box [$other getBBox]
                if {[$other_box yMin] != [$box yMin] || [$other_box xMax] < $x1 || [$other_box xMin] > $x2} continue
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
                    set wire [$net getWire]
                    if {$wire eq "NULL"} continue
                    odb::dbWire_destroy $wire
                    renew_net $net
                    incr released
                }
            }
        }
    }
    return $released
}
set unrouted_now [llength [unrouted_nets]]
puts "$label: nets changed or moved: $touched, nets without wires: $unrouted_now"
if {!$routing} {
    check_clock_fanout
    check_macros
    check_supply_connections
    finish_stage $label $::env(ECO_OUTPUT)
    exit
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${label}_congestion.rpt

# Detailed routing
# The pass routes once when a net lost its wires. An antenna that it leaves
# gets rounds of diodes and routing, which the log counts as passes of their
# own. Diodes added on the global routes before the routing took a flop's
# SCD pin access on two trials, legalized or not (DRT-1231), and the router
# stopped.
set route_args [list -droute_end_iter $route_end_iteration -output_drc $reports/${label}_drc.rpt -verbose 1]
set passes 0
if {$unrouted_now > 0} {
    if {[catch {detailed_route {*}$route_args} message]} {
        # A pin without access point stops the router early. The nets of a
        # wider ring of neighbours lose their wires and it starts again.
        puts "$label: detailed routing stopped ($message)"
        global_route -start_incremental -allow_congestion
        puts "$label: neighbours' nets without wires: [release_neighbours 5.0]"
        global_route -end_incremental -allow_congestion -congestion_report_file $reports/${label}_congestion_retry.rpt
        if {[catch {detailed_route {*}$route_args} message]} {
            fail "detailed routing stopped again ($message)"
            finish_stage $label $::env(ECO_OUTPUT)
        }
    }
    incr passes
}
# The first pass takes none, because the second routes again anyway; the
# second takes up to three, as the stages before release 1.6 did.
set antenna_rounds [expr {$first_pass ? 0 : 3}]
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas_on_all_nets $antenna_cell -iterations 5 -ratio_margin 10 -allow_congestion
    global_connect
    detailed_route {*}$route_args
    incr passes
}
puts "$label: detailed routing passes: $passes"
set open_nets [llength [unrouted_nets]]
if {$open_nets > 0} {
    fail "$open_nets signal nets have no wires after routing"
}
puts "router violations: [drt::detailed_route_num_drvs]"
check_antennas -report_file $reports/${label}_antenna.rpt
puts "antenna violations: [ant::antenna_violation_count]"
edge_diode_misses
global_connect
check_clock_fanout
check_macros
check_supply_connections

finish_stage $label $::env(ECO_OUTPUT)

# Extracted timing, after the database is written (extraction drops the
# router's patches)
# The parasitics are extracted as the views and sign-off extract them: with
# the kit's via resistances, and the capacitance taken at 1.12 times nominal
# for the slow corner and 0.88 times for the fast one. The next pass reads
# the file of each session's corner.
write_corner_parasitics [file rootname $::env(ECO_OUTPUT)] {slow fast}
read_spef [file rootname $::env(ECO_OUTPUT)]_$corner.spef
report_corner_slack "$label, routed again, shift constraints" $corner
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > $reports/${label}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${label}_electrical.rpt
