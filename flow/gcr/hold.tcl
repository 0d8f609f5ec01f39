# gcr hold repair at the fast corner, alone in its session, in one mode
#
# HOLD_MODE func reads the clock stage's database, and HOLD_MODE shift the
# functional repair's, with the shift constraints. Sign-off times shift mode
# with its own constraints (no divided fabric clock, scan_en high), and
# release 1.4 missed its +0.05 ns there (+0.026 ns) after a repair that had
# read only the functional ones.

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir back_end.tcl]

set mode $::env(HOLD_MODE)
if {$mode eq "func"} {
    read_db $::env(GCR_RESULTS)/4_2_clock.odb
} else {
    read_db $::env(GCR_RESULTS)/4_3_hold.odb
    set ::flow_sdc $flow_dir/flow_shift.sdc
}
read_corner_views fast
read_tile_clock_latency
read_tree_constraints
set reports $::env(GCR_REPORTS)
set stage [expr {$mode eq "func" ? "hold" : "hold_shift"}]
estimate_parasitics -placement
report_corner_slack "$mode, before repair" fast

# Repair
# Hold is repaired on placement estimates. On global routes the fast corner
# read about -1 ns at over 870 endpoints, against -0.095 ns on the routed
# and extracted fourth pass, and a repair there either stalled in its first
# iteration or added enough buffers to overflow the router (fifth pass). The
# margin here is wider than at the tree stage. On the extracted, routed
# top the fast corner's hold came out up to 0.09 ns worse than this stage's
# estimate, because the routed clock branches run longer than estimated, and a
# hold repair on the routed database stopped the detailed router (DRT-1010).
# With a margin of 0.15 ns this stage added 465 of the 562 delay cells of the
# release 1.4 trial (top-trial-14b), where the target is 400, and the routed
# top still came out at +0.016 ns; the ECO's fast step repairs the rest on
# the extracted top.
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
if {[catch {check_placement -verbose -report_file_name $reports/${stage}_legality.rpt} message]} {
    fail "check_placement: $message"
}

# Reports
estimate_parasitics -placement
report_clock_tree fast $reports/${stage}_clock.rpt
report_corner_slack "$mode, after repair" fast
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    report_corner_slack "after repair, scan_en low" fast
}
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > $reports/${stage}_hold_fast.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > $reports/${stage}_setup_fast.rpt
report_clock_skew -hold > $reports/${stage}_skew_fast.rpt
report_clock_latency > $reports/${stage}_latency_fast.rpt
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
}

# Checks
check_clock_fanout
check_macros
check_supply_connections
check_constraints

finish_stage $stage $::env(GCR_RESULTS)/[expr {$mode eq "func" ? "4_3_hold.odb" : "4_cts.odb"}]
