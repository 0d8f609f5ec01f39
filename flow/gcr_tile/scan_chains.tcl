# Stitches the tile's scan flops into chains by location

set block [ord::get_db_block]
set chain_count 4
set micron [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($micron)}]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Scan flops by location
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list [expr {double($x) / $micron}] [expr {double($y) / $micron}] $inst]
}
if {[llength $flops] < $chain_count} {
    error "found [llength $flops] scan flops"
}
set flops [lsort -real -index 0 $flops]

# Chain order
# Chain k takes the k-th strip from the west. It runs south through the
# strip's west half and back north through its east half, row by row with
# the direction turning at each row, so it starts and ends near the north
# edge where its ports are.
set chains {}
set total [llength $flops]
for {set k 0} {$k < $chain_count} {incr k} {
    set strip [lrange $flops [expr {$k * $total / $chain_count}] [expr {($k + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {south north} {
        set rows {}
        foreach flop $part {
            dict lappend rows [expr {int([lindex $flop 1] / $row_height)}] $flop
        }
        set row_keys [lsort -integer [dict keys $rows]]
        if {$direction eq "south"} {
            set row_keys [lreverse $row_keys]
        }
        set east 1
        foreach key $row_keys {
            set row [lsort -real -index 0 [dict get $rows $key]]
            if {!$east} {
                set row [lreverse $row]
            }
            set east [expr {!$east}]
            foreach flop $row {
                lappend order [lindex $flop 2]
            }
        }
    }
    lappend chains $order
}

# Stitching
# The RTL ties every scan output low, and the tie cell is removed when the
# last flop of the chain takes the port.
set enable [port_net $block scan_en]
for {set k 0} {$k < $chain_count} {incr k} {
    set previous [port_net $block "scan_in\[$k\]"]
    foreach inst [lindex $chains $k] {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            error "[$inst getName] has no Q net"
        }
    }

    set out [$block findBTerm "scan_out\[$k\]"]
    set tied [$out getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[[$driver getMaster] getName] eq "sg13g2_tielo" && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        $out disconnect
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $out connect $previous
    puts "SCAN chain $k: [llength [lindex $chains $k]] flops, from [[lindex [lindex $chains $k] 0] getName] to [[lindex [lindex $chains $k] end] getName]"
}
