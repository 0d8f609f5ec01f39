# gcr global and detailed routing

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir back_end.tcl]
source [file join $flow_dir edge_diodes.tcl]

read_db $::env(GCR_RESULTS)/4_cts.odb

# Both corners
# Repair after global route needs the slow corner for setup and the fast one
# for hold in one session, because the router's estimates live only in it.
# The fabric clock then takes the slow latency up to its gate at the fast
# corner too, which can only add hold buffers on the AXI paths.
read_corner_views slow fast
read_tile_clock_latency
read_tree_constraints
set block [ord::get_db_block]
set reports $::env(GCR_REPORTS)

# Antenna diodes at the macros' edges (edge_diodes.tcl)
puts "edge diodes added before global routing: [add_edge_diodes]"
global_connect
detailed_placement
if {[catch {check_placement -verbose -report_file_name $reports/route_legality.rpt} message]} {
    fail "check_placement: $message"
}
edge_diode_misses

# Global route
# Signals use Metal2 to Metal5 in the global router, and the detailed router
# may still reach down to Metal1 for pin access. Clock nets stay on Metal4 and
# Metal5, where the tree stage estimated them.
set ::env(MIN_ROUTING_LAYER) $signal_layer_min
set ::env(MAX_ROUTING_LAYER) $signal_layer_max
source $::env(PLATFORM_DIR)/fastroute.tcl
adjust_channel_routing
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
tee -variable route_log [list global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $reports/route_congestion.rpt]

# The router prints its overflow at the end of the last row of its usage table.
set overflow ""
foreach line [split $route_log "\n"] {
    regexp {^Total\s.*/\s*(\d+)\s*$} $line -> overflow
}
if {$overflow eq ""} {
    fail "no overflow figure in the global router's output"
} elseif {$overflow > 0} {
    fail "global route left $overflow overflow"
}
puts "global route overflow: $overflow"
if {$failures > 0} {
    finish_stage route $::env(GCR_RESULTS)/5_route.odb
}

# Antenna repair on the global routes
repair_antennas_on_all_nets $antenna_cell -iterations 5 -ratio_margin 10
global_connect
if {[catch {check_placement -verbose -report_file_name $reports/route_legality.rpt} message]} {
    fail "check_placement: $message"
}

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "global route, before repair" slow
report_corner_slack "global route, before repair" fast

# Repair on the router's estimates
# The nets from the tiles' update pins and a few others grow long enough on
# their routes to break the slew limit. Setup is repaired with scan_en held
# low. Hold is not repaired here: with both corners loaded the fabric clock
# takes the slow latency at the fast corner too, and repair_timing -hold
# stopped at its first iteration without a change. The fast ECO stage
# (eco.tcl) repairs hold on the extracted, routed top, one corner loaded.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
unset_dont_touch $clock_gates
repair_design
set_dont_touch $clock_gates
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
puts "edge diodes added after the repair: [add_edge_diodes]"

global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion_repair.rpt
if {[catch {check_placement -verbose -report_file_name $reports/route_legality.rpt} message]} {
    fail "check_placement: $message"
}

estimate_parasitics -global_routing
report_corner_slack "global route, after repair, scan_en low" slow
report_corner_slack "global route, after repair, scan_en low" fast
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > $reports/route_grt_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > $reports/route_grt_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_grt_electrical.rpt

# Gate to detailed routing
# Detailed routing starts only when the global routes after repair meet
# setup at the slow corner and hold at the fast corner within
# route_slack_limit. Hold is judged on paths within clk: with both corners
# loaded, fabric_clk takes the slow corner's latency up to its gate at the
# fast corner too, so its paths read up to 1 ns short here, and the fast
# repair step judges them with one corner loaded.
set setup_slack [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
set hold_path [lindex [find_timing_paths -path_delay min -scenes fast \
    -from [get_clocks clk] -to [get_clocks clk] -group_path_count 1] 0]
set hold_slack [get_property $hold_path slack]
puts [format "gate to detailed routing: setup %.3f ns at slow, hold within clk %.3f ns at fast, limit %.2f ns" \
    $setup_slack $hold_slack $route_slack_limit]
if {$setup_slack < $route_slack_limit || $hold_slack < $route_slack_limit} {
    fail "global route after repair misses the gate to detailed routing"
}
unset_case_analysis [get_ports scan_en]
report_corner_slack "global route, after repair, scan_en free" fast
write_db $::env(GCR_RESULTS)/5_1_grt.odb
if {$failures > 0} {
    finish_stage route $::env(GCR_RESULTS)/5_route.odb
}

# Detailed route
set route_args [list -droute_end_iter $route_end_iteration -output_drc $reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas
# Each round adds diodes beside the failing gates and routes again.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas_on_all_nets $antenna_cell -iterations 5 -ratio_margin 10
    global_connect
    detailed_route {*}$route_args
}

# Checks after routing
# Router markers and antenna violations are counted here and judged at sign-off.
puts "router violations: [drt::detailed_route_num_drvs]"
check_antennas -report_file $reports/route_antenna.rpt
puts "antenna violations: [ant::antenna_violation_count]"
edge_diode_misses
global_connect
check_clock_fanout
check_macros
check_supply_connections

finish_stage route $::env(GCR_RESULTS)/5_route.odb

# Extracted timing
# The database is written first, because extraction drops the router's
# patches, which left thousands of wires under the minimum area at sign-off.
# Repair commands in this session stopped on the read parasitics (EST-0104),
# so the ECO stages repair the routed top in sessions of their own, reading
# this database and the SPEF written here without extracting again. The
# report's hold at the fast corner is pessimistic, because both corners are
# loaded.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/route.spef
read_spef $reports/route.spef
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "routed, scan_en low" slow
report_corner_slack "routed, scan_en low" fast
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > $reports/route_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > $reports/route_hold_fast.rpt
unset_case_analysis [get_ports scan_en]
