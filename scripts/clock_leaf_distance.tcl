# Clock leaf nets whose farthest register lies more than 50 and 100 um from
# the leaf buffer (Manhattan distance between pin centres), with the worst
# eight. Usage:
#   LEAF_DB=build/gcr/results/4_2_clock.odb openroad -exit -no_init -no_splash scripts/clock_leaf_distance.tcl
# A leaf net is a net driven by an sg13g2_buf_* whose loads, antenna diodes
# aside, are all register or clock gate clock pins (CLK, GATE_CLK).
if {![info exists ::env(LEAF_DB)] || ![file exists $::env(LEAF_DB)]} {
    puts "FAIL: LEAF_DB names no database"
    exit 1
}
read_db $::env(LEAF_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set leaves 0
set over_50 0
set over_100 0
set worst {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver NULL
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            if {[[$iterm getInst] getMaster] eq $diode} continue
            if {[[$iterm getMTerm] getName] ni {CLK GATE_CLK}} {
                set leaf 0
            }
            lappend loads $iterm
        }
    }
    if {!$leaf || $driver eq "NULL" || [llength $loads] == 0} continue
    if {![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
    incr leaves
    lassign [$driver getAvgXY] found driver_x driver_y
    set far 0
    foreach load $loads {
        lassign [$load getAvgXY] found load_x load_y
        set far [expr {max($far, (abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($units))}]
    }
    if {$far > 50} {
        incr over_50
    }
    if {$far > 100} {
        incr over_100
        lappend worst [list [format %.0f $far] [[$driver getInst] getName]]
    }
}
if {$leaves == 0} {
    puts "FAIL: no clock leaf nets in $::env(LEAF_DB)"
    exit 1
}
puts "$::env(LEAF_DB): $leaves leaf nets; farthest register over 50 um: $over_50, over 100 um: $over_100"
foreach entry [lrange [lsort -decreasing -integer -index 0 $worst] 0 7] {
    puts [format "  %5s um  %s" {*}$entry]
}
