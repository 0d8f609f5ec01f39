# gcr_tile detailed routing and antenna repair

source flow/common/views.tcl
read_db build/gcr_tile/results/5_1_grt.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/gcr_tile_func.sdc
source $platform_dir/setRC.tcl

# Detailed routing
# Metal4 is the tile's top layer, and the router would otherwise take Metal5.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set route_args {-droute_end_iter 64 -verbose 1
    -output_drc build/gcr_tile/reports/5_route_drc.rpt -output_maze build/gcr_tile/reports/maze.log}
detailed_route {*}$route_args

# Antennas
# Each round adds diodes beside the failing gates and routes again.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file build/gcr_tile/reports/antennas.rpt

# Input diodes still on the pins' own nets
set bare {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
    set found 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            set found 1
        }
    }
    if {!$found} {
        lappend bare [$bterm getName]
    }
}
if {[llength $bare]} {
    error "[llength $bare] inputs have no diode on their own net: [lrange $bare 0 9]"
}

# Reports
report_design_area
puts "unrouted nets: [expr {![design_is_routed]}]"
write_db build/gcr_tile/results/5_2_route.odb
