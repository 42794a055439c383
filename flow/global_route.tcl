# ==============================================================================
# global_route.tcl : global routing and timing repair on routed estimates
# ==============================================================================

# The stage runs four times, in a session of one corner and mode each, as
# sign-off times them: in func with the slow corner it repairs slew, setup
# and hold, with the fast one hold only, and in shift hold at the fast corner
# and hold and setup at the slow one (GR_IN, GR_OUT, REPAIR_STEPS, SDC_FILE,
# HOLD_MARGIN_PS). The fast sessions also buffer scan inputs launched from
# another clock leaf (step scan_hold, SCAN_HOLD_MARGIN_PS). Estimates from global routing live only in the session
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
# A scan input (SI) is joined to the output of the register before it in the
# chain, with no logic between, so the swaps on the routed database cannot
# slow its path, and the routed clock moves its hold. On run r013's database,
# 11,025 scan inputs whose launching register hangs on the same clock leaf
# read at most 9.4 ps less hold at FF after routing than on these estimates,
# and none ended under 8 ps. Those launched from another leaf (548) or through
# a buffer (1,962) read up to 15.3 ps less, and five of them ended between
# +3.9 and +8 ps, under the margin that the block keeps for the SoC. Each such
# scan input under SCAN_HOLD_MARGIN_PS here takes a buffer ahead of its pin,
# placed at its register, before detailed routing; the same-leaf ones keep
# the margin of the repair. Shift setup has over 70 ps to spare at SS. The
# step runs ahead of the session's hold repair, which then sees the buffers:
# run after it, the 137 buffers of the shift session left two macro write
# inputs at +7.3 ps on the estimates, against +13.1 ps without them.
proc scan_launch_leaf {db_inst} {
    # Clock net of the register that drives the instance's SI, or "" where a
    # buffer, latch or port drives it.
    set net [[$db_inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {![string match SDF* [[$driver getMaster] getName]]} {
            return ""
        }
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin eq "NULL"} {
            return ""
        }
        set clock_net [$clock_pin getNet]
        if {$clock_net eq "NULL"} {
            return ""
        }
        return [$clock_net getName]
    }
    return ""
}

proc insert_scan_hold_buffers {margin session} {
    # insert_buffer legalizes each buffer with the detailed placer, which
    # divides by zero (SIGFPE in pointOffMacro) until a placement command of
    # the session has set it up; the database is legal, so nothing moves.
    detailed_placement
    set chosen {}
    set same_leaf 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 200000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        set pin [$path_end pin]
        if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "SI"} {
            continue
        }
        set db_inst [sta::sta_to_db_inst [$pin instance]]
        set capture_pin [$db_inst findITerm CLK]
        if {$capture_pin eq "NULL" || [$capture_pin getNet] eq "NULL"} {
            error "scan hold: [get_full_name $pin] has no clock net"
        }
        if {[scan_launch_leaf $db_inst] eq [[$capture_pin getNet] getName]} {
            incr same_leaf
            continue
        }
        lappend chosen $pin
    }
    set inserted 0
    foreach pin $chosen {
        set db_inst [sta::sta_to_db_inst [$pin instance]]
        set box [$db_inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
            -location [list $x $y] -buffer_name scan_hold_${session}_$inserted \
            -net_name scan_hold_net_${session}_$inserted
        incr inserted
    }
    puts "scan hold $session: scan inputs under $margin ps: [expr {$inserted + $same_leaf}],\
 buffered $inserted, same clock leaf and left $same_leaf"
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
        scan_hold {
            set_dont_touch $macro_input_nets
            release_test_mode
            insert_scan_hold_buffers $::env(SCAN_HOLD_MARGIN_PS) $::env(GR_NAME)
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
