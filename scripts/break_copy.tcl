# Deliberately broken copy of a database, to see an own check fail
# BREAK_KIND is one of:
#   scan_enable   the SCE pin of one scan flop is tied low, so its chain breaks
#   stall         u_tile2/stall is tied low instead of driven by stall_q
#   passthru      fb_in_data[5] skips its first stage, and the die is 40 um taller
#   off_chain     one functional scan flop leaves its chain, whose next flop
#                 takes its SCD net
#   spare_on_chain  one scan flop on a chain is renamed as a spare flop

read_db $::env(BREAK_DB)
set block [ord::get_db_block]
set kind $::env(BREAK_KIND)

proc tie_low_net {block} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
            return [[$inst findITerm L_LO] getNet]
        }
    }
    error "no sg13g2_tielo in the block"
}

proc first_register {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
            return [$iterm getInst]
        }
    }
    error "no register on net [$net getName]"
}

switch $kind {
    scan_enable {
        set flops [lmap inst [$block getInsts] {expr {[$inst findITerm SCE] ne "NULL" ? $inst : [continue]}}]
        set inst [lindex $flops 1000]
        set enable [$inst findITerm SCE]
        $enable disconnect
        $enable connect [tie_low_net $block]
        puts "break_copy: SCE of [$inst getName] tied low"
    }
    stall {
        set pin [[$block findInst u_tile2] findITerm stall]
        $pin disconnect
        $pin connect [tie_low_net $block]
        puts "break_copy: u_tile2/stall tied low"
    }
    passthru {
        set port_net [[$block findBTerm {fb_in_data[5]}] getNet]
        set stage_a [first_register $port_net]
        set stage_b [first_register [[$stage_a findITerm Q] getNet]]
        set data [$stage_b findITerm D]
        $data disconnect
        $data connect $port_net
        set die [$block getDieArea]
        $die set_yhi [expr {[$die yMax] + 40 * [$block getDbUnitsPerMicron]}]
        $block setDieArea $die
        puts "break_copy: [$stage_b getName] takes fb_in_data\[5\] directly, die 40 um taller"
    }
    off_chain {
        foreach inst [$block getInsts] {
            if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
            set next ""
            foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next $iterm
                }
            }
            if {$next ne ""} break
        }
        set chain_net [[$inst findITerm SCD] getNet]
        [$inst findITerm SCD] disconnect
        $next disconnect
        $next connect $chain_net
        puts "break_copy: [$inst getName] off its chain, [[$next getInst] getName] takes its SCD net"
    }
    spare_on_chain {
        foreach inst [$block getInsts] {
            if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] ne "NULL"
                    && ![string match spare_* [$inst getName]]} break
        }
        set name [$inst getName]
        $inst rename spare_999_flop
        puts "break_copy: $name on its chain renamed spare_999_flop"
    }
    default {
        error "unknown BREAK_KIND $kind"
    }
}

write_db $::env(BREAK_OUT)
