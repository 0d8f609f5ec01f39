# gcr filler, final database and netlist, parasitics and static IR drop

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir back_end.tcl]
source [file join $flow_dir edge_diodes.tcl]

read_db $::env(GCR_RESULTS)/5_7_eco_hold_shift.odb
read_corner_views typ
read_tile_clock_latency
read_tree_constraints
set reports $::env(GCR_REPORTS)
set final $::env(GCR_FINAL)
file mkdir $final

# Filler
# Plain fill cells only, because decap cells placed after routing can break
# Metal1 spacing to the wires.
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose -report_file_name $reports/finish_legality.rpt} message]} {
    fail "check_placement: $message"
}

# Final views
# The database and DEF are written before extraction, which drops the
# router's patches. The database gets its final name once every check passed.
write_db $final/6_final_unchecked.odb
write_def $final/6_final.def
write_verilog $final/6_final.v

# Parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/6_final.spef

# Static IR drop at the typical corner
# The default activity and feeding over every top strap make this an
# estimate; sign-off feeds the grid at its pins with the workload's activity.
foreach {net voltage} {VDD 1.2 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    analyze_power_grid -net $net -corner typ -voltage_file $reports/finish_ir_$net.csv \
        -error_file $reports/finish_ir_$net.err
}
report_power -corner typ > $reports/finish_power_typ.rpt

# Checks
check_edge_diodes
check_clock_fanout
check_macros
check_supply_connections
check_supply_grid

if {$failures > 0} {
    finish_stage finish $final/6_final.odb
}
file rename -force $final/6_final_unchecked.odb $final/6_final.odb
puts "finish: checks passed"
