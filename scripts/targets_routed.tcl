# The routed top before its repair stage against the final top
# TARGET_KIND slack: worst setup (slow) or hold (fast) of the routed database
# at TARGET_CORNER, on its extraction TARGET_SPEF, with scan_en held low.
# TARGET_KIND cells: the clock cells of the routed and final databases, and
# the final top's delay cells and antenna diodes.

source flow/gcr/common.tcl
source flow/gcr/back_end.tcl

set failures 0
proc target_fail {message} {
    global failures
    puts "TARGET FAIL $message"
    incr failures
}

# Targets of the release
set routed_slack_limit -0.3
set delay_cell_limit 400

proc plain {name} {
    return [string map {\\ {}} $name]
}

if {$::env(TARGET_KIND) eq "slack"} {
    set corner $::env(TARGET_CORNER)
    read_db $::env(TARGET_ROUTED_DB)
    read_corner_views $corner
    read_spef $::env(TARGET_SPEF)
    read_tree_constraints
    set_case_analysis 0 [get_ports scan_en]
    set scene [sta::find_scene $corner]
    if {$corner eq "slow"} {
        set check setup
        set slack [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    } else {
        set check hold
        set slack [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    }
    read_tile_clock_latency
    set clock_file [file join [file dirname $::env(TARGET_SPEF)] routed_clock_$corner.rpt]
    report_clock_tree $corner $clock_file
    set channel [open $clock_file]
    foreach line [split [string trimright [read $channel]] "\n"] {
        puts "TARGET routed clock: [string trim $line]"
    }
    close $channel
    puts [format "TARGET routed top before repair, %s at the %s corner: %.3f ns (at least %.1f ns)" \
        $check $corner $slack $routed_slack_limit]
    if {$slack < $routed_slack_limit} {
        target_fail [format "the routed top misses %s at the %s corner by %.3f ns before repair" $check $corner $slack]
    }
} else {
    # Clock cells: every instance that drives a clock net, by name, master
    # and place
    proc clock_cells {block} {
        set cells {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                dict set cells [plain [$inst getName]] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
            }
        }
        return $cells
    }
    set routed_db [odb::dbDatabase_create]
    odb::read_db $routed_db $::env(TARGET_ROUTED_DB)
    set routed [clock_cells [[$routed_db getChip] getBlock]]
    read_db $::env(TARGET_TOP_DB)
    set block [ord::get_db_block]
    set final [clock_cells $block]
    set added 0
    set changed 0
    set removed 0
    dict for {name cell} $final {
        if {![dict exists $routed $name]} {
            incr added
            puts "TARGET clock cell $name ($cell) added after routing"
        } elseif {[dict get $routed $name] ne $cell} {
            incr changed
            puts "TARGET clock cell $name moved or resized after routing: [dict get $routed $name] -> $cell"
        }
    }
    dict for {name cell} $routed {
        if {![dict exists $final $name]} {
            incr removed
            puts "TARGET clock cell $name ($cell) removed after routing"
        }
    }
    puts "TARGET clock cells: [dict size $routed] routed, [dict size $final] final, $added added, $changed moved or resized, $removed removed after routing"

    # Clock nets that the repair stage routed again, by their wire's
    # encoding (every opcode and datum). They are counted, not judged: a net
    # whose pins change keeps its cells. dbWire getLength can't serve: Tcl
    # gets its 64-bit result as a pointer, which differs in every session.
    proc clock_wires {block} {
        set wires {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
            set wire [$net getWire]
            set code {}
            for {set i 0} {$i < [$wire length]} {incr i} {
                lappend code [$wire getOpcode $i] [$wire getData $i]
            }
            dict set wires [plain [$net getName]] $code
        }
        return $wires
    }
    set routed_wires [clock_wires [[$routed_db getChip] getBlock]]
    set rerouted 0
    dict for {name code} [clock_wires $block] {
        if {![dict exists $routed_wires $name] || [dict get $routed_wires $name] ne $code} {
            incr rerouted
        }
    }
    puts "TARGET clock nets routed again after routing: $rerouted of [dict size $routed_wires]"
    if {$added + $changed + $removed > 0} {
        target_fail "the repair stage changed $added, $changed and $removed clock cells"
    }

    # Delay cells and antenna diodes of the final top
    set delay_cells 0
    set diodes 0
    set edge_diodes 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_dlygate* [$master getName]]} {
            incr delay_cells
        } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
            incr diodes
            if {[string match edge_diode_* [plain [$inst getName]]]} {
                incr edge_diodes
            }
        }
    }
    puts "TARGET top delay cells: $delay_cells (at most $delay_cell_limit)"
    puts "TARGET top antenna diodes: $diodes, $edge_diodes of them beside the macros' pins and the rest from repair_antennas on the router's violations"
    if {$delay_cells > $delay_cell_limit} {
        target_fail "$delay_cells delay cells in the top, more than $delay_cell_limit"
    }
}

if {$failures > 0} {
    puts "TARGET routed: $failures failure(s)"
    exit 1
}
puts "TARGET routed: done"
