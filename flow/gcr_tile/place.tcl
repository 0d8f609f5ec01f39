# gcr_tile placement: scan chains, global placement, repair, legalization

source flow/common/views.tcl
read_db build/gcr_tile/results/2_floorplan.odb
set_dont_use $dont_use_cells
read_sdc constraints/gcr_tile_func.sdc
source $platform_dir/setRC.tcl

# Clock gates
# repair_design stops (RSZ-3006) on a net with a dont_touch load, and every
# clock gate sits on scan_en. Timing-driven placement runs it too, so the
# gates' dont_touch is lifted until the electrical repair is done. Neither
# step sizes or removes a clock gate.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
unset_dont_touch $clock_gates

# Global placement
global_placement -density 0.66 -timing_driven

# Spare cells
# A group for each 1,000 cells, on a regular grid over the core, so that
# every cell has a group within 200 um.
source flow/common/spares.tcl
set core [[ord::get_db_block] getCoreArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set core_width [expr {double([$core dx]) / $units}]
set core_height [expr {double([$core dy]) / $units}]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *tap* [[$inst getMaster] getName]]} {
        incr cells
    }
}
set groups [expr {round($cells / 1000.0)}]
set columns [expr {max(1, round(sqrt($groups * $core_width / $core_height)))}]
set rows [expr {max(1, round(double($groups) / $columns))}]
set points {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        lappend points [list [expr {[$core xMin] / double($units) + ($column + 0.5) * $core_width / $columns}] \
            [expr {[$core yMin] / double($units) + ($row + 0.5) * $core_height / $rows}]]
    }
}
insert_spares $points

# Scan chains
source flow/gcr_tile/scan_chains.tcl

# Tie cells by place
# Within 40 um, as at the top, the tile kept 819 tie cells. Within 150 um it
# keeps about 460, spare inputs included, and a tie net is no timing path.
source flow/common/ties.tcl
share_ties place 8 150

# Electrical repair
# The SDC holds scan_en low here, as sign-off does in this mode, and both
# buffer_ports and repair_design leave a constant input alone. scan_en is
# freed for this step so that it gets its port buffer and a tree to its
# 2,400 scan enable pins.
unset_case_analysis [get_ports scan_en]
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set_dont_touch $clock_gates

# Input diodes
# The abstract states each pin's gate area as if every gate joined on the
# pin's layer, and the top's routes to the tile pins took new long Metal3
# branches in each antenna repair round, until three were left above the
# limit (up to 1,087 against 200). A diode on every input's own net, beside
# its pin, protects the top's wire to that pin wherever the top routes it.
# The clock's diode waits for the tree, whose latency balancing crashed on it.
source flow/gcr_tile/input_diodes.tcl
puts "input diodes: [add_input_diodes [lsearch -all -inline -not -exact [input_ports] clk]]"

# Setup repair
repair_timing -setup -setup_margin 0.3

# Legalization
# Buffers from the repairs join the supply nets here. The clock gates, which
# global_connect skips while they are dont_touch, were joined at the floorplan.
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
hold_spares
fix_spares
lassign [spare_reach 200] spare_distance spare_beyond
if {$spare_beyond > 0} {
    error "$spare_beyond cells are farther than 200 um from a spare group"
}

# Reports
estimate_parasitics -placement
report_design_area
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout slew cap} -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
write_db build/gcr_tile/results/3_place.odb
