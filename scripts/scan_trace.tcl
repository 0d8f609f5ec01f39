# Netlist and scan chain lengths of one level, for the scan shift simulation

set database $::env(SCAN_DB)
set out_dir $::env(SCAN_OUT)
set chain_count $::env(SCAN_CHAINS)

read_db $database
set block [ord::get_db_block]
puts "scan_trace: [$block getName] from $database"
file mkdir $out_dir
write_verilog $out_dir/netlist.v

# Lengths of the hardened block's own chains, when this level holds it
set block_lengths {}
if {[info exists ::env(SCAN_BLOCK_LENGTHS)] && $::env(SCAN_BLOCK_LENGTHS) ne ""} {
    set file [open $::env(SCAN_BLOCK_LENGTHS)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^chain (\d+) length (\d+)$} $line -> chain length]} {
            dict set block_lengths $chain $length
        }
    }
    close $file
}

set failures 0
proc fail {message} {
    global failures
    puts "SCAN FAIL $message"
    incr failures
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# The trace walks through buffers and delay cells only. Any other cell on a
# chain (an inverter, a lockup latch) stops it, because the bench would then
# need to know its effect.
proc follows {master} {
    return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

# Next elements of the chain behind a net: scan flops by their SCD pin, a
# hardened block by its scan_in pin, or the level's scan_out port.
proc chain_targets {net chain} {
    set targets {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                lappend targets [list port]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend targets [list flop $inst]
            } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend targets [list block $inst $index]
            } elseif {[follows $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $targets
}

set lengths {}
set block_flops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "chain $chain: port scan_in\[$chain\] is missing or unconnected"
        lappend lengths 0
        continue
    }
    set net [$bterm getNet]
    set length 0
    set seen {}
    while 1 {
        set targets [chain_targets $net $chain]
        if {[llength $targets] != 1} {
            fail "chain $chain: net [plain [$net getName]] after $length registers reaches [llength $targets] chain elements"
            break
        }
        set target [lindex $targets 0]
        set kind [lindex $target 0]
        if {$kind eq "port"} break
        set inst [lindex $target 1]
        if {[dict exists $seen $inst]} {
            fail "chain $chain: loops at [plain [$inst getName]]"
            break
        }
        dict set seen $inst 1
        if {$kind eq "flop" && [string match spare_* [$inst getName]]} {
            fail "chain $chain: holds the spare flop [plain [$inst getName]]"
        }
        if {$kind eq "flop"} {
            incr length
            set next [[$inst findITerm Q] getNet]
        } else {
            set index [lindex $target 2]
            if {![dict exists $block_lengths $index]} {
                fail "chain $chain: enters [plain [$inst getName]] at scan_in\[$index\], whose length is not known"
                break
            }
            incr length [dict get $block_lengths $index]
            incr block_flops [dict get $block_lengths $index]
            set next [[$inst findITerm "scan_out\[$index\]"] getNet]
            puts "scan_trace: chain $chain passes [plain [$inst getName]] chain $index"
        }
        if {$next eq "NULL"} {
            fail "chain $chain: output of [plain [$inst getName]] is unconnected"
            break
        }
        set net $next
    }
    puts "scan_trace: chain $chain length $length"
    lappend lengths $length
}

# Scan flops that no chain holds, and registers that are no scan flop
# Spare flops (spare_*) stay out of the chains and are counted apart.
set flops 0
set others 0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst findITerm SCD] ne "NULL" && [string match spare_* [$inst getName]]} {
        incr spares
    } elseif {[$inst findITerm SCD] ne "NULL"} {
        incr flops
    } elseif {[$master isSequential] && ![$master isBlock] && [$master getName] ne "sg13g2_slgcp_1"} {
        if {$others < 5} {
            puts "scan_trace: [plain [$inst getName]] ([$master getName]) is not a scan flop"
        }
        incr others
    }
}
if {$others > 0} {
    fail "$others registers of this level are not scan flops"
}
set own [expr {[tcl::mathop::+ {*}$lengths] - $block_flops}]
puts "scan_trace: $own of $flops scan flops of this level are on a chain, $spares spare flops on none"
if {$own != $flops} {
    fail "[expr {$flops - $own}] scan flops of this level are on no chain"
}

set file [open $out_dir/chains.txt w]
set header [open $out_dir/chains.svh w]
puts $header "// Written by scripts/scan_trace.tcl from $database"
puts $header "localparam int ChainLength \[[llength $lengths]\] = '{[join $lengths {, }]};"
for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
    puts $file "chain $chain length [lindex $lengths $chain]"
}
close $file
close $header

if {$failures > 0} {
    puts "scan_trace: $failures failure(s)"
    exit 1
}
