# ==============================================================================
# hold.tcl : hold buffers of the ECO, placed for eco/route.py
# ==============================================================================

read_db $::env(ECO_IN)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]
read_spef $::env(ECO_SPEF)

if {$corners ne "slow"} {
    error "hold.tcl judges setup and runs at the slow corner"
}

set block       [ord::get_db_block]
set out_dir     $::env(ECO_ROUTE_DIR)
set buffer_cell BUFx2_ASAP7_75t_R

# A BUFx2 adds about 12 ps at FF and up to 45 ps at SS, so an endpoint takes
# one only where its setup slack at SS keeps the guard after it, as in the
# release flow (flow/eco_hold.tcl).
set setup_needed 60.0

# ------------------------------------------------------------------------------
# Listed endpoints
# ------------------------------------------------------------------------------

set listed [dict create]
foreach list_file $::env(ECO_LIST) {
    set channel [open $list_file]
    foreach line [split [read $channel] "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
            error "unparsed line in $list_file: $line"
        }
        lassign $line pin_name slack
        if {![dict exists $listed $pin_name] || $slack < [dict get $listed $pin_name]} {
            dict set listed $pin_name $slack
        }
    }
    close $channel
}

set chosen {}
set skipped 0
foreach pin_name [lsort [dict keys $listed]] {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL"} {
        error "hold: no pin $pin_name"
    }
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < $setup_needed} {
        puts "hold: $pin_name left, setup slack [format %.1f $setup] ps"
        incr skipped
        continue
    }
    lappend chosen $pin
}
puts "hold: endpoints to buffer: [llength $chosen], left for setup: $skipped"

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set changed_nets {}
set inserted 0
foreach pin $chosen {
    set net [$pin net]
    set db_net [sta::sta_to_db_net $net]
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    set box [$db_inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set buffer_name eco_hold_$inserted
    insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] -load_pins [list $pin] \
        -location [list $x $y] -buffer_name $buffer_name -net_name eco_hold_net_$inserted
    set_placement_padding -instances [list $buffer_name] -left 1 -right 1
    lappend changed_nets $db_net [$block findNet eco_hold_net_$inserted]
    incr inserted
}
puts "hold: buffers inserted: $inserted"

if {$inserted > 0} {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

set channel [open $::env(ECO_CELLS) w]
puts $channel "# hold buffers, written by eco/hold.tcl"
for {set index 0} {$index < $inserted} {incr index} {
    puts $channel eco_hold_$index
}
close $channel

set channel [open $::env(ECO_NETS) w]
puts $channel "# nets that the hold buffers changed or created, written by eco/hold.tcl"
foreach db_net [lsort -unique $changed_nets] {
    set wire [$db_net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $channel [$db_net getName]
}
close $channel
write_db $::env(ECO_OUT)
write_def [file rootname $::env(ECO_OUT)].def
