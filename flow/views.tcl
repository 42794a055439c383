# ==============================================================================
# views.tcl : hand-off views from the final database
# ==============================================================================

set view $::env(VIEW)
if {$view ni {layout timing constraints}} {
    error "VIEW is $view, not layout, timing or constraints"
}

read_db $::env(FINAL_DB)
source [file join [file dirname [info script]] setup.tcl]

set constraints_dir [file join [file dirname [file dirname [file normalize [info script]]]] constraints]
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# ------------------------------------------------------------------------------
# Netlists, abstract and DEF
# ------------------------------------------------------------------------------

if {$view eq "layout"} {
    # Taps, fillers and decaps are left out of the netlist for simulation and
    # timing, and kept in the one with supplies for LVS.
    set physical_masters {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set type [$master getType]
            if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
                lappend physical_masters [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_masters $views_dir/bvsp.v
    write_verilog -include_pwr_gnd $views_dir/bvsp_power.v

    write_def $views_dir/bvsp.def
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Free area of one layer as rectangles: the die less the holes, in slabs
# between the holes' y edges, each slab's spans joined to the one below when
# they match.
proc free_rectangles {die holes} {
    lassign $die die_x0 die_y0 die_x1 die_y1
    set edges [list $die_y0 $die_y1]
    foreach hole $holes {
        lappend edges [lindex $hole 1] [lindex $hole 3]
    }
    set edges [lsort -integer -unique $edges]

    set done {}
    set open {}
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set cuts {}
        foreach hole $holes {
            lassign $hole x0 y0 x1 y1
            if {$y0 < $top && $y1 > $bottom} {
                lappend cuts [list $x0 $x1]
            }
        }
        set spans {}
        set x $die_x0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut x0 x1
            if {$x0 > $x} {
                lappend spans "$x $x0"
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $die_x1} {
            lappend spans "$x $die_x1"
        }

        set next {}
        foreach span $spans {
            set start [expr {[dict exists $open $span] ? [dict get $open $span] : $bottom}]
            dict set next $span $start
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} {
                lappend done [list [lindex $span 0] $start [lindex $span 1] $bottom]
            }
        }
        set open $next
    }
    dict for {span start} $open {
        lappend done [list [lindex $span 0] $start [lindex $span 1] $die_y1]
    }
    return $done
}

if {$view eq "layout"} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

    # Signal pin shapes by layer, and the supply layer
    set pin_shapes {}
    set supply_layers {}
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$supply} {
                    lappend supply_layers $layer
                } else {
                    dict lappend pin_shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set supply_layers [lsort -unique $supply_layers]
    if {[llength $supply_layers] != 1} {
        error "supply pins lie on [llength $supply_layers] layers ($supply_layers), not on one"
    }
    set supply_level [[$tech findLayer [lindex $supply_layers 0]] getRoutingLevel]

    # Every routing layer below the supply straps is obstructed but for the
    # signal pins, each grown by the layer's spacing so that a wire of the
    # top can land on it. The supply layer carries nothing but its pins.
    set obstructions "  OBS\n"
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $supply_level} {
            continue
        }
        set name [$layer getName]
        set spacing [$layer getSpacing]
        set holes {}
        if {[dict exists $pin_shapes $name]} {
            foreach shape [dict get $pin_shapes $name] {
                lassign $shape x0 y0 x1 y1
                lappend holes [list [expr {max($x0 - $spacing, [lindex $die_box 0])}] \
                                    [expr {max($y0 - $spacing, [lindex $die_box 1])}] \
                                    [expr {min($x1 + $spacing, [lindex $die_box 2])}] \
                                    [expr {min($y1 + $spacing, [lindex $die_box 3])}]]
            }
        }
        append obstructions "    LAYER $name ;\n"
        foreach rectangle [free_rectangles $die_box $holes] {
            set microns [lmap value $rectangle {expr {double($value) / $units}}]
            append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}$microns]
        }
    }
    append obstructions "  END\n"

    # write_abstract_lef gives the pins. Its obstructions cover every layer
    # whole, pins and supply straps included, and are replaced.
    set abstract_file $views_dir/bvsp.lef
    write_abstract_lef -bloat_occupied_layers $abstract_file
    set channel [open $abstract_file r]
    set text [read $channel]
    close $channel
    if {![regsub {\n  OBS\n.*?\n  END\n(END bvsp)} $text "\n${obstructions}\\1" text]} {
        error "no obstruction section found in $abstract_file"
    }
    set channel [open $abstract_file w]
    puts -nonewline $channel $text
    close $channel
}

# ------------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ------------------------------------------------------------------------------

if {$view eq "timing"} {
    set corner $::env(CORNER)

    # Extraction writes its segments into the database, so it runs only in
    # these sessions, which write no database or DEF.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views_dir/bvsp_$corner.spef
    read_spef $views_dir/bvsp_$corner.spef

    # write_timing_model would count the driving cell of clk into every arc,
    # which makes hold at the top look better than it is, so the functional
    # constraints are read with set_driving_cell turned into a no-op.
    set ::clock_tree_built 1
    rename set_driving_cell kept_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $constraints_dir/func.sdc
    rename set_driving_cell {}
    rename kept_set_driving_cell set_driving_cell
    set_propagated_clock [all_clocks]

    # A load set after the SPEF is timed wrongly until the SPEF is read again.
    read_spef $views_dir/bvsp_$corner.spef

    set model_file $views_dir/bvsp_$corner.lib
    write_timing_model -library_name bvsp_$corner -cell_name bvsp $model_file

    # The model lists the supplies as signal inputs and gives the cells' area
    # alone. The supplies become pg_pins at the corner's voltage, and the area
    # becomes the die's, which the SoC reserves.
    set channel [open $model_file r]
    set text [read $channel]
    close $channel

    if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
        error "no nom_voltage in $model_file"
    }
    set voltage_maps ""
    foreach bterm [[ord::get_db_block] getBTerms] {
        set type [$bterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set level [expr {$type eq "POWER" ? $voltage : 0.0}]
        set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
        append voltage_maps "  voltage_map ($name, $level);\n"
        set pattern "\n    pin\\(\"$name\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}"
        set pg_pin "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
        if {![regsub $pattern $text $pg_pin text]} {
            error "supply $name is not a plain input pin in $model_file"
        }
    }
    regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text

    set die [[ord::get_db_block] getDieArea]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $units / $units}]]
    if {![regsub {\n    area : [0-9.]+ *\n} $text "\n    area : $die_area;\n" text]} {
        error "no cell area in $model_file"
    }

    set channel [open $model_file w]
    puts -nonewline $channel $text
    close $channel
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

# The port budgets refer to the register nearest the mean clock arrival,
# which is found on the slow corner's extracted parasitics.
if {$view eq "constraints"} {
    set mode $::env(MODE)
    read_spef $views_dir/bvsp_slow.spef
    set ::clock_tree_built 1
    read_sdc $constraints_dir/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views_dir/bvsp_$mode.sdc

    # write_sdc leaves out the units, so those of the constraints are put first.
    set channel [open $views_dir/bvsp_$mode.sdc r]
    set text [read $channel]
    close $channel
    set channel [open $views_dir/bvsp_$mode.sdc w]
    puts $channel "set_units -time ps -capacitance fF"
    puts -nonewline $channel $text
    close $channel
}
