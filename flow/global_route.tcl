# ==============================================================================
# global_route.tcl : global routing and timing repair on routed estimates
# ==============================================================================

# The stage runs four times, in a session of one corner and mode each, as
# sign-off times them: in func with the slow corner it repairs slew, setup
# and hold, with the fast one hold only, and in shift hold at the fast corner
# and hold and setup at the slow one (GR_IN, GR_OUT, REPAIR_STEPS, SDC_FILE,
# HOLD_MARGIN_PS). Estimates from global routing live only in the session
# that routed, so each session routes again.
read_db $::env(GR_IN)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

set out_dir $::env(ROUTE_DIR)

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# M2 and M3 carry the cell pins and M4 the macro pin escapes, so they keep
# more of their tracks for the detailed router. With 0.50 and 0.35 on M2 and
# M3, the first detailed-routing pass (run r003) left 15,500 of its 27,000
# violations on M2 and 6,600 on M3, while M7 carried 11 of 780 mm of wire.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

global_route -congestion_iterations 50 \
    -congestion_report_file $out_dir/congestion.rpt \
    -guide_file $out_dir/route.guide

estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Timing repair on routed estimates
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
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

# As after the tree, the test pins keep the mode's values for hold repair,
# and the fanout limit of flow/repair.tcl holds. As there, the slew,
# capacitance and fanout repair releases the pins that the mode's case
# analysis holds, since the resizer skips nets held constant.
set_max_fanout 32 [current_design]
set sdc_channel [open $::env(SDC_FILE)]
set sdc_text [read $sdc_channel]
close $sdc_channel
set case_values [regexp -all -inline {set_case_analysis\s+(\d)\s+\[get_ports\s+(\w+)\]} $sdc_text]
if {[regexp -all {set_case_analysis} $sdc_text] != [llength $case_values] / 3} {
    error "$::env(SDC_FILE): a set_case_analysis line is not of the form set_case_analysis VALUE \[get_ports NAME\]"
}
global_route -start_incremental
foreach step $::env(REPAIR_STEPS) {
    switch -- $step {
        design {
            foreach {line value port} $case_values {
                unset_case_analysis [get_ports $port]
            }
            repair_design -slew_margin 10 -cap_margin 10
            foreach {line value port} $case_values {
                set_case_analysis $value [get_ports $port]
            }
        }
        setup {
            repair_timing -setup -setup_margin 5
        }
        hold {
            set_dont_touch $macro_input_nets
            release_test_mode
            repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
            hold_test_mode
            unset_dont_touch $macro_input_nets
        }
        default {
            error "unknown repair step $step"
        }
    }
}
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair_$::env(GR_NAME).rpt

estimate_parasitics -global_routing

set timing_report $out_dir/global_timing_$::env(GR_NAME).rpt
file delete $timing_report
foreach command {
    {report_worst_slack -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -digits 1}
    {report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 1}
    {report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1}
} {
    tee -file $timing_report -append $command
}
puts "global route $::env(GR_NAME): setup endpoints missed: [sta::endpoint_violation_count max]"
puts "global route $::env(GR_NAME): hold endpoints missed: [sta::endpoint_violation_count min]"
write_db $::env(GR_OUT)
