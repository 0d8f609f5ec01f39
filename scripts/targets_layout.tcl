# Tile utilization, the pass-through's two stages and the top's outline

set failures 0
proc fail {message} {
    global failures
    puts "TARGET FAIL $message"
    incr failures
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Listed misses
source scripts/pending.tcl
set listed [pending_items check-targets]
foreach item [dict keys $listed] {
    if {$item ni {tile_utilization}} {
        fail "signoff/pending lists check-targets item $item, which this check does not have"
    }
}

# Tile utilization
# Cell area over core area of the final tile. The cell area leaves out fill,
# decap and tap cells, as sign-off's cell_area_um2 does.
source flow/gcr/settings.tcl
set tile_final $::env(TARGET_TILE_DB)
if {[file tail $tile_final] ne "6_final.odb"} {
    fail "tile utilization is judged on the final tile, not on $tile_final"
} else {
    set tile_db [odb::dbDatabase_create]
    odb::read_db $tile_db $tile_final
    set tile [[$tile_db getChip] getBlock]
    set cell_area 0.0
    foreach inst [$tile getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set units [$tile getDbUnitsPerMicron]
    set core [$tile getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {$cell_area / $core_area}]
    set figure [format "%.4f, %.0f um2 of cells in %.0f um2 of core (target %.2f +/- %.2f)" \
        $utilization [expr {$cell_area / $units / $units}] [expr {$core_area / $units / $units}] \
        $tile_utilization $tile_utilization_tolerance]
    if {abs($utilization - $tile_utilization) <= $tile_utilization_tolerance} {
        puts "TARGET tile utilization $figure"
        if {[dict exists $listed tile_utilization]} {
            fail "tile utilization holds, so its row in signoff/pending must be removed"
        }
    } elseif {[dict exists $listed tile_utilization]} {
        puts "TARGET LISTED tile_utilization $figure, listed in signoff/pending"
    } else {
        fail "tile utilization $figure"
    }
}

# Top
read_db $::env(TARGET_TOP_DB)
set block [ord::get_db_block]
puts "TARGET top database $::env(TARGET_TOP_DB)"

# Outline
# The specification's Floorplan section records about 2,960 x 1,480 um, in
# figures rounded to 10 um, and the outline never grows. Each side may
# therefore exceed its figure by at most half that step.
set recorded_width 2960.0
set recorded_height 1480.0
set rounding 5.0
set die [$block getDieArea]
set width [microns $block [$die dx]]
set height [microns $block [$die dy]]
puts [format "TARGET outline %.2f x %.2f um, recorded %.0f x %.0f um (%+.2f, %+.2f), ratio %.2f" \
    $width $height $recorded_width $recorded_height \
    [expr {$width - $recorded_width}] [expr {$height - $recorded_height}] [expr {$width / $height}]]
if {$width > $recorded_width + $rounding || $height > $recorded_height + $rounding} {
    fail [format "outline %.2f x %.2f um exceeds the recorded %.0f x %.0f um" $width $height $recorded_width $recorded_height]
}
if {$width / $height < 1.8 || $width / $height > 2.2} {
    fail [format "outline ratio %.2f is not about 2:1 with the long side east-west" [expr {$width / $height}]]
}

# Pass-through stages
# Each fb_in bit is followed through buffers to the registers it feeds, and
# on from each register's Q, until the same bit of fb_out. Scan inputs are
# left aside because the chains also pass these registers.
proc buffer {master} {
    return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

proc loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin in {SCD SCE}} continue
            if {[$master getName] eq "sg13g2_antennanp"} continue
            if {[buffer $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$master isSequential] && $pin eq "D"} {
                lappend found [list register $inst]
            } else {
                lappend found [list other "[plain [$inst getName]]/$pin"]
            }
        }
    }
    return $found
}

# The net's driver, behind any buffers
proc source_of {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none]
        }
        set inst [$driver getInst]
        if {![buffer [$inst getMaster]]} {
            return [list cell [[$inst getMaster] getName] [plain [$inst getName]]]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# A stage register has no reset and no clock gate.
proc check_stage {inst bit} {
    set name [plain [$inst getName]]
    set ok 1
    set reset [$inst findITerm RESET_B]
    if {$reset ne "NULL"} {
        set tie [source_of [$reset getNet]]
        if {[lindex $tie 0] ne "cell" || [lindex $tie 1] ne "sg13g2_tiehi"} {
            fail "$bit: register $name has its reset pin on [lindex $tie end]"
            set ok 0
        }
    }
    set clock [source_of [[$inst findITerm CLK] getNet]]
    if {$clock ne [list port clk]} {
        fail "$bit: register $name is clocked from [lindex $clock end], not straight from clk"
        set ok 0
    }
    return $ok
}

set bits {}
foreach field {data side} width {128 8} {
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$field\[$i\]"
    }
}
set good 0
foreach bit $bits {
    set bterm [$block findBTerm "fb_in_$bit"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "fb_in_$bit is missing or unconnected"
        continue
    }
    set net [$bterm getNet]
    set stages 0
    set ok 1
    while 1 {
        set found [loads $net]
        set registers [lsearch -all -inline -index 0 $found register]
        set ports [lsearch -all -inline -index 0 $found port]
        set others [lsearch -all -inline -index 0 $found other]
        if {[llength $others] > 0} {
            fail "fb_in_$bit after $stages stages also reaches [lindex $others 0 1]"
            set ok 0
            break
        }
        if {[llength $ports] > 0} {
            if {[llength $registers] > 0 || $ports ne [list [list port "fb_out_$bit"]]} {
                fail "fb_in_$bit after $stages stages reaches [join [lmap item $found {lindex $item 1}] {, }]"
                set ok 0
            }
            break
        }
        if {[llength $registers] != 1} {
            fail "fb_in_$bit after $stages stages reaches [llength $registers] registers and no port"
            set ok 0
            break
        }
        set inst [lindex $registers 0 1]
        incr stages
        if {![check_stage $inst fb_in_$bit]} {
            set ok 0
        }
        if {$stages > 2} break
        set net [[$inst findITerm Q] getNet]
    }
    if {$ok && $stages != 2} {
        fail "fb_in_$bit passes $stages registers on its way to fb_out_$bit"
    } elseif {$ok} {
        incr good
    }
}
puts "TARGET pass-through: $good of [llength $bits] bits pass exactly two registers, without reset or clock gate, to the same fb_out bit"

if {$failures > 0} {
    puts "TARGET layout: $failures failure(s)"
    exit 1
}
puts "TARGET layout: done"
