# ECO 1 filler, final database and netlist, parasitics and static IR drop

source flow/gcr/common.tcl
source [file join $flow_dir back_end.tcl]

read_db $::env(ECO1_INPUT)
read_corner_views typ
read_tile_clock_latency
read_tree_constraints
set reports $::env(GCR_REPORTS)
set final $::env(GCR_FINAL)
file mkdir $final

# Filler
# Only the sites that the ECO's cells left free are empty. Their fillers get
# a prefix of their own, because release 1.4's fillers keep their names.
set fillers_before [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] sg13g2_fill_*]]
filler_placement -prefix ECO1_FILLER_ $fill_cells
set fillers_after [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] sg13g2_fill_*]]
puts "eco1_finish: filler cells added: [expr {$fillers_after - $fillers_before}]"
global_connect
if {[catch {check_placement -verbose -report_file_name $reports/eco1_finish_legality.rpt} message]} {
    fail "check_placement: $message"
}

# Final views
write_db $final/6_final_unchecked.odb
write_def $final/6_final.def
write_verilog $final/6_final.v

# Parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/6_final.spef

# Static IR drop at the typical corner, an estimate as in the release flow
foreach {net voltage} {VDD 1.2 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    analyze_power_grid -net $net -corner typ -voltage_file $reports/eco1_finish_ir_$net.csv \
        -error_file $reports/eco1_finish_ir_$net.err
}
report_power -corner typ > $reports/eco1_finish_power_typ.rpt

# Checks
check_clock_fanout
check_macros
check_supply_connections
check_supply_grid

if {$failures > 0} {
    finish_stage eco1_finish $final/6_final.odb
}
file rename -force $final/6_final_unchecked.odb $final/6_final.odb
puts "eco1_finish: checks passed"
