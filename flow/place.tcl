# ==============================================================================
# place.tcl : repair, detailed placement and placement reports
# ==============================================================================

read_db $::env(STITCHED_DB)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

set out_dir $::env(PLACE_DIR)

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# Functional mode holds scan_enable and test_mode constant, which hides their
# fanout trees from repair, so they are released while the design is repaired.
unset_case_analysis [get_ports {scan_enable test_mode}]

# Every switching port gets a buffer of its own next to its pin, so that the
# SoC's driver and load meet one cell and the block's timing does not move
# with the wire behind the pin. The clock port is left to the tree. The test
# pins are released first, because the command skips inputs under case
# analysis.
buffer_ports -inputs -outputs

repair_design
set_case_analysis 0 [get_ports {scan_enable test_mode}]

# Setup repair with 10 ps of margin, which takes rst_n across the core to
# the north-edge AND gates within its budget.
repair_timing -setup -setup_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Each macro must stay where the floorplan put it: fixed, inside the core, on
# the site grid and clear of every other macro.
set block      [ord::get_db_block]
set core       [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set illegal 0
foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        puts "illegal macro $name: not fixed"
        incr illegal
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "illegal macro $name: outside the core"
        incr illegal
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
        puts "illegal macro $name: off the site grid"
        incr illegal
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "illegal macro $name: overlaps [$other getName]"
            incr illegal
        }
    }
}
if {$illegal} {
    error "$illegal illegal macro placements"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

tee -variable setup_messages \
    {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}

# In a mode that stops a clock gate (the collar bypass registers in func and
# mbist), the scan input after a stopped register has no path to time. Such
# endpoints are listed apart, and every other finding of check_setup stops
# the flow.
set stopped {}
set findings {}
set listing 0
foreach line [split $setup_messages "\n"] {
    if {[regexp {There are \d+ unconstrained endpoints} $line]} {
        set listing 1
        continue
    }
    if {$listing && [regexp {^\s+(\S+/SI)$} $line -> endpoint]} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $endpoint]] -filter "direction == output"]
        while {[llength $driver] == 1 && [regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $driver] ref_name]]} {
            set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        }
        set launch {}
        if {[llength $driver] == 1} {
            set launch [get_pins -quiet [get_full_name [get_cells -of_objects $driver]]/CLK]
        }
        if {[llength $launch] == 1 && [llength [get_property $launch clocks]] == 0} {
            lappend stopped $endpoint
            continue
        }
    } elseif {![regexp {^\s+\S+$} $line]} {
        set listing 0
    }
    if {[string trim $line] ne ""} {
        lappend findings $line
    }
}
if {[llength $findings]} {
    set findings [linsert $findings 0 "check_setup findings:"]
}
set setup_messages [join $findings "\n"]

set channel [open $out_dir/check_setup.rpt w]
puts $channel $setup_messages
puts $channel "[llength $stopped] scan inputs after registers whose clock this mode stops"
close $channel

tee -file $out_dir/area.rpt {report_design_area}

file delete $out_dir/timing.rpt
foreach command {
    {report_worst_slack -max -digits 1}
    {report_tns -digits 1}
    {report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
    tee -file $out_dir/timing.rpt -append $command
}

check_power_grid -net VDD
check_power_grid -net VSS

# An unconstrained endpoint or a loop shows in check_setup and stops the
# flow. The database is kept under another name for inspection.
if {[string trim $setup_messages] ne ""} {
    write_db $out_dir/placed_unchecked.odb
    error "check_setup is not clean, see $out_dir/check_setup.rpt"
}

write_db $out_dir/placed.odb
