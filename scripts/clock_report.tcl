# Clock insertion delay and skew of one level at one corner, the top seen flat with its four tiles

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

# Flow figures that the tree was built to
source flow/gcr/settings.tcl
source flow/gcr/back_end.tcl

set failures 0
proc fail {message} {
    global failures level corner
    puts "TARGET FAIL clock $level $corner: $message"
    incr failures
}

# Libraries of the corner
# The cells' views are the flow's platform copy, which the flow and sign-off
# read and whose figures differ slightly from the kit's own. The kit's only
# fast SRAM view is at -55 C, paired with the cells' -40 C view.
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_liberty $::env(CLOCK_PLATFORM)/lib/[dict get $cell_views $corner].lib
if {$level eq "gcr"} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_[dict get $sram_views $corner].lib
}

# Netlists and parasitics
read_verilog $::env(CLOCK_TILE_NETLIST)
if {$level eq "gcr"} {
    read_verilog $::env(CLOCK_TOP_NETLIST)
}
link_design $level

# The top's SPEF goes first, because a later read_spef replaces the network
# of a net that crosses a tile's edge, and only the tile's reading joins its
# part to the top's at the tile pin.
proc read_parasitics {} {
    global level tiles
    if {$level eq "gcr"} {
        read_spef $::env(CLOCK_TOP_SPEF)
        foreach tile $tiles {
            read_spef -path $tile $::env(CLOCK_TILE_SPEF)
        }
    } else {
        read_spef $::env(CLOCK_TILE_SPEF)
    }
}
read_parasitics

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# The SDC's port loads are timed wrongly until the parasitics are read again.
read_parasitics
puts "TARGET clock $level $corner: $::env(CLOCK_WIRES)"

# Arrival of the rising edge at each clock pin, midway between early and
# late as the port budgets take it, in ns
proc arrivals {pins} {
    set times {}
    foreach pin $pins {
        lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    return $times
}

proc summary {times} {
    set count [llength $times]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double($count)}]
    return [list $count $low $mean $high]
}

proc report {label pins} {
    global level corner
    if {[llength $pins] == 0} {
        fail "no clock pin among the $label"
        return {0 0 0 0}
    }
    set figures [summary [arrivals $pins]]
    lassign $figures count low mean high
    puts [format "TARGET clock %s %s %-22s pins %5d  latency %.3f / %.3f / %.3f ns (min / mean / max)  skew %.3f ns" \
        $level $corner $label $count $low $mean $high [expr {$high - $low}]]
    return $figures
}

# Owner of a pin: a tile instance or the top
proc owner {pin} {
    if {[regexp {^(u_tile\d)/} [get_full_name $pin] -> tile]} {
        return $tile
    }
    return top
}

# Sinks by kind
# The master clock also reaches the fabric registers through their gate, so
# they are taken out of the clk sinks and reported under fabric_clk.
set fabric_names {}
if {$level eq "gcr"} {
    set fabric_pins [all_registers -clock fabric_clk -clock_pins]
    set fabric_names [lmap pin $fabric_pins {get_full_name $pin}]
}
set groups [dict create top {}]
foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_full_name $pin] in $fabric_names} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $master] || $master eq "sg13g2_slgcp_1"} continue
    dict lappend groups [owner $pin] $pin
}

if {$level eq "gcr_tile"} {
    report "clk registers" [dict get $groups top]
} else {
    set top_figures [report "clk top registers" [dict get $groups top]]
    set tile_pins {}
    foreach tile $tiles {
        set pins [expr {[dict exists $groups $tile] ? [dict get $groups $tile] : {}}]
        report "clk $tile registers" $pins
        lappend tile_pins {*}$pins
    }
    set tile_figures [report "clk tile registers" $tile_pins]
    report "clk flat, both levels" [concat [dict get $groups top] $tile_pins]
    report "fabric_clk registers" $fabric_pins

    # Tiles against the top's registers
    # The top's tree gives each tile's clock pin the view's latency of lead,
    # so that the tiles' registers fall among the top's own.
    set tile_offset [expr {[lindex $tile_figures 2] - [lindex $top_figures 2]}]
    puts [format "TARGET clock gcr %s tile registers' mean is %+.3f ns from the top registers' mean (tolerance %.3f at slow)" \
        $corner $tile_offset $leaf_tolerance]
    if {$corner eq "slow" && abs($tile_offset) > $leaf_tolerance} {
        fail [format "the tiles' registers are %+.3f ns from the top's, beyond %.3f ns" $tile_offset $leaf_tolerance]
    }

    # SRAM clock lead over the accumulation slice registers
    # The window of each corner, low and high in ns, is derived in the
    # specification's section on the SRAM clock lead. The lead shrinks at
    # the fast corner with the tree's delays, so both corners are held.
    set sram_lead_window {slow {0.41 1.27} fast {0.30 1.58}}
    lassign [dict get $sram_lead_window $corner] lead_low lead_high
    set macro_pins {}
    foreach macro [get_cells -hierarchical -filter "ref_name == $sram_master" *] {
        lappend macro_pins [get_pins [get_full_name $macro]/A_CLK] [get_pins [get_full_name $macro]/B_CLK]
    }
    set slice_pins {}
    foreach pin [dict get $groups top] {
        if {[string match u_accum.g_slice* [get_full_name $pin]]} {
            lappend slice_pins $pin
        }
    }
    set macro_figures [report "clk SRAM pins" $macro_pins]
    set slice_figures [report "clk slice registers" $slice_pins]
    set lead [expr {[lindex $slice_figures 2] - [lindex $macro_figures 2]}]
    puts [format "TARGET clock gcr %s SRAMs lead the slice registers by %.3f ns (window %.2f to %.2f)" \
        $corner $lead $lead_low $lead_high]
    if {$lead < $lead_low || $lead > $lead_high} {
        fail [format "the SRAM clock leads by %.3f ns, outside %.2f to %.2f ns" $lead $lead_low $lead_high]
    }
}

if {$failures > 0} {
    puts "TARGET clock $level $corner: $failures failure(s)"
    exit 1
}
puts "TARGET clock $level $corner: done"
