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
    tee -quiet -variable sdc_log [list read_sdc $::flow_dir/flow.sdc]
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

# check_setup prints nothing on a clean design.
proc check_constraints {} {
    tee -quiet -variable setup_log {check_setup -verbose}
    puts -nonewline $setup_log
    foreach line [split [string trim $setup_log] "\n"] {
        if {$line ne ""} {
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
