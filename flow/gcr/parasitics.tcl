# Extraction of the routed top at the corners, as the views and sign-off
# extract them: with the kit's via resistances, and the capacitance taken at
# 1.12 times nominal for the slow corner and 0.88 times for the fast one

# The kit's via resistances
# Every stage sources setRC.tcl, which writes the estimate's via resistances,
# a tenth of the kit's, into the database. Before extraction the kit's values
# are taken from its technology LEF again, as the views do.
proc restore_via_resistance {} {
    set file [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
    set cut_layer ""
    foreach line [split [read $file] "\n"] {
        regexp {^LAYER\s+(\S+)} $line -> layer_name
        if {[regexp {^\s*TYPE\s+CUT} $line]} {
            set cut_layer $layer_name
        }
        if {[regexp {^END\s} $line]} {
            set cut_layer ""
        }
        if {$cut_layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $cut_layer] setResistance $ohms
        }
    }
    close $file
}

# Extracts the loaded database once and writes root_CORNER.spef for each
# corner named, in that order. adjust_rc scales the extracted values, not the
# last adjusted ones. Extraction drops the router's patches, so a database is
# written before it, never after.
proc write_corner_parasitics {root corners} {
    set factors {slow 1.12 fast 0.88}
    restore_via_resistance
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    foreach corner $corners {
        set factor [dict get $factors $corner]
        adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
        write_spef ${root}_$corner.spef
    }
}
