# ==============================================================================
# global_route.tcl : global routing and timing repair on routed estimates
# ==============================================================================

# The stage runs twice, in a session of one corner each, as sign-off times
# them: with the slow corner it repairs slew, setup and hold, with the fast
# one hold only (GR_IN, GR_OUT, REPAIR_STEPS). Estimates from global routing
# live only in the session that routed, so each session routes again.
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

# As after the tree, the test pins keep the mode's values for hold repair.
global_route -start_incremental
foreach step $::env(REPAIR_STEPS) {
    switch -- $step {
        design {
            repair_design -slew_margin 10 -cap_margin 10
        }
        setup {
            repair_timing -setup -setup_margin 5
        }
        hold {
            set_dont_touch $macro_input_nets
            repair_timing -hold -hold_margin 5 -max_buffer_percent 20
            unset_dont_touch $macro_input_nets
        }
        default {
            error "unknown repair step $step"
        }
    }
}
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair_[join $corners _].rpt

estimate_parasitics -global_routing

set timing_report $out_dir/global_timing_[join $corners _].rpt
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
puts "global route [join $corners _]: setup endpoints missed: [sta::endpoint_violation_count max]"
puts "global route [join $corners _]: hold endpoints missed: [sta::endpoint_violation_count min]"
write_db $::env(GR_OUT)
