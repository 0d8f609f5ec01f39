# gcr_tile floorplan: scan flops, outline, pins, rows and power grid

source flow/common/views.tcl
read_verilog build/gcr_tile/results/1_synth.v
link_design gcr_tile
set_dont_use $dont_use_cells
set ::scan_en_free 1
read_sdc constraints/gcr_tile_func.sdc

proc report_size {label} {
    set cells 0
    set flops 0
    set gates 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master getName] eq "sg13g2_slgcp_1"} {
            incr gates
        } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
            incr flops
        }
    }
    puts [format "SIZE %-22s cells %6d  flops %5d  clock gates %3d  area %10.1f um2" $label $cells $flops $gates $area]
    return $area
}

report_size synthesized

# ABC buffers
# They are stripped here, and repair_design buffers what needs it after
# placement.
remove_buffers
report_size "without ABC buffers"

# Scan flops
# scan_replace crashes on this kit once the power grid exists, so it runs
# first. The chains are stitched by location after global placement.
scan_replace
report_size "with scan flops"

# Tie cells
# Every kit flop has a reset pin, so each flop without a reset is tied. Tied
# pins share a tie cell, up to the kit's fanout of 8, in the order of their
# instance names, before the outline is sized from the cells that remain.
# The placement stage groups them again by place.
source flow/common/ties.tcl
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
report_size "with a tie cell a pin"
share_ties name 8
set cell_area [report_size "with shared tie cells"]

# Outline
# Core at 58% of the cell area, in the plan's 711 x 776 shape, rounded to
# whole sites and rows. The margins are whole tracks (8 x 0.48 um, 9 x 0.42 um)
# so that the tracks, which start at the die's corner, stay on the cells' grid.
set core_width [expr {ceil(sqrt($cell_area / 0.58 * 711.0 / 776.0) / 0.48) * 0.48}]
set core_height [expr {ceil($cell_area / 0.58 / $core_width / 3.78) * 3.78}]
set die_width [expr {$core_width + 2 * 3.84}]
set die_height [expr {$core_height + 2 * 3.78}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 3.84 3.78 [expr {$die_width - 3.84}] [expr {$die_height - 3.78}]]
source $platform_dir/make_tracks.tcl
puts [format "OUTLINE cells %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_width $die_height]

# Pins
# North, west to east: the scan ports of chains 0 and 1, reset and row index,
# the job bus with clk at its middle, then the scan ports of chains 2 and 3.
# South: stall and the update bus, packed at the east end so that the top
# can take them down a macro gap (a mirrored copy has them at its west end).
proc bits {name} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(\w+?)(?:\[(\d+)\])?$} [$bterm getName] -> base index] && $base eq $name} {
            lappend found [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
        }
    }
    if {![llength $found]} {
        error "no port $name"
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc place_row {pins layer y first pitch} {
    set x $first
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size {0.2 0.8}
        set x [expr {$x + $pitch}]
    }
}

set job_fields {
    job_valid job_empty job_first job_last job_buffer job_tag job_row job_span job_neg
    job_ymin job_ymax job_by job_ay job_bb job_p0x job_bx job_ax
}
set job_pins [concat {*}[lmap field $job_fields {bits $field}]]
set middle [expr {[llength $job_pins] / 2}]
set job_pins [linsert $job_pins $middle clk]
set north [concat \
    {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_en rst_n} [bits row_index] \
    $job_pins {scan_in[2] scan_out[2] scan_in[3] scan_out[3]}]

# The north pins spread over the middle 80% of the edge at a whole number of tracks.
set pitch [expr {floor(0.8 * $die_width / [llength $north] / 0.48) * 0.48}]
set first [expr {round(($die_width - $pitch * ([llength $north] - 1)) / 2 / 0.48) * 0.48}]
place_row $north Metal2 [expr {$die_height - 0.4}] $first $pitch

set upd_fields {upd_valid upd_empty upd_first upd_last upd_buffer upd_tag upd_addr upd_contrib}
set south [concat stall {*}[lmap field $upd_fields {bits $field}]]
set first [expr {round(($die_width - 20.0 - 0.96 * [llength $south]) / 0.48) * 0.48}]
place_row $south Metal2 0.4 $first 0.96

# Rows
source $platform_dir/tapcell.tcl

# Power grid
# Metal1 rails and Metal4 straps, which are the tile's supply pins. The top
# crosses them with its Metal5 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins Metal4
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 2.2 -spacing 2.0 -pitch 50.4 -offset 12.6 -extend_to_boundary
add_pdn_connect -grid tile -layers {Metal1 Metal4}
pdngen

# Clock gates
# The RTL's gates are kept as instantiated. dont_touch must follow
# global_connect, which skips dont_touch instances and would leave them
# unpowered.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

report_size floorplan
report_design_area
write_db build/gcr_tile/results/2_floorplan.odb
