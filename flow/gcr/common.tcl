# Shared steps of the gcr stages

set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
set_thread_count $thread_count

set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# A stage that failed a check keeps its database under another name, so
# that make never takes it for a finished stage.
proc finish_stage {stage database} {
    global failures
    if {$failures > 0} {
        write_db [file rootname $database]_failed.odb
        puts "$stage: $failures check(s) failed"
        exit 1
    }
    write_db $database
    puts "$stage: checks passed"
}

# Slow-corner views of the cells, the bin buffer macro and the tile abstract
proc read_slow_views {} {
    read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $::env(PLATFORM_DIR)/lib/${::sram_master}_slow_1p08V_125C.lib
    read_liberty $::env(TILE_ABSTRACT)/gcr_tile_slow.lib
    set_dont_use $::dont_use_cells
}

# Any warning while the SDC is read means a constraint matched nothing or
# was dropped, so it fails the stage.
proc read_constraints {} {
    set sdc [expr {[info exists ::flow_sdc] ? $::flow_sdc : "$::flow_dir/flow.sdc"}]
    tee -quiet -variable sdc_log [list read_sdc $sdc]
    puts -nonewline $sdc_log
    foreach line [split $sdc_log "\n"] {
        if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
            fail "constraints: $line"
        }
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    calibrate_wire_rc
}

# Wire estimates against extraction
# On the routed fourth pass, nets of over 50 fF extracted at a median of 1.09
# times their placement estimate and 1.31 times their global route estimate
# (221 and 223 nets of a sample from the CTS database). The slow corner's
# estimates are scaled by these factors, so that repair before routing sees
# the wires that sign-off extracts. The fast corner keeps the kit's values,
# which overestimate short nets and so leave hold repair no less to do. The
# placement stages keep them too: placed with the scaled values, the fifth
# pass's top overflowed the global router by 5,428 over the upper macro row.
set rc_placement_scale 1.09
set rc_route_scale 1.31
proc calibrate_wire_rc {} {
    if {![info exists ::loaded_corners] || "slow" ni $::loaded_corners} {
        return
    }
    set corner {}
    if {[llength $::loaded_corners] > 1} {
        set corner [list -corner slow]
    }
    set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
    set text [read $channel]
    close $channel
    set layers 0
    foreach line [split $text "\n"] {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
            if {$layer eq "Metal1"} continue
            set_layer_rc -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $::rc_route_scale}] {*}$corner
            incr layers
        } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
            set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * $::rc_placement_scale}] {*}$corner
            incr layers
        }
    }
    if {$layers != 6} {
        error "calibrate_wire_rc: found $layers of the 6 layer and wire settings in setRC.tcl"
    }
}

# check_setup prints nothing on a clean design, except the list of
# unclocked register pins that the spare flops' tied clocks make. That list
# passes when it names spare flops' CLK pins only.
proc check_constraints {} {
    tee -quiet -variable setup_log {check_setup -verbose}
    puts -nonewline $setup_log
    set groups {}
    foreach line [split [string trim $setup_log] "\n"] {
        if {$line eq ""} continue
        if {[string match " *" $line] && [llength $groups]} {
            lset groups end end+1 $line
        } else {
            lappend groups [list $line]
        }
    }
    foreach group $groups {
        set members [lrange $group 1 end]
        if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} [lindex $group 0]] && [llength $members]
                && [llength [lsearch -all -not -regexp $members {^\s+spare_\d+_\w+/CLK$}]] == 0} {
            puts "check_setup: [llength $members] unclocked pins, all spare flops' clocks"
            continue
        }
        foreach line $group {
            fail "check_setup: $line"
        }
    }
}

# Every supply pin of every instance must be on a net after global_connect.
proc check_supply_connections {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} {
                    fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                }
                incr open
            }
        }
    }
    if {$open > 10} {
        fail "[expr {$open - 10}] more supply pins are not connected"
    }
}

# Blocks must lie inside the core, apart, and on the site and row grid.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set rows [$block getRows]
    set site [[lindex $rows 0] getSite]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks $inst
        }
    }
    foreach inst $blocks {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            fail "macro $name is not placed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 ||
            ([$box yMin] - [$core yMin]) % [$site getHeight] != 0 ||
            [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            fail "macro $name is off the site grid at [microns [$box xMin]] [microns [$box yMin]]"
        }
        foreach other $blocks {
            if {$other eq $inst || [$other getName] < $name} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fail "macros $name and [$other getName] overlap"
            }
        }
    }
}

# SRAM inputs near their slew limit
# The macro's Liberty measures slew between 30% and 70% and the cells' between
# 20% and 80%, so a macro pin sees 4/3 of its driver's slew. A minimum-size
# gate with slow inputs of its own then drove B_ADDR[6] of macro (0, 2) to
# 0.614 ns against 0.5952 at sign-off, and the resizer's slew margin left it.
# Every driver of a macro input whose slew is above fraction of the limit gets
# a buffer beside it, which then drives the macro pin alone.
proc buffer_sram_inputs {fraction master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set drivers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max]
            if {$slew eq "INF" || $slew <= $fraction * $::sram_slew_limit} continue
            foreach term [[$iterm getNet] getITerms] {
                if {[$term isOutputSignal] && $term ni $drivers} {
                    puts [format "SRAM input %s/%s at %.3f ns, driven by %s" [$inst getName] \
                        [[$iterm getMTerm] getName] $slew [[$term getInst] getName]]
                    lappend drivers $term
                }
            }
        }
    }
    set count 0
    foreach driver $drivers {
        set net [$driver getNet]
        set name sram_input_buffer_[$net getId]
        set inst [odb::dbInst_create $block $master $name]
        set new [odb::dbNet_create $block ${name}_in]
        $driver disconnect
        $driver connect $new
        [$inst findITerm A] connect $new
        [$inst findITerm X] connect $net
        lassign [$driver getAvgXY] found x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr count
    }
    global_connect
    return $count
}

# Pins of the integrated top
# Every pin keeps the shape that it had in release 1.5, from the table that
# scripts/pin_table.py wrote. A port missing from the table, or a table row
# without its port, stops the stage.
proc place_recorded_pins {table} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set placed [dict create]
    set channel [open $table]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 6} {
            error "place_recorded_pins: cannot read '$line'"
        }
        lassign $line name layer_name x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "place_recorded_pins: no port $name"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
        dict set placed $name 1
    }
    close $channel
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $placed [$bterm getName]]} {
            error "place_recorded_pins: port [$bterm getName] is not in $table"
        }
    }
    puts "pins placed from $table: [dict size $placed]"
}

# Pins by edge
# The coverage pins sit below the middle gap of the lower row, where the
# resolve leaves the channel. The pass-through pins are fixed already.
proc place_io_pins {die_width} {
    global pins_north pins_south pin_layer_horizontal pin_layer_vertical
    set_io_pin_constraint -pin_names [get_ports $pins_north] -region top:*
    set cov_x1 [expr {$die_width / 2 - 300}]
    set cov_x2 [expr {$die_width / 2 + 300}]
    set_io_pin_constraint -pin_names [get_ports $pins_south] -region bottom:$cov_x1-$cov_x2
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# Interface pins by the logic that they serve
# Each bus takes a window of adjacent slots, bits in order from west to east,
# centred over the cells that its ports drive or load; a window that would
# overlap the previous one moves east. Fixed pins (clk, the tiles' chains)
# are placed first and their slots are kept free. All are Metal4 pins on the
# north or south edge, one slot every pin_slot_tracks tracks.
proc pin_slot_x {slot} {
    global pin_track_x0 pin_track_pitch
    return [expr {$pin_track_x0 + $slot * $pin_track_pitch}]
}

proc pin_slot {x} {
    global pin_track_x0 pin_track_pitch
    return [expr {int(round(($x - $pin_track_x0) / $pin_track_pitch))}]
}

proc place_edge_pin {name edge slot} {
    global pin_layer_vertical pins_taken pin_places
    set block [ord::get_db_block]
    if {[dict exists $pin_places $name]} {
        dict unset pins_taken {*}[dict get $pin_places $name]
    }
    set y [expr {$edge eq "north" ? [microns [[$block getDieArea] yMax]] : 0}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list [microns [pin_slot_x $slot]] $y] \
        -pin_size {0.2 0.72} -force_to_die_boundary
    dict set pins_taken $edge $slot $name
    dict set pin_places $name [list $edge $slot]
}

proc slot_free {edge slot} {
    global pins_taken pin_slot_tracks
    for {set k [expr {-$pin_slot_tracks + 1}]} {$k < $pin_slot_tracks} {incr k} {
        if {[dict exists $pins_taken $edge [expr {$slot + $k}]]} {
            return 0
        }
    }
    return 1
}

# Mean x of the cells on the ports' nets, in database units
proc port_cell_x {ports} {
    set block [ord::get_db_block]
    set xs {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
        }
    }
    if {[llength $xs] == 0} {
        error "no placed cell on the nets of [lindex $ports 0] and the rest of its group"
    }
    return [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
}

# Places groups {name edge ports ?range?} in order of their centres, each
# window held within its range in um where one is given
proc place_pin_windows {groups} {
    global pin_slot_tracks pins_taken
    set block [ord::get_db_block]
    set edge_slots [pin_slot [expr {[[$block getDieArea] xMax] - 2 * [dbu 1.0]}]]
    set windows {}
    foreach group $groups {
        lassign $group name edge ports range
        set centre [port_cell_x $ports]
        if {$range ne ""} {
            lassign $range low high
            set half [expr {([llength $ports] - 1) * $pin_slot_tracks * $::pin_track_pitch / 2}]
            set centre [expr {min(max($centre, [dbu $low] + $half), [dbu $high] - $half)}]
        }
        lappend windows [list $name $edge $ports $centre]
    }
    set last [dict create north -1000 south -1000]
    foreach window [lsort -real -index 3 $windows] {
        lassign $window name edge ports centre
        set count [llength $ports]
        set slot [expr {[pin_slot $centre] - ($count - 1) * $pin_slot_tracks / 2}]
        set slot [expr {max($slot, [dict get $last $edge] + $pin_slot_tracks, $pin_slot_tracks)}]
        set first {}
        foreach port $ports {
            while {![slot_free $edge $slot]} {
                incr slot
            }
            if {$slot > $edge_slots} {
                error "pin window $name runs past the east end of the $edge edge"
            }
            place_edge_pin $port $edge $slot
            if {$first eq ""} {
                set first $slot
            }
            dict set last $edge $slot
            incr slot $pin_slot_tracks
        }
        puts [format "pin window %s: %d pins on the %s edge from x %.2f to %.2f um, cells at %.2f um" \
            $name $count $edge [microns [pin_slot_x $first]] [microns [pin_slot_x [dict get $last $edge]]] [microns $centre]]
    }
}

# Ports of a bus in bit order
proc bus_ports {name width} {
    set ports {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend ports "$name\[$bit\]"
    }
    return $ports
}

proc place_interface_pins {} {
    global pin_track_x0 pin_track_pitch pins_taken pin_places pin_layer_vertical
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_vertical]]
    set tracks [$grid getGridX]
    set pin_track_x0 [lindex $tracks 0]
    set pin_track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set pins_taken [dict create north {} south {}]
    set pin_places {}

    # Clock at the middle of the north edge, over the channel between the
    # middle tiles, where the tree's root buffer sits below it
    set die_x [microns [[$block getDieArea] xMax]]
    place_edge_pin clk north [pin_slot [dbu [expr {$die_x / 2}]]]

    # Tile chains, each port over its tile pin
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::tile_master} {
                lassign [$iterm getAvgXY] found x y
                set slot [pin_slot $x]
                while {![slot_free north $slot]} {
                    incr slot
                }
                place_edge_pin $name north $slot
            }
        }
    }

    # The top's own chains are stitched after placement, and their ports
    # wait beside scan_en until place_chain_pins moves them.
    set top_chains {}
    foreach chain [concat $::core_chains $::fabric_chain] {
        lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    }

    set axi {s_axil_aresetn s_axil_awvalid s_axil_awready}
    lappend axi {*}[bus_ports s_axil_awaddr 8] s_axil_wvalid s_axil_wready
    lappend axi {*}[bus_ports s_axil_wdata 32] {*}[bus_ports s_axil_wstrb 4] s_axil_bvalid s_axil_bready
    lappend axi {*}[bus_ports s_axil_bresp 2] s_axil_arvalid s_axil_arready {*}[bus_ports s_axil_araddr 8]
    lappend axi s_axil_rvalid s_axil_rready {*}[bus_ports s_axil_rdata 32] {*}[bus_ports s_axil_rresp 2]
    place_pin_windows [list \
        [list segment north [list seg_valid seg_ready {*}[bus_ports seg_data 112]]] \
        [list register north $axi] \
        [list phase north fabric_phase] \
        [list reset north rst_n] \
        [list scan north [concat scan_en $top_chains]] \
        [list coverage south [list cov_valid cov_ready {*}[bus_ports cov_data 64]] \
            [list [expr {$die_x / 2 - $::output_window / 2}] [expr {$die_x / 2 + $::output_window / 2}]]]]
}

# Top chains' ports over the chains' ends
proc place_chain_pins {chains} {
    set block [ord::get_db_block]
    foreach chain $chains {
        foreach direction {in out} {
            set name "scan_$direction\[$chain\]"
            set x [port_cell_x [list $name]]
            set slot [pin_slot $x]
            while {![slot_free north $slot]} {
                incr slot
            }
            place_edge_pin $name north $slot
        }
    }
}

# A cell moved to the centroid of the pins that it serves
proc move_to_loads {inst loads} {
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

proc check_supply_grid {args} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$args} message]} {
            fail "power grid $net: $message"
        }
    }
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
