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
# write_abstract_lef writes no antenna figures and gives every pin USE SIGNAL.
# The figures are found before it runs, so that a pin without them stops the
# session with no LEF written, and are added to its LEF after. A pin's gate
# and diffusion areas are the sums over the cell pins on its net. The gate
# area is stated on the pin's layer, as if every gate joined there, and the
# diffusion area on the highest layer that the net's own wires use, because a
# driver that the block joins only through an upper layer does not yet
# protect the top's wires on the lower ones. The partial metal area is
# the net's routed metal on each layer, without cuts; a placed database has
# none.
if {$kind eq "abstract"} {
    set block [ord::get_db_block]

    # Cell figures
    # Tcl can't take the vectors in which odb returns antenna areas, so the
    # figures are read from the kit's LEF that the database was built from. A
    # cell pin that states one area on two layers counts it once, as
    # check_antennas does.
    set file [open $platform_dir/lef/sg13g2_stdcell.lef]
    set cell_figures [dict create]
    foreach line [split [read $file] "\n"] {
        regexp {^MACRO\s+(\S+)} $line -> master_name
        regexp {^\s*PIN\s+(\S+)} $line -> pin_name
        if {[regexp {^\s*ANTENNAMODEL\s+(\S+)} $line -> model] && $model ne "OXIDE1"} {
            error "sg13g2_stdcell.lef: $master_name/$pin_name has ANTENNAMODEL $model, and only OXIDE1 is read"
        }
        if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> figure value]} {
            set key $master_name/$pin_name
            if {![dict exists $cell_figures $key]} {
                dict set cell_figures $key {GATE 0.0 DIFF 0.0}
            }
            if {$value > [dict get $cell_figures $key $figure]} {
                dict set cell_figures $key $figure $value
            }
        }
    }
    close $file

    # Pin figures
    set dbu [$block getDbUnitsPerMicron]
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set pin_figures [dict create]
    set floating {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pin_name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            error "$level.lef: pin $pin_name has no net"
        }
        if {[llength [$net getITerms]] == 0} {
            lappend floating $pin_name
            continue
        }
        set pin_layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
        set pin_layers [lsort -unique $pin_layers]
        if {[llength $pin_layers] != 1} {
            error "$level.lef: pin $pin_name lies on [llength $pin_layers] layers ($pin_layers), and one is expected"
        }
        set pin_layer [lindex $pin_layers 0]

        set gate_area 0.0
        set diff_area 0.0
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            set key [[$mterm getMaster] getName]/[$mterm getName]
            if {![dict exists $cell_figures $key]} {
                error "$level.lef: $key on the net of pin $pin_name has no antenna figure in sg13g2_stdcell.lef"
            }
            set cell_gate [dict get $cell_figures $key GATE]
            if {($cell_gate > 0) != [$mterm hasDefaultAntennaModel]} {
                error "$level.lef: the gate area of $key differs between sg13g2_stdcell.lef and the database"
            }
            set gate_area [expr {$gate_area + $cell_gate}]
            set diff_area [expr {$diff_area + [dict get $cell_figures $key DIFF]}]
        }
        if {[$bterm getIoType] eq "INPUT" && $gate_area == 0} {
            error "$level.lef: input $pin_name reaches no gate"
        }
        if {[$bterm getIoType] eq "OUTPUT" && $diff_area == 0} {
            error "$level.lef: output $pin_name has no driver's diffusion"
        }

        set metal_areas [dict create]
        if {[$net getWire] ne "NULL"} {
            $path_iterator begin [$net getWire]
            while {[$path_iterator getNextPath $path]} {
                while {[$path_iterator getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    if {![$shape isVia]} {
                        dict incr metal_areas [[$shape getTechLayer] getName] [expr {[$shape getDX] * [$shape getDY]}]
                    }
                }
            }
        }

        set lines {}
        foreach metal_layer [lsort [dict keys $metal_areas]] {
            set area [expr {double([dict get $metal_areas $metal_layer]) / $dbu / $dbu}]
            lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $metal_layer]
        }
        set diff_layer $pin_layer
        foreach metal_layer [dict keys $metal_areas] {
            set tech [ord::get_db_tech]
            if {[[$tech findLayer $metal_layer] getRoutingLevel] > [[$tech findLayer $diff_layer] getRoutingLevel]} {
                set diff_layer $metal_layer
            }
        }
        if {$diff_area > 0} {
            lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff_area $diff_layer]
        }
        if {$gate_area > 0} {
            lappend lines "    ANTENNAMODEL OXIDE1 ;"
            lappend lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate_area $pin_layer]
        }
        dict set pin_figures $pin_name $lines
    }
    if {$floating ne ""} {
        puts "no antenna figures, as their nets reach no cell: $floating"
    }

    # Clock pins
    # The database is not written back.
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            $bterm setSigType CLOCK
            puts "[$bterm getName]: USE CLOCK"
        }
    }

    write_abstract_lef -bloat_occupied_layers $out/$level.lef

    # Figures into the LEF, after each pin's USE line
    set file [open $out/$level.lef]
    set text [read $file]
    close $file
    set written {}
    set pin_name ""
    foreach line [split [string trimright $text "\n"] "\n"] {
        regexp {^  PIN\s+(\S+)} $line -> pin_name
        lappend written $line
        if {[regexp {^    USE\s} $line] && [dict exists $pin_figures $pin_name]} {
            lappend written {*}[dict get $pin_figures $pin_name]
            dict unset pin_figures $pin_name
        }
    }
    if {[dict size $pin_figures] > 0} {
        file delete $out/$level.lef
        error "$level.lef: no USE line for [dict keys $pin_figures]"
    }
    set file [open $out/$level.lef w]
    puts $file [join $written "\n"]
    close $file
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
