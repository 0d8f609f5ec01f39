# gcr hold repair at the fast corner, alone in its session

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir back_end.tcl]

read_db $::env(GCR_RESULTS)/4_2_clock.odb
read_corner_views fast
read_tile_clock_latency
read_tree_constraints
set reports $::env(GCR_REPORTS)

# Global route
# Hold is repaired on the global routes, where the clock stage balanced the
# tree, because the placement estimates missed the clock's detours round the
# blocks by up to 1 ns of hold at the fast corner on the fourth pass.
set ::env(MIN_ROUTING_LAYER) $signal_layer_min
set ::env(MAX_ROUTING_LAYER) $signal_layer_max
source $::env(PLATFORM_DIR)/fastroute.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
global_route -allow_congestion
estimate_parasitics -global_routing
report_corner_slack "global route, before repair" fast

# Repair
set hold_margin 0.1
global_route -start_incremental -allow_congestion
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental -allow_congestion
if {[catch {check_placement -verbose -report_file_name $reports/hold_legality.rpt} message]} {
    fail "check_placement: $message"
}

# Reports
estimate_parasitics -global_routing
report_clock_tree fast $reports/hold_clock.rpt
report_corner_slack "after repair, scan_en free" fast
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "after repair, scan_en low" fast
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > $reports/hold_hold_fast.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > $reports/hold_setup_fast.rpt
report_clock_skew -hold > $reports/hold_skew_fast.rpt
report_clock_latency > $reports/hold_latency_fast.rpt
unset_case_analysis [get_ports scan_en]

# Checks
check_clock_fanout
check_macros
check_supply_connections
check_constraints

finish_stage hold $::env(GCR_RESULTS)/4_cts.odb
