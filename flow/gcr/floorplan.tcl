# gcr floorplan: outline, blocks, keep-outs, pins, scan cells and power grid

source [file join [file dirname [info script]] common.tcl]

read_db $::env(GCR_RESULTS)/1_synth.odb
read_slow_views
read_constraints
check_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Cell count from synthesis
proc report_cell_count {label} {
    set cells 0
    set buffers 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        incr cells
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[string match sg13g2_buf_* [$master getName]]} {
            incr buffers
        }
    }
    puts [format "cells %s: %d (buffers %d, area %.0f um2)" $label $cells $buffers $area]
}

# Block sizes
foreach lib [$db getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set sram [$db findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set tile [$db findMaster $tile_master]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
puts [format "macro %.2f x %.2f um, tile %.2f x %.2f um" $sram_width $sram_height $tile_width $tile_height]

# Core width
# The macro columns step by the macro and its gap, rounded up to the site, and
# the tiles by the tile and at most the channel limit, rounded down.
set column_pitch [snap_up [expr {$sram_width + $macro_gap}] $site_width]
set macro_row_width [expr {3 * $column_pitch + $sram_width}]
set tile_pitch [snap_down [expr {$tile_width + $tile_channel_max}] $site_width]
set tile_row_width [expr {3 * $tile_pitch + $tile_width}]
set core_width [snap_up [expr {max($macro_row_width, $tile_row_width)}] $site_width]

# Core height, bands from south to north
set lower_row_y [snap_up $south_band $row_height]
set upper_row_y [snap_up [expr {$lower_row_y + $sram_height + $datapath_channel}] $row_height]
set tile_row_y [snap_up [expr {$upper_row_y + $sram_height + $spine_height}] $row_height]
set core_height [snap_up [expr {$tile_row_y + $tile_height + $north_band}] $row_height]

# The core's lower left corner sits on the site and row grid of the die.
set core_x [snap_up $core_margin $site_width]
set core_y [snap_up $core_margin $row_height]
set die_width [expr {$core_x + $core_width + $core_margin}]
set die_height [expr {$core_y + $core_height + $core_margin}]

# Die
# The die, and with it every pin, is the integrated one. Blocks that need
# less room leave it as it is, and the north band takes what the tiles give
# up.
lassign $die_size fixed_width fixed_height
if {$die_width > $fixed_width + 1e-6 || $die_height > $fixed_height + 1e-6} {
    fail [format "the blocks need a die of %.2f x %.2f um, larger than %.2f x %.2f um" \
        $die_width $die_height $fixed_width $fixed_height]
}
set die_width $fixed_width
set die_height $fixed_height
set core_width [expr {$die_width - $core_x - $core_margin}]
set core_height [expr {$die_height - $core_y - $core_margin}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um at %.2f %.2f" \
    $die_width $die_height $core_width $core_height $core_x $core_y]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Bin buffer macros
# Buffer 0 is the upper row in R0 and buffer 1 the lower row in MX, so that
# every pin edge faces the datapath channel between them.
set macro_x0 [expr {$core_x + [snap_down [expr {($core_width - $macro_row_width) / 2}] $site_width]}]
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp $sram_name_pattern [string map {\\ {}} [$inst getName]] -> first second]} {
        fail "macro [$inst getName] does not match the bin buffer name pattern"
        continue
    }
    set index [dict create [lindex $sram_name_order 0] $first [lindex $sram_name_order 1] $second]
    set x [expr {$macro_x0 + [dict get $index row] * $column_pitch}]
    if {[dict get $index buffer] == 0} {
        set y [expr {$core_y + $upper_row_y}]
        set orientation R0
    } else {
        set y [expr {$core_y + $lower_row_y}]
        set orientation MX
    }
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "macro %s (buffer %d, row %d) at %.2f %.2f %s" [$inst getName] \
        [dict get $index buffer] [dict get $index row] $x $y $orientation]
    incr sram_count
}
if {$sram_count != 8} {
    fail "found $sram_count bin buffer macros, expected 8"
}

# Tiles, west to east in one orientation
set tile_x0 [expr {$core_x + [snap_down [expr {($core_width - $tile_row_width) / 2}] $site_width]}]
set tile_y [expr {$core_y + $tile_row_y}]
foreach name $tile_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "tile $name not found"
        continue
    }
    set x [expr {$tile_x0 + [lsearch -exact $tile_names $name] * $tile_pitch}]
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $tile_y]
    $inst setPlacementStatus FIRM
    puts [format "tile %s at %.2f %.2f R0" $name $x $tile_y]
}

# Tie cells and synthesis buffers
# Synthesis leaves one tie cell for the whole die. Every tied pin, the macros'
# BIST and mask pins among them, gets its own tie cell beside it. This comes
# before remove_buffers, which would otherwise leave a tie cell driving nets
# across the die.
report_cell_count "after synthesis"
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */[file dirname $tie]] 0] library]]
    repair_tie_fanout $library/$tie
}
remove_buffers
report_cell_count "with tie cells, without synthesis buffers"

# Tile channels
# They stay free of cells and carry only routing and the grid.
for {set k 0} {$k < 3} {incr k} {
    set x1 [expr {$tile_x0 + $k * $tile_pitch + $tile_width}]
    set x2 [expr {$x1 + $tile_pitch - $tile_width}]
    create_blockage -region [list $x1 $tile_y $x2 [expr {$tile_y + $tile_height}]]
}

# Macro gaps
# Soft blockages keep the placer's logic out of the gaps, which carry the
# tiles' update buses and the resolve's output, while buffers can still go there.
foreach row_y [list $lower_row_y $upper_row_y] {
    for {set k 0} {$k < 3} {incr k} {
        set x1 [expr {$macro_x0 + $k * $column_pitch + $sram_width}]
        set x2 [expr {$macro_x0 + ($k + 1) * $column_pitch}]
        set y1 [expr {$core_y + $row_y}]
        create_blockage -soft -region [list $x1 $y1 $x2 [expr {$y1 + $sram_height}]]
    }
}

# Spine
# A soft blockage keeps the placer's logic out of the spine, so that the
# slices stay in the channel beside their macros. Left open, the placer drew
# part of every slice towards the tiles' update pins, and the nets between
# those cells and the channel crossed the upper macro row, where Metal2 and
# Metal4 are blocked. The pass-through stages are placed there below, and
# buffers can still go there.
set spine_y1 [expr {$core_y + $upper_row_y + $sram_height}]
create_blockage -soft -region [list $core_x $spine_y1 [expr {$core_x + $core_width}] $tile_y]

# South band
# Only the output register belongs there, below the middle gap of the lower
# row. Elsewhere a soft blockage keeps the resolve in the channel, because its
# nets to the slices would otherwise cross the lower macro row.
set south_y2 [expr {$core_y + $lower_row_y}]
set window_x1 [expr {$die_width / 2 - $output_window / 2}]
set window_x2 [expr {$die_width / 2 + $output_window / 2}]
create_blockage -soft -region [list $core_x $core_y $window_x1 $south_y2]
create_blockage -soft -region [list $window_x2 $core_y [expr {$core_x + $core_width}] $south_y2]

# Rows beside the macro pins
# Kept free by the placer for the delay cells of hold repair at the macro inputs.
set strip [expr {$sram_pin_rows * $row_height}]
set channel_bottom [expr {$core_y + $lower_row_y + $sram_height}]
set channel_top [expr {$core_y + $upper_row_y}]
for {set k 0} {$k < 4} {incr k} {
    set x1 [expr {$macro_x0 + $k * $column_pitch}]
    set x2 [expr {$x1 + $sram_width}]
    create_blockage -soft -region [list $x1 $channel_bottom $x2 [expr {$channel_bottom + $sram_halo + $strip}]]
    create_blockage -soft -region [list $x1 [expr {$channel_top - $sram_halo - $strip}] $x2 $channel_top]
}

# Scan cells
# On this kit scan_replace fails once the grid exists, so it runs here, and
# ahead of the pass-through placement, which needs the final cell widths.
scan_replace

# Pass-through pins
# Both edges carry the bus in one order, south to north side[0..7] then
# data[0..127], on adjacent Metal3 tracks in the middle of the spine.
set bus {}
for {set i 0} {$i < 8} {incr i} {
    lappend bus "side\[$i\]"
}
for {set i 0} {$i < 128} {incr i} {
    lappend bus "data\[$i\]"
}
set track_pitch 0.42
set spine_bottom [expr {$core_y + $upper_row_y + $sram_height + $sram_halo}]
set spine_top [expr {$core_y + $tile_row_y - $sram_halo}]
set bus_y0 [snap_up [expr {($spine_bottom + $spine_top) / 2 - [llength $bus] * $track_pitch / 2}] $track_pitch]
for {set bit 0} {$bit < [llength $bus]} {incr bit} {
    set y [expr {$bus_y0 + $bit * $track_pitch}]
    place_pin -pin_name fb_in_[lindex $bus $bit] -layer $pin_layer_horizontal -location [list 0 $y] \
        -pin_size {0.8 0.2} -force_to_die_boundary
    place_pin -pin_name fb_out_[lindex $bus $bit] -layer $pin_layer_horizontal -location [list $die_width $y] \
        -pin_size {0.8 0.2} -force_to_die_boundary
}

# Pass-through stages
set stage_registers {}
# The first stage is what the west pins load and the second what drives the
# east pins. Each is placed as a fixed block in the spine, centred at a third
# and two thirds of the width. A row of 3.78 um holds nine bus tracks, so bit
# j goes to row j/9 above the first pin and to column j%9, and every bit runs
# straight across at about its pins' height.
set first_row_y [expr {$core_y + [snap_down [expr {$bus_y0 - $core_y}] $row_height]}]
foreach stage {first second} fraction {0.333 0.667} port {fb_in_ fb_out_} {
    set registers {}
    for {set bit 0} {$bit < [llength $bus]} {incr bit} {
        set net [[$block findBTerm $port[lindex $bus $bit]] getNet]
        set found {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] && [$iterm getIoType] eq [expr {$stage eq "first" ? "INPUT" : "OUTPUT"}]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            fail "pass-through bit $port[lindex $bus $bit] reaches [llength $found] $stage-stage registers, expected 1"
            continue
        }
        lappend registers $found
    }
    if {[llength $registers] != [llength $bus]} continue
    dict set stage_registers $stage $registers

    set widest [tcl::mathfunc::max {*}[lmap inst $registers {microns [[$inst getMaster] getWidth]}]]
    set column_pitch [snap_up [expr {$widest + 2 * $site_width}] $site_width]
    set block_x0 [expr {$core_x + [snap_down [expr {$die_width * $fraction - 4.5 * $column_pitch - $core_x}] $site_width]}]
    for {set bit 0} {$bit < [llength $registers]} {incr bit} {
        set inst [lindex $registers $bit]
        set x [expr {$block_x0 + ($bit % 9) * $column_pitch}]
        set y [expr {$first_row_y + ($bit / 9) * $row_height}]
        foreach row [$block getRows] {
            if {[[$row getBBox] yMin] == [dbu $y]} {
                $inst setOrient [$row getOrient]
            }
        }
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
    }
    puts [format "pass-through %s stage: %d registers from %.2f %.2f" $stage [llength $registers] $block_x0 $first_row_y]
}

# Pass-through repeaters
# Each of the three 1 mm runs of every bit (west pins to the first stage,
# first to second, second to east pins) gets a repeater in its middle, and
# the bus gets its own port buffers at both core edges, all fixed in the
# bit's row like the stages. Left to the port buffering and repair, a bit was
# a sg13g2_buf_1 driving 1 mm (1.05 pF, -5 ns at global route). The nets
# between the pins and the outer repeaters are dont_touch, so that
# buffer_ports and repair keep them. The stages' inputs stay free for hold
# repair, and their outputs for the scan chains.
set repeater_master [$db findMaster $passthrough_repeater]
set repeater_width [microns [$repeater_master getWidth]]
set repeater_pitch [snap_up [expr {$repeater_width + 2 * $site_width}] $site_width]
set block_width [expr {9 * $repeater_pitch}]
set core_x2 [expr {$core_x + $core_width}]
proc repeater_block_x {centre} {
    global core_x site_width block_width repeater_pitch
    return [expr {$core_x + [snap_down [expr {$centre - $block_width / 2 + $repeater_pitch / 2 - $core_x}] $site_width]}]
}
set repeater_x0 [list $core_x \
    [repeater_block_x [expr {$die_width / 6}]] \
    [repeater_block_x [expr {$die_width / 2}]] \
    [repeater_block_x [expr {$die_width * 5 / 6}]] \
    [snap_down [expr {$core_x2 - $block_width + $repeater_pitch - $repeater_width}] $site_width]]
set repeaters 0
if {[dict size $stage_registers] == 2} {
    proc add_repeater {name driver_net bit column x0} {
        global block repeater_master repeater_pitch first_row_y row_height
        set inst [odb::dbInst_create $block $repeater_master $name]
        set output [odb::dbNet_create $block ${name}_out]
        [$inst findITerm X] connect $output
        foreach iterm [$driver_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $output
            }
        }
        # The port's name goes with the port, because write_verilog names
        # the port's bit after its net, and a register left on a net of the
        # port's name drove the port too in the netlist.
        foreach bterm [$driver_net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                $bterm disconnect
                $bterm connect $output
                set port_name [$driver_net getName]
                $driver_net rename ${name}_in
                $output rename $port_name
            }
        }
        [$inst findITerm A] connect $driver_net
        set y [expr {$first_row_y + ($bit / 9) * $row_height}]
        foreach row [$block getRows] {
            if {[[$row getBBox] yMin] == [dbu $y]} {
                $inst setOrient [$row getOrient]
            }
        }
        $inst setLocation [dbu [expr {$x0 + ($bit % 9) * $repeater_pitch}]] [dbu $y]
        $inst setPlacementStatus FIRM
        return $output
    }
    for {set bit 0} {$bit < [llength $bus]} {incr bit} {
        set first [lindex [dict get $stage_registers first] $bit]
        set second [lindex [dict get $stage_registers second] $bit]
        set chain {}
        set net [[$block findBTerm fb_in_[lindex $bus $bit]] getNet]
        lappend chain $net
        set net [add_repeater passthrough_repeater_0_$bit $net $bit 0 [lindex $repeater_x0 0]]
        lappend chain $net
        set net [add_repeater passthrough_repeater_1_$bit $net $bit 1 [lindex $repeater_x0 1]]
        lappend chain $net
        set net [[$first findITerm Q] getNet]
        lappend chain $net
        set net [add_repeater passthrough_repeater_2_$bit $net $bit 2 [lindex $repeater_x0 2]]
        lappend chain $net
        set net [[$second findITerm Q] getNet]
        lappend chain $net
        set net [add_repeater passthrough_repeater_3_$bit $net $bit 3 [lindex $repeater_x0 3]]
        lappend chain $net
        set net [add_repeater passthrough_repeater_4_$bit $net $bit 4 [lindex $repeater_x0 4]]
        lappend chain $net
        if {[[$block findBTerm fb_out_[lindex $bus $bit]] getNet] ne $net} {
            fail "pass-through bit [lindex $bus $bit] does not end on its east pin after the repeaters"
        }
        foreach index {0 1 6 7} {
            [lindex $chain $index] setDoNotTouch 1
        }
        incr repeaters 5
    }
}
puts [format "pass-through repeaters: %d, blocks from x %s" $repeaters [join [lmap x $repeater_x0 {format %.2f $x}] {, }]]

# Other pins
place_recorded_pins $flow_dir/pins.txt

# Rows and taps
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro supply straps
# The stock grid does not reach the macros' Metal4 pins, so Metal5 straps
# cross them and join TopMetal1 above.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

define_pdn_grid -name tile -macro -cells $tile_master -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid tile -layer Metal5 -width 2.0 -pitch 30.0 -offset 5.0
add_pdn_connect -grid tile -layers {Metal4 Metal5}
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

pdngen

# Metal4 beside the core straps
# The via stacks from the Metal1 rails to TopMetal1 carry Metal4 pads as wide
# as the strap, and the detailed router placed Metal4 wires 0.08 um from them
# (M4.b at sign-off, none in its own check). A routing obstruction on Metal4
# over each strap's column, 0.3 um wider on each side, keeps signals away.
set m4 [[ord::get_db_tech] findLayer Metal4]
set strap_keepout [dbu 0.3]
set strap_columns 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire_box [$swire getWires] {
            if {[$wire_box isVia] || [[$wire_box getTechLayer] getName] ne "TopMetal1"} continue
            odb::dbObstruction_create $block $m4 \
                [expr {[$wire_box xMin] - $strap_keepout}] [$wire_box yMin] \
                [expr {[$wire_box xMax] + $strap_keepout}] [$wire_box yMax]
            incr strap_columns
        }
    }
}
puts "Metal4 obstructions over TopMetal1 straps: $strap_columns"

# Repeater sizes
# Set once the grid is connected, because global_connect skips dont_touch cells.
foreach inst [$block getInsts] {
    if {[string match passthrough_repeater_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Checks
check_macros
check_supply_connections
check_supply_grid -floorplanning

finish_stage floorplan $::env(GCR_RESULTS)/2_floorplan.odb
