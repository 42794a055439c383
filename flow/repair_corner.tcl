# ==============================================================================
# repair_corner.tcl : repair at one corner and in one mode, after the tree
# ==============================================================================
#
# With the slow and fast corners in one session, the flow's timer saw 43 hold
# misses on the routed block where sign-off, which times one corner a session,
# saw 14 at SS and 412 at FF, all of them paths from input ports, whose
# budgets count from a register's clock arrival (run r004). This stage
# therefore repairs in sessions of one corner each, as sign-off judges.
#
#   REPAIR_IN, REPAIR_OUT  databases read and written
#   CORNERS                one corner: slow or fast
#   SDC_FILE               the mode's constraints (func or shift)
#   REPAIR_STEPS           any of: hold setup, in that order
#   HOLD_MARGIN_PS         hold margin of the repair
#   SETUP_MARGIN_PS        setup margin of the repair
#   REPAIR_NAME            name of this session's report

read_db $::env(REPAIR_IN)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

if {[llength $corners] != 1} {
    error "repair_corner.tcl repairs at one corner a session, not at $corners"
}
set out_dir $::env(CTS_DIR)
set block   [ord::get_db_block]
set name    $::env(REPAIR_NAME)
set report  $out_dir/timing_$name.rpt

estimate_parasitics -placement

proc corner_report {title} {
    global report
    foreach command {
        {report_worst_slack -max -digits 1}
        {report_worst_slack -min -digits 1}
        {report_tns -digits 1}
        {report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 1}
        {report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1}
    } {
        puts "repair $title: $command"
        tee -file $report -append $command
    }
    puts "repair $title: setup endpoints missed: [sta::endpoint_violation_count max]"
    puts "repair $title: hold endpoints missed: [sta::endpoint_violation_count min]"
}

file delete $report
corner_report "$name before"

# Hold delay stays off the nets into the macro pins, as in repair.tcl.
set macro_input_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend macro_input_nets {*}[get_nets -quiet -of_objects $pin]
        }
    }
}
set unique_nets [dict create]
foreach net $macro_input_nets {
    dict set unique_nets [get_full_name $net] $net
}
set macro_input_nets [dict values $unique_nets]

# OpenSTA passes no clock edge through a clock gate whose enable is held at
# 1, so with test_mode held at 1 in shift, the collar bypass registers behind
# their gates were untimed here, and sign-off found 20 hold misses into their
# scan inputs at FF (worst -20.9 ps, run r006), which sign-off times with the
# gate passing the clock. Hold repair in shift therefore releases test_mode,
# which times the paths of both its values, a superset of the mode's. Setup
# keeps it held, since released it would time the functional reset path
# against the scan bound.
set shift_mode [string match *shift.sdc $::env(SDC_FILE)]
proc release_test_mode {} {
    if {$::shift_mode} {
        unset_case_analysis [get_ports test_mode]
    }
}
proc hold_test_mode {} {
    if {$::shift_mode} {
        set_case_analysis 1 [get_ports test_mode]
    }
}

set changed 0
foreach step $::env(REPAIR_STEPS) {
    switch -- $step {
        hold {
            # In func the test pins keep the mode's values. Released, they
            # hid the hold misses at scan inputs between clock leaves that
            # the mode shows (-18.5 ps at global routing on run r004's tree).
            set_dont_touch $macro_input_nets
            release_test_mode
            repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
            hold_test_mode
            unset_dont_touch $macro_input_nets
        }
        setup {
            repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
        }
        default {
            error "unknown repair step $step"
        }
    }
}

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

corner_report "$name after"
write_db $::env(REPAIR_OUT)
