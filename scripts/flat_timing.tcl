# Flat timing of the stall, broadcast and update paths across the top and its four tiles, one corner a session

set corner $::env(FLAT_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

# Libraries
# The cells' views are the flow's platform copy, which the flow and sign-off
# read and whose figures differ slightly from the kit's own. The kit's only
# fast SRAM view is at -55 C, paired with the cells' -40 C view.
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_liberty $::env(FLAT_PLATFORM)/lib/[dict get $cell_views $corner].lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_[dict get $sram_views $corner].lib

# Netlists and parasitics
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design gcr

# The top's SPEF is read first. A net that crosses a tile's edge is one net in
# the flat netlist, and a later read_spef replaces its network. The tile's
# reading joins its part to the top's at the tile pin, whereas the top's
# network alone never reaches the driver inside the tile, and the net is then
# timed with no wire at all.
proc read_parasitics {} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach tile $::tiles {
        read_spef -path $tile $::env(FLAT_TILE_SPEF)
    }
}
read_parasitics

# Constraints
# With a clock tree in both netlists, the top's SDC propagates every clock
# and times the ports against the registers' mean arrival.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# The SDC's port loads are timed wrongly until the parasitics are read again.
read_parasitics

puts "FLAT $corner: parasitics $::env(FLAT_TILE_SPEF) (each tile) and $::env(FLAT_TOP_SPEF)"
if {$::env(FLAT_ESTIMATE)} {
    puts "FLAT $corner: an estimate, because a level is not final and its wires are the same at both corners"
}
puts "FLAT $corner: $::env(FLAT_CLOCKS) clocks"

set failures 0
proc fail {message} {
    global failures corner
    puts "FLAT FAIL $corner: $message"
    incr failures
}

# Wire on the tiles' edges
# Every net through a tile pin must carry wire from both SPEFs. A net left
# with none shows that the two readings were not joined.
set edge_nets 0
set bare_nets {}
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set wire [$net wire_capacitance [sta::cmd_scene] max]
        incr edge_nets
        if {$wire == 0} {
            lappend bare_nets [get_full_name $pin]
        }
    }
}
puts "FLAT $corner: [llength $bare_nets] of $edge_nets nets on the tiles' pins have no wire"
if {[llength $bare_nets] > 0} {
    fail "nets without wire at [lrange $bare_nets 0 4]"
}

# Owner of a pin: a tile instance or the top
proc owner {pin} {
    if {[regexp {^(u_tile\d)/} [get_full_name $pin] -> tile]} {
        return $tile
    }
    return top
}

# Worst setup and hold slack of one group of paths, with one path an endpoint
proc report_paths {label group args} {
    global corner
    set endpoints 0
    foreach delay {max min} {
        set worst ""
        set worst_pin ""
        set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        foreach path_end $paths {
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_pin [get_full_name [get_property $path_end endpoint]]
            }
        }
        set slack_$delay $worst
        set pin_$delay $worst_pin
        if {$delay eq "max"} {
            set endpoints [llength $paths]
        }
    }
    if {$endpoints == 0} {
        puts [format "FLAT %s %-9s %-7s no endpoint" $corner $label $group]
        return 0
    }
    puts [format "FLAT %s %-9s %-7s endpoints %4d  setup %7.3f  hold %7.3f  (setup at %s)" \
        $corner $label $group $endpoints $slack_max $slack_min $pin_max]
    foreach delay {max min} kind {setup hold} {
        if {[set slack_$delay] < 0} {
            fail [format "%s %s %s slack %.3f ns at %s" $label $group $kind [set slack_$delay] [set pin_$delay]]
        }
    }
    return $endpoints
}

# Stall
# stall_q must reach the enable of every clock gate of a tile, because the
# whole tile stops with the pipeline. At the top the resolve, the register
# file and the fabric clock have gates of their own that it must not reach.
set stall [get_pins u_bin_buffer.stall_q*/CLK]
if {[llength $stall] != 1} {
    fail "expected one stall_q register in u_bin_buffer, found [llength $stall]"
} else {
    set enables [dict create top {}]
    foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
        dict lappend enables [owner $gate] [get_pins [get_full_name $gate]/GATE]
    }
    foreach tile $tiles {
        if {![dict exists $enables $tile]} {
            fail "no clock gate found in $tile"
            continue
        }
        set gate_count [llength [dict get $enables $tile]]
        set reached [report_paths stall $tile -from $stall -to [dict get $enables $tile]]
        puts "FLAT $corner stall reaches $reached of $gate_count clock gates in $tile"
        if {$reached != $gate_count} {
            fail "stall_q reaches $reached of the $gate_count clock gate enables in $tile"
        }
    }
    set reached [report_paths stall top -from $stall -to [dict get $enables top]]
    puts "FLAT $corner stall reaches $reached of [llength [dict get $enables top]] clock gates in the top"
    if {$reached == 0} {
        fail "stall_q reaches no clock gate enable of the top"
    }
}

# Broadcast
# From the sequencer's job registers through each tile's job ports to the
# tile's edge registers
set job_registers [get_pins u_sequencer.job_*/CLK]
if {[llength $job_registers] == 0} {
    fail "no job register found in u_sequencer"
} else {
    puts "FLAT $corner broadcast from [llength $job_registers] job registers"
    foreach tile $tiles {
        if {[report_paths broadcast $tile -from $job_registers -through [get_pins $tile/job_*]] == 0} {
            fail "no broadcast path reaches $tile"
        }
    }
}

# Update
# From each tile's update registers through its upd ports into the
# accumulation
foreach tile $tiles {
    if {[report_paths update $tile -through [get_pins $tile/upd_*]] == 0} {
        fail "no update path leaves $tile"
    }
}

if {$failures > 0} {
    puts "FLAT $corner: $failures failure(s)"
    exit 1
}
puts "FLAT $corner: no stall, broadcast or update path has negative slack"
