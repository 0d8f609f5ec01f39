# Diodes beside the tile's input pins

proc input_ports {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND} && [$bterm getNet] ne "NULL"} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

proc add_input_diodes {names} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    foreach name $names {
        set bterm [$block findBTerm $name]
        set inst [odb::dbInst_create $block $diode input_diode_[$bterm getId]]
        [$inst findITerm A] connect [$bterm getNet]
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return [llength $names]
}
