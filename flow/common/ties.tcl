# Shared tie cells, for both levels

# Loads split along their longer extent until a group has at most fanout
# loads within span um (half perimeter). The split leaves whole groups of
# fanout loads on one side, since halving gave groups of five on average.
proc tie_groups {loads fanout span} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $units}]
    set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
    if {[llength $loads] <= $fanout && $width + $height <= $span} {
        return [list $loads]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap entry [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] $index]}]] {lindex $entry 0}]
    set groups [expr {([llength $sorted] + $fanout - 1) / $fanout}]
    set half [expr {$groups > 1 ? (($groups + 1) / 2) * $fanout : [llength $sorted] / 2}]
    return [concat [tie_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
        [tie_groups [lrange $sorted $half end] $fanout $span]]
}

proc count_ties {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Every tie cell of each kind is removed and its loads get new ones, at most
# fanout loads a cell. By name, the loads are taken in the order of their
# instance names, so that the bits of one register share; by place, they are
# grouped as tie_groups does and each cell goes to the centre of its loads.
# A tie net that also drives a port, and the loads of dont_touch cells, stay
# as they are.
proc share_ties {mode fanout {span 0}} {
    set block [ord::get_db_block]
    set before [count_ties]
    foreach {tie_master tie_pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
        set master [[ord::get_db] findMaster $tie_master]
        set loads {}
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $master} continue
            set net [[$inst findITerm $tie_pin] getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] > 0} continue
            set held 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
                    set held 1
                }
            }
            if {$held} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        if {![llength $loads]} continue

        if {$mode eq "name"} {
            set sorted [lsort -dictionary -index 0 [lmap iterm $loads {
                list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
            }]]
            set groups {}
            for {set first 0} {$first < [llength $sorted]} {incr first $fanout} {
                lappend groups [lmap entry [lrange $sorted $first [expr {$first + $fanout - 1}]] {lindex $entry 1}]
            }
        } else {
            set groups [tie_groups $loads $fanout $span]
        }

        set count 0
        foreach group $groups {
            incr count
            set name ${tie_master}_shared_$count
            while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
                append name _
            }
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$inst findITerm $tie_pin] connect $net
            foreach iterm $group {
                $iterm connect $net
            }
            if {$mode eq "place"} {
                set x 0
                set y 0
                foreach iterm $group {
                    lassign [$iterm getAvgXY] found load_x load_y
                    incr x $load_x
                    incr y $load_y
                }
                $inst setLocation [expr {$x / [llength $group] - [$master getWidth] / 2}] \
                    [expr {$y / [llength $group] - [$master getHeight] / 2}]
                $inst setPlacementStatus PLACED
            }
        }
    }
    set after [count_ties]
    puts "tie cells shared by $mode: $before before, $after after"
    return $after
}
