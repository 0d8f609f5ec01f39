# gcr_tile clock tree, timing repair at both corners, legalization

source flow/common/views.tcl
read_db build/gcr_tile/results/3_place.odb
set_dont_use $dont_use_cells
read_sdc constraints/gcr_tile_func.sdc
source $platform_dir/setRC.tcl

# Rebuffer chains
# A failed setup repair in placement can leave dozens of rebuffer cells in
# series on one path, which then sets the worst slack. They are removed here
# and the repair after the tree starts again from the plain logic. An empty
# list would make remove_buffers strip every buffer, so it is checked first.
set chains {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "*rebuffer*" [$inst getName]]} {
        lappend chains [get_cells [$inst getName]]
    }
}
puts "rebuffer cells removed: [llength $chains]"
if {[llength $chains]} {
    remove_buffers {*}$chains
}

# Clock tree
# Dummy loads are left out, because a buffer that drives nothing serves no
# function in the netlist. The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay
# at 8 sinks and the trunk is buffered every 100 um. The clock gates become
# internal nodes, each with a subtree of its own. The tree builder reconnects
# their clock pins and stops (ODB-0370) on a dont_touch instance, so their
# dont_touch is lifted for this step only.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
unset_dont_touch $clock_gates
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 50 -distance_between_buffers 100 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -repair_clock_nets -dont_use_dummy_load
set_dont_touch $clock_gates

# Clock nets over the fanout limit
# In the tile of 655 x 714 um the builder left two edge_clk branch buffers
# driving 16 buffers each, against the kit's limit of 8. Such a net's loads
# are split along x into groups of at most 8, each behind a buffer of its own.
set split 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads [list $iterm [lindex [$iterm getAvgXY] 1]]
        }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 1 $loads]
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    for {set group 0} {$group < $groups} {incr group} {
        incr split
        set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_split_$split]
        set output [odb::dbNet_create [ord::get_db_block] clknet_split_$split]
        $output setSigType CLOCK
        set x 0
        set y 0
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        foreach entry $members {
            set iterm [lindex $entry 0]
            lassign [$iterm getAvgXY] found load_x load_y
            incr x $load_x
            incr y $load_y
            $iterm disconnect
            $iterm connect $output
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
        $inst setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $inst setPlacementStatus PLACED
    }
}
puts "clock buffers added for the fanout limit: $split"
global_connect
set_propagated_clock [all_clocks]

# Budgets after the tree
# at_mean_arrival now gives each port budget a reference pin at the mean
# clock arrival, so the SDC is read again once the tree exists.
set ::clock_tree_built 1
read_sdc constraints/gcr_tile_func.sdc

estimate_parasitics -placement
report_clock_skew -scenes slow -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Legalization of the tree
detailed_placement
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin 0.15 -repair_tns 100

# Hold repair
# scan_en is freed so that the shift paths (Q to the next SCD) get hold
# buffers as well. The hold check does not depend on the period, so timing
# them at 7.5 ns covers shift mode.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.08 -repair_tns 100
set_case_analysis 0 [get_ports scan_en]

# Legalization
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
foreach scene {slow fast} {
    report_clock_skew -scenes $scene -digits 3
    report_clock_latency -scenes $scene -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout slew cap} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {fanout slew cap} -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Clock gate enables
# Each of the 20 gates drives one stage's registers. Their enable paths and
# the tree below them decide whether a gate is cloned.
set gate_enables [get_pins -of_objects $clock_gates -filter "direction == input && name == GATE"]
report_checks -path_delay max -scenes slow -to $gate_enables -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout slew cap} -digits 3
foreach gate $clock_gates {
    set name [get_full_name $gate]
    puts "clock gate $name enable slack [get_property [get_pins $name/GATE] slack_max] ns"
}

# Shift paths with scan_en free
unset_case_analysis [get_ports scan_en]
puts "scan_en free:"
report_worst_slack -min -digits 3
set_case_analysis 0 [get_ports scan_en]

write_db build/gcr_tile/results/4_cts.odb
