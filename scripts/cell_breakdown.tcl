# Instances of one database by kind, with their count and area

set corners slow
source flow/common/views.tcl
read_db $::env(BREAKDOWN_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc buffer {master} {
    return [regexp {^sg13g2_(buf|inv)_} [$master getName]]
}

# Clock tree
# Every buffer or inverter that clk reaches through buffers, inverters and
# clock gates is part of the tree, whatever its name. The repair stages put
# buffers on the clock nets too (a wire buffer at the clk port).
set clock_tree [dict create]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "BREAKDOWN FAIL: [$block getName] has no connected clk port"
    exit 1
}
set nets [list [$port getNet]]
set visited [dict create]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[buffer $master]} {
            dict set clock_tree [$inst getName] 1
        } elseif {![string match *lgcp* [$master getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}

# Names that the repair steps give their buffers
# input and output are the port buffers, and eco_driver_buffer comes from the
# top's ECO stage.
set repair_prefixes {
    rebuffer split wire buffer hold input output place fanout load_slew max_cap gain clone
    eco_driver_buffer
}
set repair_pattern "^([join $repair_prefixes |])\[_0-9\]"

proc kind {inst} {
    global clock_tree repair_pattern
    set master [$inst getMaster]
    set cell [$master getName]
    set name [plain [$inst getName]]
    set leaf [lindex [split $name /] end]
    if {[$master isBlock]} {
        return "macro $cell"
    }
    switch -glob -- [$master getType] {
        CORE_SPACER - CORE_WELLTAP - ENDCAP* {
            return "fill, tap and decap"
        }
        CORE_ANTENNACELL {
            return "antenna diodes"
        }
    }
    if {[regexp {^sg13g2_tie(hi|lo)} $cell]} {
        return "tie cells"
    }
    if {[string match *lgcp* $cell]} {
        return "clock gates"
    }
    if {[$master isSequential]} {
        return "flip-flops"
    }
    if {[string match sg13g2_dlygate* $cell]} {
        return "delay cells"
    }
    if {[dict exists $clock_tree [$inst getName]] || [regexp {^(clkbuf|clkload|clkinv|delaybuf)} $leaf]} {
        return "clock tree buffers"
    }
    if {[regexp $repair_pattern $leaf]} {
        return "repair buffers"
    }
    if {[string match passthrough_repeater_* $leaf]} {
        return "pass-through repeaters"
    }

    # Synthesis names its cells _N_ or after the register or net they drive,
    # with the instance path of a kept module in front.
    if {[regexp {^_|[.$\[]} $leaf] || $leaf ne $name} {
        return "synthesized logic"
    }
    return "other"
}

# Count and area by kind
set kinds {
    "synthesized logic" "flip-flops" "clock gates" "clock tree buffers" "repair buffers"
    "pass-through repeaters" "delay cells" "antenna diodes" "tie cells" "fill, tap and decap"
}
set counts [dict create]
set areas [dict create]
set repair_counts [dict create]
set others {}
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [kind $inst]
    if {$kind ni $kinds} {
        lappend kinds $kind
    }
    dict incr counts $kind
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
    if {$kind eq "repair buffers"} {
        regexp {^[a-z_]*[a-z]} [lindex [split [plain [$inst getName]] /] end] prefix
        dict incr repair_counts $prefix
    }
    if {$kind eq "other"} {
        lappend others [plain [$inst getName]]
    }
    if {[$inst isPlaced]} {
        incr placed
    }
}

puts "BREAKDOWN [$block getName] in $::env(BREAKDOWN_DB)"
puts [format "BREAKDOWN %-44s %7s %13s" kind count "area (um2)"]
set total_count 0
set total_area 0.0
foreach kind $kinds {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    set area [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]
    puts [format "BREAKDOWN %-44s %7d %13.1f" $kind $count $area]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
}
puts [format "BREAKDOWN %-44s %7d %13.1f" total $total_count $total_area]
puts [format "BREAKDOWN instances in the database %d, of which %d placed" [llength [$block getInsts]] $placed]

set names {}
dict for {prefix count} $repair_counts {
    lappend names "$prefix $count"
}
if {[llength $names] > 0} {
    puts "BREAKDOWN repair buffers by name: [join [lsort -index 1 -integer -decreasing $names] {, }]"
}

if {$total_count != [llength [$block getInsts]]} {
    puts "BREAKDOWN FAIL: the kinds hold $total_count instances, the database [llength [$block getInsts]]"
    exit 1
}
if {[llength $others] > 0} {
    puts "BREAKDOWN FAIL: [llength $others] instances of no known kind, such as [lrange $others 0 4]"
    exit 1
}
