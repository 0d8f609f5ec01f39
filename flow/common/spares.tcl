# Spare cell groups, for both levels

set spare_group_cells {
    inv sg13g2_inv_2
    nand sg13g2_nand2_2
    nor sg13g2_nor2_2
    mux sg13g2_mux2_2
    aoi sg13g2_a21oi_2
    xor sg13g2_xor2_1
    flop_a sg13g2_sdfrbpq_1
    flop_b sg13g2_sdfrbpq_1
    high sg13g2_tiehi
    diode sg13g2_antennanp
}

# Cell area of one group in um2
proc spare_group_area {} {
    global spare_group_cells
    set area 0.0
    foreach {kind cell} $spare_group_cells {
        set master [[ord::get_db] findMaster $cell]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    return $area
}

proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

# One group at each point (x y in um), its cells side by side in one row
# from the point. Every input goes to one tie-low cell, which the tie sharing
# then replaces, and every output stays open. The group's own tie-high cell
# and diode are for the ECO that uses it.
proc insert_spares {points {group_cells ""}} {
    if {$group_cells eq ""} {
        set group_cells $::spare_group_cells
    }
    set block [ord::get_db_block]
    set db [ord::get_db]
    set units [$block getDbUnitsPerMicron]
    set tie [$db findMaster sg13g2_tielo]
    set group 0
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_} [$inst getName] -> index] && $index >= $group} {
            set group [expr {$index + 1}]
        }
    }
    set cells 0
    foreach point $points {
        lassign $point x y
        set x [expr {round($x * $units)}]
        set y [expr {round($y * $units)}]
        set tie_inst [odb::dbInst_create $block $tie spare_${group}_tie]
        set tie_net [odb::dbNet_create $block spare_${group}_tie_net]
        [$tie_inst findITerm L_LO] connect $tie_net
        $tie_inst setLocation $x $y
        $tie_inst setPlacementStatus PLACED
        set x [expr {$x + [$tie getWidth]}]
        foreach {kind cell} $group_cells {
            set master [$db findMaster $cell]
            if {$master eq "NULL"} {
                error "insert_spares: no cell $cell"
            }
            set inst [odb::dbInst_create $block $master spare_${group}_$kind]
            foreach iterm [$inst getITerms] {
                if {$kind ne "diode" && [$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
            incr cells
        }
        incr group
    }
    global_connect
    puts "spares: $group groups, $cells cells"
    return $cells
}

# The gates of every group are dont_touch. The flops stay free, because the
# clock tree builder stops on a dont_touch flop (ODB-0370).
proc hold_spares {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare $inst] && ![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
}

# Legal spares stay where they are, so that later legalizations and repairs
# leave the spread as measured.
proc fix_spares {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare $inst]} {
            $inst setPlacementStatus FIRM
        }
    }
}

# Centre of each group, in dbu
proc spare_centres {} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
        set box [$inst getBBox]
        dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set centres {}
    dict for {group places} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
        lappend centres [list $x $y]
    }
    return $centres
}

# Groups for the cells that repair put farther than reach um from every
# group, each at the first such cell, before legalization
proc cover_with_spares {reach group_cells} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set centres [spare_centres]
    set points {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_spare $inst] || [string match *tap* [$master getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set covered 0
        foreach centre $centres {
            if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) <= $reach * $units} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend centres [list $x $y]
            lappend points [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
        }
    }
    if {[llength $points]} {
        insert_spares $points $group_cells
    }
    return [llength $points]
}

# Largest distance in um from a standard cell (not a spare, tap or filler)
# to the nearest group centre, and the count of cells beyond limit um
proc spare_reach {limit {cells ""}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set centres [spare_centres]
    if {![llength $centres]} {
        error "spare_reach: no spare groups"
    }
    if {$cells eq ""} {
        set cells [$block getInsts]
    }
    set worst 0.0
    set worst_name ""
    set beyond 0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_spare $inst] || [string match *fill* [$master getName]]
            || [string match *tap* [$master getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest 1e18
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        set nearest [expr {$nearest / $units}]
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name [$inst getName]
        }
        if {$nearest > $limit} {
            incr beyond
        }
    }
    puts [format "spares: %d groups, farthest cell %s at %.1f um, %d cells beyond %.0f um" \
        [llength $centres] $worst_name $worst $beyond $limit]
    return [list $worst $beyond]
}
