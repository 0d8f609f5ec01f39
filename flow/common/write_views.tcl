# Hand-off views of one level, one kind of view a session

set level $::env(VIEW_LEVEL)
set kind $::env(VIEW_KIND)
set out $::env(VIEW_DIR)
file mkdir $out

# Constraints
# Each mode's file sources the common file by its path from the project root.
# The views take the common file in its place, so they read the same from any
# folder. They still source sign-off's SDC procedures for the port budgets.
if {$kind eq "constraints"} {
    set common_name constraints/${level}_common.sdc
    set file [open $common_name]
    set common [read $file]
    close $file
    foreach mode {func shift} {
        set mode_name constraints/${level}_$mode.sdc
        set file [open $mode_name]
        set text [read $file]
        close $file
        set pattern "(#\[^\n\]*\n)?source [string map {. \\.} $common_name]\n"
        if {[regsub $pattern $text $common text] != 1} {
            error "$mode_name does not source $common_name once"
        }
        set file [open $out/${level}_$mode.sdc w]
        puts $file "# Written by flow/common/write_views.tcl from $mode_name and $common_name"
        puts -nonewline $file $text
        close $file
    }
    exit
}

# Cell and macro views of one corner
if {[info exists ::env(VIEW_CORNER)]} {
    set corners [list $::env(VIEW_CORNER)]
} else {
    set corners typ
}
set corner [lindex $corners 0]
if {$level eq "gcr" && $kind eq "timing"} {
    source flow/gcr/settings.tcl
    set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
    set sram_lib build/platform/ihp-sg13g2/lib/${sram_master}_[dict get $sram_views $corner].lib
    set macro_libs [dict create $corner [list $sram_lib $::env(TILE_VIEWS)/gcr_tile_$corner.lib]]
}
source flow/common/views.tcl
read_db $::env(VIEW_DB)

# Parasitics
if {$kind eq "parasitics"} {
    # Every stage sources setRC.tcl, which writes the estimate's via
    # resistances, a tenth of the kit's, into the database. The kit's values
    # are taken from its technology LEF again before extraction.
    set file [open $platform_dir/lef/sg13g2_tech.lef]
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
            puts "$cut_layer: $ohms ohm a cut"
        }
    }
    close $file

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/${level}_typ.spef

    # The kit's rules hold one nominal model. The slow corner takes 12% more
    # capacitance and the fast corner 12% less, with the same resistance, as
    # in sign-off's extraction. adjust_rc scales the extracted values, not the
    # last adjusted ones.
    adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
    write_spef $out/${level}_slow.spef
    adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
    write_spef $out/${level}_fast.spef
}

# Timing model
# One corner is loaded a session, because with several every view gets the
# slow corner's clock to output. The SDC leaves out the clock's driving cell,
# which write_timing_model would otherwise add to every arc. scan_en is left
# free, so that the view keeps its arcs for both modes. A routed level is
# timed on its corner's SPEF with the built tree's latency, and a placed one
# on placement estimates with ideal clocks. The SPEF is read rather than
# extracted here, because extract_parasitics gives the timer no wires.
if {$kind eq "timing"} {
    set ::timing_model 1
    set ::scan_en_free 1
    set spef $::env(VIEW_SPEF)
    if {$spef ne ""} {
        set ::clock_tree_built 1
    }
    read_sdc constraints/${level}_func.sdc
    if {$spef ne ""} {
        read_spef $spef
    } else {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
    }
    write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
}

# Abstract
if {$kind eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# Netlists
# The plain netlist leaves out the cells without signal pins (fill and
# decap). The one with supplies keeps every cell, as the layout has them.
if {$kind eq "netlist"} {
    set physical_cells {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signal_pins 0
            foreach pin [$master getMTerms] {
                if {[$pin getSigType] ni {POWER GROUND}} {
                    incr signal_pins
                }
            }
            if {$signal_pins == 0 && [get_lib_cells -quiet [$master getName]] ne ""} {
                lappend physical_cells [$master getName]
            }
        }
    }
    puts "left out of $level.v: $physical_cells"
    write_verilog -remove_cells $physical_cells $out/$level.v
    write_verilog -include_pwr_gnd $out/${level}_pg.v
}
