# gcr repair, detailed placement and slow-corner timing with ideal clocks

source [file join [file dirname [info script]] common.tcl]

source [file join $flow_dir .. common spares.tcl]
read_db $::env(GCR_RESULTS)/3_1_global_place.odb
read_slow_views
read_constraints
set block [ord::get_db_block]
set reports $::env(GCR_REPORTS)
file mkdir $reports

# Port buffers
# Every switching port gets a buffer of its own, so that the budgets see one
# known cell at each port and no port drives or loads logic directly.
buffer_ports

# Electrical repair and legal placement
# A second round after legalization catches the few macro address nets that
# the moves push past the macro's 0.6 ns slew limit.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
puts "SRAM input drivers buffered: [buffer_sram_inputs 0.8 sg13g2_buf_4]"

# Spare groups for repair buffers on long nets
# The repair puts buffers along long nets, and one of them lay 230 um from
# every group on a trial.
if {[cover_with_spares $spare_reach $top_spare_cells] > 0} {
    source [file join $flow_dir .. common ties.tcl]
    share_ties place $tie_share_fanout $tie_share_span
    global_connect
    hold_spares
}
detailed_placement
global_connect
if {[catch {check_placement -verbose -report_file_name $reports/place_legality.rpt} message]} {
    fail "check_placement: $message"
}

# Cell count
set registers 0
set buffers 0
set ties 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    if {[$master isSequential]} {
        incr registers
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
        incr buffers
    } elseif {[string match sg13g2_tie* [$master getName]]} {
        incr ties
    }
}
puts "cells after placement: $cells (registers and clock gates $registers, buffers $buffers, tie cells $ties)"
fix_spares
lassign [spare_reach $spare_limit] spare_distance spare_beyond
if {$spare_beyond > 0} {
    fail "$spare_beyond cells are farther than $spare_limit um from a spare group"
}

# Slow-corner timing
# The flow leaves scan_en free, so its paths to every scan enable are timed
# at the functional period here. Sign-off holds scan_en low in this mode, and
# so does the second report, which is the one the target applies to.
estimate_parasitics -placement
proc report_slack {view} {
    set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
    puts [format "slow corner, ideal clocks, %s: WNS %.3f ns, TNS %.3f ns" $view $wns $tns]
    return $wns
}
report_slack "scan_en free"
set_case_analysis 0 [get_ports scan_en]
set wns [report_slack "scan_en low"]
puts [format "target WNS %.3f ns: %s" $wns_target [expr {$wns >= $wns_target ? "met" : "missed"}]]

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Worst paths by start, end and the modules they cross
set summary [open $reports/place_paths.rpt w]
puts $summary [format "%-8s %-6s %-60s %-60s %s" slack cells startpoint endpoint modules]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set modules {}
    set pins 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set instance [get_full_name [get_cells -of_objects $pin]]
        if {[regexp {^(.*)\.[^.]+$} [string map {\\ {}} $instance] -> module]} {
            regsub -all {\[\d+\]} $module {[*]} module
            if {$module ni $modules} {
                lappend modules $module
            }
        }
        incr pins
    }
    puts $summary [format "%-8.3f %-6d %-60s %-60s %s" [get_property $path_end slack] [expr {$pins / 2}] \
        [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]] [join $modules " "]]
}
close $summary
unset_case_analysis [get_ports scan_en]

# Checks
check_macros
check_supply_connections
check_supply_grid
check_constraints

finish_stage place $::env(GCR_RESULTS)/3_place.odb
