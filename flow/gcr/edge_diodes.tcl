# Antenna diodes at the macros' edges
#
# OpenROAD's antenna check, which the flow and sign-off run, sees of a macro
# only what its LEF states. In the GDS a top wire into a macro pin also
# carries the macro's own metal and gates, and a diode or driver inside the
# macro protects that wire only from the metal on which it joins the net: a
# tile's input diode or output driver that joins its pin through an upper
# metal leaves the top's wires below that metal to the gates alone. The
# SRAM's LEF states some of its own wire on each input besides. check-antenna
# (scripts/check_antenna.sh) measures the ratios on the GDS.
#
# These pins therefore get an sg13g2_antennanp of their own beside them, on
# the top's side of the macro's edge, wherever the router takes the net:
# - every signal input of a tile,
# - every SRAM input that logic drives (a tied SRAM pin has a tie cell of its
#   own beside it from the floorplan, whose output diffusion is its diode),
# - every top gate that a tile output drives.
# The route stage adds them before global routing and again after its
# repair, each repair session of the routed top for the gates that it added
# on those nets, and the finish stage fails if a pin has none within
# edge_diode_reach um.

set edge_diode_master sg13g2_antennanp
set edge_diode_reach 20.0
set edge_diode_ties {sg13g2_tielo sg13g2_tiehi}

proc edge_diode_is_diode {iterm} {
    return [expr {[[[$iterm getInst] getMaster] getName] eq $::edge_diode_master}]
}

# The net's driver is a tie cell
proc edge_diode_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::edge_diode_ties} {
            return 1
        }
    }
    return 0
}

# The pins that need a diode beside them: a list of {iterm kind}, kind
# macro for a pin of a tile or an SRAM, cell for a top gate
proc edge_diode_pins {} {
    set block [ord::get_db_block]
    set pins {}
    set seen [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni [list $::tile_master $::sram_master]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                if {$master eq $::sram_master && [edge_diode_tied $net]} continue
                lappend pins [list $iterm macro]
                dict set seen [$iterm getId] 1
            }
        }
    }
    foreach name $::tile_names {
        foreach iterm [[$block findInst $name] getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal] || [edge_diode_is_diode $load]} continue
                if {[dict exists $seen [$load getId]]} continue
                if {[[[$load getInst] getMaster] isBlock]} continue
                lappend pins [list $load cell]
                dict set seen [$load getId] 1
            }
        }
    }
    return $pins
}

# Distance in um from the pin to the nearest diode on its net, or -1
proc edge_diode_distance {iterm} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    set best -1
    foreach other [[$iterm getNet] getITerms] {
        if {![edge_diode_is_diode $other]} continue
        lassign [$other getAvgXY] found_other other_x other_y
        set distance [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($units)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# A location for a new diode: just outside the macro's edge at a macro pin,
# or the gate's own cell's
proc edge_diode_location {iterm kind diode} {
    set inst [$iterm getInst]
    if {$kind eq "cell"} {
        return [$inst getLocation]
    }
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [$diode getWidth]
    set height [$diode getHeight]
    set sides [list \
        [list [expr {$y - [$box yMin]}] [expr {$x - $width / 2}] [expr {[$box yMin] - $height}]] \
        [list [expr {[$box yMax] - $y}] [expr {$x - $width / 2}] [$box yMax]] \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $width}] [expr {$y - $height / 2}]] \
        [list [expr {[$box xMax] - $x}] [$box xMax] [expr {$y - $height / 2}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] gap new_x new_y
    set core [[ord::get_db_block] getCoreArea]
    set new_x [expr {min(max($new_x, [$core xMin]), [$core xMax] - $width)}]
    set new_y [expr {min(max($new_y, [$core yMin]), [$core yMax] - $height)}]
    return [list $new_x $new_y]
}

# Adds a diode beside each pin that has none within edge_diode_reach um.
# The caller joins the supply nets and legalizes. Returns how many it added.
proc add_edge_diodes {} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster $::edge_diode_master]
    if {![info exists ::edge_diode_next]} {
        set ::edge_diode_next 0
    }
    set added 0
    foreach pin [edge_diode_pins] {
        lassign $pin iterm kind
        set distance [edge_diode_distance $iterm]
        if {$distance >= 0 && $distance <= $::edge_diode_reach} continue
        while {[$block findInst edge_diode_$::edge_diode_next] ne "NULL"} {
            incr ::edge_diode_next
        }
        set inst [odb::dbInst_create $block $diode edge_diode_$::edge_diode_next]
        set net [$iterm getNet]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$inst findITerm A] connect $net
        $net setDoNotTouch $held
        lassign [edge_diode_location $iterm $kind $diode] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr added
    }
    return $added
}

# The pins without a diode within edge_diode_reach um, as names, and a
# summary line
proc edge_diode_misses {} {
    set misses {}
    set count 0
    set farthest 0
    foreach pin [edge_diode_pins] {
        lassign $pin iterm kind
        incr count
        set distance [edge_diode_distance $iterm]
        if {$distance < 0 || $distance > $::edge_diode_reach} {
            lappend misses "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        } elseif {$distance > $farthest} {
            set farthest $distance
        }
    }
    puts [format "edge diodes: %d pins, %d without a diode within %.0f um, farthest diode that counts %.1f um" \
        $count [llength $misses] $::edge_diode_reach $farthest]
    return $misses
}

proc check_edge_diodes {} {
    set misses [edge_diode_misses]
    if {[llength $misses]} {
        fail "[llength $misses] macro-edge pins have no antenna diode within $::edge_diode_reach um: [lrange $misses 0 9]"
    }
}
