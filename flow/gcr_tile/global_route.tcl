# gcr_tile global routing, repair on routed wires, antenna diodes

source flow/common/views.tcl
read_db build/gcr_tile/results/4_cts.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/gcr_tile_func.sdc
source $platform_dir/setRC.tcl

# Layers
# The tile routes on Metal1 to Metal4 and leaves Metal5 to the top. The
# platform script derates Metal2 to 0.65 and Metal3 and Metal4 to 0.15 for a
# block whose top layer is Metal4.
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal4
source $platform_dir/fastroute.tcl
set_routing_layers -clock Metal2-Metal4

# Clock input diode
source flow/gcr_tile/input_diodes.tcl
add_input_diodes clk
global_connect
detailed_placement

# Global routing
pin_access
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file build/gcr_tile/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on routed estimates
# Setup is repaired with scan_en held low, as in functional sign-off, and hold
# with it free so that the shift paths keep their margin. A hold margin of
# 0.05 ns here came out at +0.047 ns at sign-off's fast corner (release 1.5),
# against the specification's +0.05 ns, and 0.1 ns at +0.091 ns with 367
# delay cells, where 0.05 ns took 153. The margin is 0.08 ns.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
unset_dont_touch $clock_gates
repair_design
set_dont_touch $clock_gates
repair_timing -setup -setup_margin 0.05 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.08 -repair_tns 100
set_case_analysis 0 [get_ports scan_en]

global_route -start_incremental
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file build/gcr_tile/reports/congestion_repair.rpt

# Antennas
# The diodes join the supply nets before they are legalized.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_connect
check_placement -verbose
check_antennas

# Reports
estimate_parasitics -global_routing
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene {slow fast} {
    report_clock_skew -scenes $scene -digits 3
}
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout slew cap} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {fanout slew cap} -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
unset_case_analysis [get_ports scan_en]
puts "scan_en free:"
report_worst_slack -min -digits 3
set_case_analysis 0 [get_ports scan_en]

write_db build/gcr_tile/results/5_1_grt.odb
