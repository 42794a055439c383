# ==============================================================================
# check_clock_tree.tcl : clock arrivals, gate slew and cell flavors, one session
# ==============================================================================

set root   [file dirname [file dirname [file normalize [info script]]]]
set mode   $::env(CHECK_MODE)
set corner $::env(CORNER)

read_db $::env(CHECK_DB)
source $root/flow/setup.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------------------

# setup.tcl takes the corner from the environment, so the libraries it read
# are held to the corner asked for.
set process [dict get {slow SS fast FF typical TT} $corner]
set corner_libraries 0
foreach library [get_libs *] {
    set name [get_name $library]
    if {![string match asap7sc7p5t_* $name]} {
        continue
    }
    if {![string match *_${process}_* $name]} {
        error "library $name does not belong to the $corner corner"
    }
    incr corner_libraries
}
if {!$corner_libraries} {
    error "no standard cell library of the $corner corner was read"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]

set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
    error "the $mode constraints define no clock clk"
}

set ps_per_unit [expr {[sta::time_ui_sta 1.0] / 1e-12}]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set parasitics $::env(CHECK_PARASITICS)
if {$parasitics eq "auto"} {
    set clock_net [[$block findBTerm clk] getNet]
    if {[llength [$clock_net getGuides]] || [$clock_net getWire] ne "NULL"} {
        set parasitics global_routing
    } else {
        set parasitics placement
    }
}

switch -- $parasitics {
    spef {
        read_spef $::env(CHECK_SPEF)
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    placement {
        # As in the flow, clock wires are estimated on M5 (about 19 ohm/um)
        # instead of the platform's 51 ohm/um.
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    default {
        error "unknown parasitics source $parasitics"
    }
}

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------

# Every input pin that Liberty marks as a clock is a sink: register and
# macro clock pins and the clock pins of the gates.
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}

set sinks [get_pins -hierarchical -filter "is_clock == 1 && direction == input" *]
if {![llength $sinks]} {
    error "the design has no clock sink"
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

proc cell_kind {cell} {
    global cell_kinds
    set reference [get_property $cell ref_name]
    if {![info exists cell_kinds($reference)]} {
        set library_cell [get_lib_cells -quiet -of_objects $cell]
        if {[string match ICG* $reference]} {
            set cell_kinds($reference) gate
        } elseif {[llength $library_cell] && [get_property $library_cell is_buffer]} {
            set cell_kinds($reference) buffer
        } elseif {[llength $library_cell] && [get_property $library_cell is_inverter]} {
            set cell_kinds($reference) inverter
        } else {
            set cell_kinds($reference) other
        }
    }
    return $cell_kinds($reference)
}

# Traces a clock net back to its source through buffers, inverters and clock
# gates. The answer is a list: the source (clk, or what drives the net
# instead), the gate whose output this mode holds constant or "", and the
# number of tree cells on the way.
proc net_source {net} {
    global net_sources tree_cells clock_driver_pins
    set name [get_full_name $net]
    if {[info exists net_sources($name)]} {
        return $net_sources($name)
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $ports] + [llength $drivers] != 1} {
        set answer [list "[expr {[llength $ports] + [llength $drivers]}] drivers on net $name" "" 0]
    } elseif {[llength $ports]} {
        set port_name [get_full_name $ports]
        set answer [list [expr {$port_name eq "clk" ? "clk" : "port $port_name"}] "" 0]
    } else {
        set cell [get_cells -of_objects $drivers]
        set kind [cell_kind $cell]
        lappend clock_driver_pins [get_full_name $drivers]
        if {$kind in {buffer inverter}} {
            set input [get_pins -of_objects $cell -filter "direction == input"]
            lassign [net_source [get_nets -of_objects $input]] source stop depth
            set tree_cells([get_full_name $cell]) 1
            set answer [list $source $stop [expr {$depth + 1}]]
        } elseif {$kind eq "gate"} {
            set input [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
            lassign [net_source [get_nets -of_objects $input]] source stop depth
            if {$stop eq "" && [sta::pin_sim_logic_value $drivers] in {0 1}} {
                set stop [get_full_name $cell]
            }
            set answer [list $source $stop $depth]
        } else {
            set answer [list "[get_full_name $drivers] ([get_property $cell ref_name])" "" 0]
        }
    }
    set net_sources($name) $answer
    return $answer
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

# OpenSTA passes no rising edge through a clock gate whose enable the mode
# holds at 1, although the clock passes. Below the nearest such gate, the
# rise arrival is taken as the gate's own rise arrival plus the delay of the
# falling edge from the gate to the sink. The answer is {late early}, or
# empty where the path holds anything but buffers and gates.
proc rise_through_fall {pin} {
    set current $pin
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $current] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return {}
        }
        set cell [get_cells -of_objects $driver]
        set kind [cell_kind $cell]
        if {$kind eq "buffer"} {
            set current [get_pins -of_objects $cell -filter "direction == input"]
        } elseif {$kind eq "gate"} {
            set current [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
            if {[finite [get_property $current arrival_max_rise]]} {
                break
            }
        } else {
            return {}
        }
    }
    set arrivals {}
    foreach side {max min} {
        set rise_at_gate [get_property $current arrival_${side}_rise]
        set fall_at_gate [get_property $current arrival_${side}_fall]
        set fall_at_sink [get_property $pin arrival_${side}_fall]
        if {![finite $rise_at_gate] || ![finite $fall_at_gate] || ![finite $fall_at_sink]} {
            return {}
        }
        lappend arrivals [expr {$rise_at_gate + $fall_at_sink - $fall_at_gate}]
    }
    return $arrivals
}

set classes {register collar_register clock_gate macro}
set clock_driver_pins {}
set late {}
set early {}
set stopped_gates {}
set unclocked {}
set deepest 0
set fall_estimates 0
foreach class $classes {
    foreach state {sinks clocked stopped unclocked} {
        set count($class,$state) 0
    }
}

# A sink that the mode's constants cut off behind a clock gate is stopped.
# Any other sink without clk is unclocked.
foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {[dict exists $macro_masters $reference]} {
        set class macro
    } elseif {[string match ICG* $reference]} {
        set class clock_gate
    } elseif {[string match *_collar* [get_full_name $cell]]} {
        set class collar_register
    } else {
        set class register
    }
    incr count($class,sinks)

    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
        lassign [net_source $net] source stop depth
    } else {
        lassign {"no net" "" 0} source stop depth
    }
    set deepest [expr {max($deepest, $depth)}]

    set name [get_full_name $pin]
    set clock_names {}
    foreach pin_clock [get_property $pin clocks] {
        lappend clock_names [get_name $pin_clock]
    }
    set arrival {}
    if {"clk" in $clock_names} {
        set arrival [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
        if {![finite [lindex $arrival 0]] || ![finite [lindex $arrival 1]]} {
            set arrival [rise_through_fall $pin]
            if {[llength $arrival]} {
                incr fall_estimates
            } else {
                set source "clk without a rising edge"
            }
        }
    }
    if {[llength $arrival]} {
        incr count($class,clocked)
        lappend late  [list [expr {[lindex $arrival 0] * $ps_per_unit}] $name $class]
        lappend early [list [expr {[lindex $arrival 1] * $ps_per_unit}] $name $class]
    } elseif {$source eq "clk" && $stop ne ""} {
        incr count($class,stopped)
        dict set stopped_gates $stop 1
    } else {
        incr count($class,unclocked)
        lappend unclocked [list $name $source]
    }
}

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

# With a SPEF, every net of the clock tree must carry its parasitics.
set unannotated_clock_nets 0
if {$parasitics eq "spef"} {
    tee -variable annotation {report_parasitic_annotation -report_unannotated}
    set clock_drivers {clk 1}
    foreach driver $clock_driver_pins {
        dict set clock_drivers $driver 1
    }
    foreach line [split $annotation "\n"] {
        if {[dict exists $clock_drivers [string trim $line]]} {
            incr unannotated_clock_nets
        }
    }
}

# ------------------------------------------------------------------------------
# Cell flavors
# ------------------------------------------------------------------------------

# Taps, fillers and decaps are physical only and are not counted.
set flavors {standard 0 SL 0 L 0 R 0 other 0 physical 0 macro 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        dict incr flavors macro
    } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        dict incr flavors physical
    } else {
        dict incr flavors standard
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
            dict incr flavors $flavor
        } else {
            dict incr flavors other
        }
    }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# One line a finding, fields apart by tabs.
set lines {}
lappend lines [list session $mode $corner $parasitics]
foreach class $classes {
    set class_late [lsort -real -index 0 [lsearch -all -inline -index 2 $late $class]]
    if {[llength $class_late]} {
        set range [list [format %.1f [lindex $class_late 0 0]] [format %.1f [lindex $class_late end 0]]]
    } else {
        set range {- -}
    }
    set states {}
    foreach state {sinks clocked stopped unclocked} {
        lappend states $count($class,$state)
    }
    lappend lines [concat [list sinks $class] $states $range]
}

# A clock gate's CLK pin is a node inside the tree, ahead of its own
# registers by the gate's delay, so insertion and skew are taken over the
# registers and the macro clock pins. The gates' range is listed above.
set late  [lsearch -all -inline -not -index 2 $late clock_gate]
set early [lsearch -all -inline -not -index 2 $early clock_gate]
if {[llength $late]} {
    set late  [lsort -real -index 0 $late]
    set early [lsort -real -index 0 $early]
    lappend lines [list latest [format %.1f [lindex $late end 0]] [lindex $late end 1]]
    lappend lines [list earliest [format %.1f [lindex $late 0 0]] [lindex $late 0 1]]
    lappend lines [list skew [format %.1f [expr {[lindex $late end 0] - [lindex $late 0 0]}]] \
                       [format %.1f [expr {[lindex $early end 0] - [lindex $early 0 0]}]]]
}
# Clock gate CLK pins are held to the clock slew limit like register clock
# pins, although sign-off judges only the registers.
set gate_slew_worst    -1.0
set gate_slew_pin      -
set gate_slew_measured 0
foreach pin $sinks {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set slews [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    if {![finite [lindex $slews 0]] || ![finite [lindex $slews 1]]} {
        continue
    }
    incr gate_slew_measured
    set slew [expr {[tcl::mathfunc::max {*}$slews] * $ps_per_unit}]
    if {$slew > $gate_slew_worst} {
        set gate_slew_worst $slew
        set gate_slew_pin   [get_full_name $pin]
    }
}
lappend lines [list gate_slew [format %.1f $gate_slew_worst] $gate_slew_pin $gate_slew_measured]

# The arrival at the first cells after clk is the part of the insertion that
# the constraints' driving cell and the entry wire take.
set entry 0.0
set entry_net [get_nets [[[$block findBTerm clk] getNet] getName]]
foreach load [get_pins -quiet -of_objects $entry_net -filter "direction == input"] {
    set arrival [get_property $load arrival_max_rise]
    if {[finite $arrival]} {
        set entry [expr {max($entry, $arrival * $ps_per_unit)}]
    }
}
lappend lines [list entry [format %.1f $entry]]
lappend lines [list tree [llength [array names tree_cells]] $deepest]
lappend lines [list stopped_gates [dict size $stopped_gates]]
lappend lines [list fall_estimates $fall_estimates]
lappend lines [list unclocked [llength $unclocked]]
foreach entry [lrange $unclocked 0 19] {
    lappend lines [list unclocked_pin {*}$entry]
}
lappend lines [list unannotated_clock_nets $unannotated_clock_nets]
lappend lines [concat cells [dict values $flavors]]
lappend lines end

set channel [open $::env(CHECK_RESULT) w]
foreach line $lines {
    puts $channel [join $line \t]
    puts "CHECK [join $line { }]"
}
close $channel
