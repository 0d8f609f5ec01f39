# gcr floorplan and flow settings, read by every stage and by check_floorplan.tcl

set thread_count 4

# Outline (um)
set die_size {2960.96 1479.08}
set core_margin 20
set north_band 150
set spine_height 80
set datapath_channel 150
set south_band 40
set output_window 300
set macro_gap 36
set tile_channel_max 25

# Blocks
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set tile_master gcr_tile
set tile_names {u_tile0 u_tile1 u_tile2 u_tile3}
set tile_utilization 0.58
set tile_utilization_tolerance 0.01

# Bin buffer macro names
# The first group of the pattern is the buffer b and the second the sample row k.
set sram_name_pattern {u_bin_buffer\.g_buffer\[(\d)\]\.g_row\[(\d)\]\.}
set sram_name_order {buffer row}

# The macro's max_transition at its inputs in the slow view (ns)
set sram_slew_limit 0.5952

# Keep-outs
set sram_halo 2
set sram_pin_rows 2

# Pins
set pins_north {seg_* s_axil_* fabric_phase clk rst_n scan_*}
set pins_south {cov_*}
set pins_west {fb_in_*}
set pins_east {fb_out_*}
set pin_layer_vertical Metal4
set pin_slot_tracks 4
set pin_layer_horizontal Metal3

# Pass-through
set passthrough_repeater sg13g2_buf_4

# Spare cells
# The top's own logic lies in bands across the die, and reaching all of it
# within 150 um takes about 60 groups, so a group here has one cell of each
# kind.
set top_spare_cells {
    inv sg13g2_inv_2
    nand sg13g2_nand2_2
    nor sg13g2_nor2_2
    mux sg13g2_mux2_2
    xor sg13g2_xor2_1
    flop sg13g2_sdfrbpq_1
}
set spare_step 40
set spare_reach 125
set spare_limit 150

# Tie cells
# A tie net is no timing path, and within 40 um the top kept 1,872 tie cells
# with its spares, where 150 um keeps about half as many.
set tie_share_fanout 8
set tie_share_span 150

# Layers
# Signals route from Metal2 up, and Metal1 carries the cells' own pins.
set signal_layer_min Metal2
set signal_layer_max Metal5
set tile_layer_max Metal4
set supply_pin_layer TopMetal2

# Scan chains of the top's own registers
set core_chains {16 17 18}
set fabric_chain 19

# Cells that repair must never add
# The clock gate is barred because every gate comes from the RTL's wrapper.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Placement
set place_density 0.62
set wns_target -0.375
