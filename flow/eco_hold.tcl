# ==============================================================================
# eco_hold.tcl : hold buffers on the routed database
# ==============================================================================
#
# The swaps of flow/eco.tcl slow cells in place, which leaves a path whose
# cells are all of the slowest flavour short. Each endpoint still under the
# hold margin at the fast corner gets a buffer ahead of its pin, and only the
# nets that changed are routed again. A session times one corner:
#
#   ECO_STEP collect  fast corner: lists the endpoints under the margin
#   ECO_STEP insert   slow corner: buffers the listed endpoints whose setup
#                     slack allows it, legalizes and routes the changed nets
#   ECO_STEP report   either corner: extracts the database and times it
#
#   ECO_IN, ECO_OUT   databases read and written (insert)
#   ECO_LIST          lists of endpoints written by collect, read by insert
#   ECO_NAME          name of the session's report

read_db $::env(ECO_IN)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

if {[llength $corners] != 1} {
    error "eco_hold.tcl times one corner a session, not $corners"
}

set out_dir $::env(ROUTE_DIR)
set block   [ord::get_db_block]
set step    $::env(ECO_STEP)
set name    $::env(ECO_NAME)
set report  $out_dir/eco_hold_$name.rpt

# Margins in ps. A BUFx2 adds about 12 ps at FF and up to 45 ps at SS, so an
# endpoint takes a buffer only where its setup slack at SS keeps the guard
# after it.
set hold_margin  $::env(ECO_HOLD_MARGIN_PS)
set setup_needed 60.0
set path_limit   5000
set buffer_cell  BUFx2_ASAP7_75t_R

# Extraction alone leaves the timer without wire parasitics, so the report
# reads them back from the SPEF that it writes (run r014 timed no wires here).
if {$step eq "report"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out_dir/eco_hold_$name.spef
    read_spef $out_dir/eco_hold_$name.spef
} else {
    read_spef $::env(ROUTED_SPEF)
}

# In shift, test_mode is released as in flow/repair_corner.tcl: held at 1, it
# stops the clock at the collar bypass gates in OpenSTA.
if {[string match *shift.sdc $::env(SDC_FILE)]} {
    unset_case_analysis [get_ports test_mode]
}

file delete $report
foreach command {
    {report_worst_slack -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1}
    {report_check_types -max_slew -max_capacitance -violators}
} {
    tee -file $report -append $command
}
puts "eco_hold $name: setup endpoints missed: [sta::endpoint_violation_count max]"
puts "eco_hold $name: hold endpoints missed: [sta::endpoint_violation_count min]"

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

switch -- $step {
    collect {
        set channel [open $::env(ECO_LIST) w]
        puts $channel "# endpoints under $hold_margin ps of hold at the $corners corner: pin slack_ps"
        set count 0
        foreach path_end [find_timing_paths -path_delay min -group_path_count $path_limit \
                              -endpoint_path_count 1 -slack_max $hold_margin] {
            set pin [$path_end pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            puts $channel "[get_full_name $pin] [format %.1f [get_property $path_end slack]]"
            incr count
        }
        close $channel
        puts "eco_hold $name: endpoints under the margin: $count"
    }
    insert {
        if {$corners ne "slow"} {
            error "the insert step judges setup and runs at the slow corner"
        }

        # Listed endpoints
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

        # Endpoints whose setup allows a buffer
        set chosen {}
        set skipped 0
        foreach pin_name [dict keys $listed] {
            set pin [sta::find_pin $pin_name]
            if {$pin eq "" || $pin eq "NULL"} {
                error "eco_hold $name: no pin $pin_name"
            }
            set setup [get_property $pin slack_max]
            if {$setup ne "INF" && $setup < $setup_needed} {
                puts "eco_hold $name: $pin_name left, setup slack [format %.1f $setup] ps"
                incr skipped
                continue
            }
            lappend chosen $pin
        }
        puts "eco_hold $name: endpoints to buffer: [llength $chosen], left for setup: $skipped"

        # With nothing to buffer, the routed database stands as it is and the
        # router is not run again. ECO_HOLD_BUFFERS = 0 keeps it too, for a run
        # that is to reach sign-off without this step.
        if {[llength $chosen] > 0 && !$::env(ECO_HOLD_BUFFERS)} {
            puts "eco_hold $name: buffers turned off, [llength $chosen] endpoints left under the margin"
        }
        if {[llength $chosen] > 0 && $::env(ECO_HOLD_BUFFERS)} {
            # The rest of the placement stays where it is.
            set moved_before {}
            foreach inst [$block getInsts] {
                if {[$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend moved_before $inst
                }
            }

            global_route -start_incremental

            set inserted 0
            set changed_nets {}
            foreach pin $chosen {
                set pin_name [get_full_name $pin]
                set net [$pin net]
                if {$net eq "" || $net eq "NULL"} {
                    error "eco_hold $name: pin $pin_name is on no net"
                }
                set db_net [sta::sta_to_db_net $net]
                set db_inst [sta::sta_to_db_inst [$pin instance]]
                set box [$db_inst getBBox]
                set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] -load_pins [list $pin] \
                    -location [list $x $y] -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
                lappend changed_nets $db_net
                incr inserted
            }
            puts "eco_hold $name: buffers inserted: $inserted"

            detailed_placement
            foreach inst $moved_before {
                $inst setPlacementStatus PLACED
            }
            check_placement -verbose

            # The old wires of a net that lost a load would keep their branch to
            # it, so they are rebuilt from new guides.
            foreach db_net [lsort -unique $changed_nets] {
                set wire [$db_net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
            global_route -end_incremental

            detailed_route \
                -output_drc $out_dir/eco_hold_drc.rpt \
                -droute_end_iter 64 \
                -verbose 1
        }
        write_db $::env(ECO_OUT)
    }
    report {
        # The reports above are the result of this step.
    }
    default {
        error "ECO_STEP is $step, not collect, insert or report"
    }
}
