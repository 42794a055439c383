# ==============================================================================
# global_route.tcl : global routing of the patched block, and hold buffers
# ==============================================================================
#
# The routing of the ECO starts again from global routing with the placement
# of the patch stage: every wire is taken off and the block is routed with
# the settings of the release flow (flow/global_route.tcl), since the router
# could not finish the changed nets between the held wires of the start
# (run r018). A session times one corner:
#
#   ECO_STEP collect  fast corner: lists the endpoints of new logic under
#                     ECO_HOLD_TARGET_PS of hold, and those of the start under
#                     12 ps, on global-route estimates and the start's routed
#                     parasitics
#   ECO_STEP insert   slow corner: buffers the listed endpoints whose setup
#                     slack allows it, legalizes them with every other cell
#                     locked, routes globally again and writes the database
#
#   ECO_IN            placed DEF of the patch stage (read from DEF, since the
#                     start's stored pin access crashed a router session
#                     read from the .odb, run r018)
#   ECO_OUT           database with route guides (insert)
#   ECO_NETS, ECO_CELLS  nets and cells of the patch stage
#   ECO_START_SPEF    parasitics of the start's routed block
#   ECO_LIST          endpoint lists, written by collect and read by insert
#   ECO_NAME          name of the session's report

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
read_def $::env(ECO_IN)

# flow/setup.tcl sets the wire parasitics only for a session that has its
# block already, so they are set here, after the DEF, as it does: without
# them the estimates carried pin capacitance alone, and a path of the change
# that routing left 224 ps short at SS read 286 ps of slack (run r018).
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A DEF carries no global-connection rules, so those of flow/pdn.tcl are set
# again, for the new cells here and for the fill that flow/finish.tcl adds:
# without them 976,710 supply pins of the new cells and the fill stood on no
# net at sign-off (run r019).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect
source [file join [file dirname [info script]] .. flow timing.tcl]

if {[llength $corners] != 1} {
    error "global_route.tcl times one corner a session, not $corners"
}

set block   [ord::get_db_block]
set out_dir $::env(ECO_ROUTE_DIR)
set step    $::env(ECO_STEP)
set name    $::env(ECO_NAME)
set report  $out_dir/global_$name.rpt

# Margins in ps. Endpoints of the change under ECO_HOLD_TARGET_PS are listed
# and buffered up to it: it is the release flow's hold margin at global
# routing (GR_HOLD_MARGIN_PS), which leaves room for the change of the
# estimated nets once routed. A BUFx2 adds about 10 ps at FF and up to 45 ps
# at SS, so an endpoint takes only as many as its setup slack at SS allows
# with 15 ps left, as in the release flow's hold stage (flow/eco_hold.tcl).
set hold_target   $::env(ECO_HOLD_TARGET_PS)
# Start endpoints under start_hold_limit are listed too and buffered up to the
# same target. Routing every wire again moved start endpoints by up to 3.9 ps
# at FF (run r019: u_luma_collar_5 wd_in[50] from +8.1 to +4.2 ps), and a
# buffer after detailed routing costs another pass of the router over the
# whole block, so those that could end under 8 ps get theirs here.
set start_hold_limit 12.0
# Start scan inputs launched from another clock leaf or through a buffer and
# under the release flow's SCAN_HOLD_MARGIN_PS (flow/config.mk) take one
# buffer, as the release flow's global-route stage gives them: such a scan
# link has no logic that a swap could slow, and routing every wire again moved
# one by more than 6 ps, to +5.8 ps at FF (run r020, u_output.entry_data[2842]_reg
# SI, launched from another leaf).
set scan_hold_limit $::env(SCAN_HOLD_MARGIN_PS)
set buffer_fast   10.0
set buffer_slow   45.0
set setup_guard   15.0
set most_buffers  5
# Setup margin of the repair of the change at SS on global-route estimates
set setup_repair_margin 40.0
set path_limit    5000
set buffer_cell   BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Every signal wire goes, so that the router sees one consistent block. The
# wires of the clock tree's own nets (driven by the clock port or a tree
# buffer: root, branches and leaves) stay as the start routed them, unless the
# patch stage changed the net (a leaf that took a new flop). Routed again, the
# leaf clknet_leaf_34_clk came out with the same total resistance and
# capacitance but a longer run to seven clock gates, whose CLK slew at TT
# went from 38.5-41.4 ps to 58.6-61.7 ps against 60 (run r020). The outputs
# of the clock gates are routed again with the signals: with their wires
# kept as well, 1,128 of the router's 3,747 violations after its second pass
# lay on them, 949 against the supply rails on M1 and M2, against 81 on the
# tree's own nets (scratch run on run r020's start, not finished). The 16 tree
# nets with a non-default rule (the root and the trunks, double width and
# spacing) are routed again too: kept, they stood against the supply rails
# on M1 and M2 (as the clock gates' outputs, which carry such rules too, had
# done; why the router reads the start's clean wires so is not known), 37 of
# the 47 violations that five passes could not clear named a clock net with
# such a rule, and the
# router's stubborn-tile pass then outgrew the machine's 47 GB and was
# stopped by the kernel (run r021).
set changed_names [dict create]
set channel [open $::env(ECO_NETS)]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        dict set changed_names $line 1
    }
}
close $channel
proc tree_net {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[$iterm getInst] getMaster]
            return [expr {[$master getType] eq "CORE" && ![string match ICG* [$master getName]]}]
        }
    }
    return 0
}
set destroyed 0
set kept_clock 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"
        && [$net getNonDefaultRule] eq "NULL"
        && ![dict exists $changed_names [$net getName]] && [tree_net $net]} {
        incr kept_clock
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    $net clearGuides
}
puts "eco global route $name: wires taken off: $destroyed, clock tree nets kept with their wires: $kept_clock"

# The layer adjustments of flow/global_route.tcl
proc route_globally {report_file} {
    set_global_routing_layer_adjustment M2 0.65
    set_global_routing_layer_adjustment M3 0.50
    set_global_routing_layer_adjustment M4 0.25
    set_global_routing_layer_adjustment M5-M7 0.15
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    global_route -congestion_iterations 50 -congestion_report_file $report_file
    estimate_parasitics -global_routing
}
route_globally $out_dir/congestion_$name.rpt

# Global-route estimates of the clock put a macro's clock pin 25 ps late
# against its flops where the routed start shows none of it (run r018: -23 ps
# of hold at FF on a start path that the routed block holds by more than
# 8 ps), so every net that the patch left alone is timed with its routed
# parasitics from the start's extraction, read over the estimates, and only
# the changed and new nets keep the estimates.
set kept_spef $out_dir/start_kept_$name.spef
exec python3 [file join [file dirname [info script]] spef_keep.py] $::env(ECO_START_SPEF) \
    $::env(ECO_NETS) $kept_spef >@ stdout
read_spef $kept_spef

# In shift, test_mode is released as in flow/global_route.tcl: held at 1, it
# stops the clock at the collar bypass gates in OpenSTA.
if {[string match *shift.sdc $::env(SDC_FILE)]} {
    unset_case_analysis [get_ports test_mode]
}

file delete $report
foreach command {
    {report_worst_slack -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1}
} {
    tee -file $report -append $command
}

# ------------------------------------------------------------------------------
# New logic
# ------------------------------------------------------------------------------

# An endpoint belongs to the change if its cell is new or the net at its pin
# was created or changed by the patch stage. Other endpoints are the start's,
# whose hold the release flow's routed stage mends by swaps after routing.
proc read_names {path} {
    set names [dict create]
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            dict set names $line 1
        }
    }
    close $channel
    return $names
}
set new_cells [read_names $::env(ECO_CELLS)]
set new_nets  [read_names $::env(ECO_NETS)]

# Clock net of the register that drives an instance's SI, or "" where a
# buffer, latch or port drives it (as flow/global_route.tcl finds it).
proc scan_launch_leaf {db_inst} {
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
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            return ""
        }
        return [[$clock_pin getNet] getName]
    }
    return ""
}

proc belongs_to_change {pin} {
    set inst_name [get_full_name [$pin instance]]
    set net [$pin net]
    if {[dict exists $::new_cells $inst_name]} {
        return 1
    }
    return [expr {$net ne "NULL" && [dict exists $::new_nets [get_full_name $net]]}]
}

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

switch -- $step {
    collect {
        set channel [open $::env(ECO_LIST) w]
        puts $channel "# endpoints of the change under $hold_target ps, of the start under $start_hold_limit ps and start scan inputs from another leaf under $scan_hold_limit ps of hold at the $corners corner (a macro input as its multiplexer's input): pin slack_ps \[target_ps\]"
        set count 0
        set others 0
        set start_listed 0
        set start_macro 0
        set scan_listed 0
        foreach path_end [find_timing_paths -path_delay min -group_path_count 200000 \
                              -endpoint_path_count 1 -slack_max [expr {max($hold_target, $scan_hold_limit)}]] {
            set pin [$path_end pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            set slack [get_property $path_end slack]
            if {![belongs_to_change $pin]} {
                if {$slack < $hold_target} {
                    incr others
                }
                if {$slack >= $start_hold_limit} {
                    if {[get_property $pin lib_pin_name] ne "SI"} {
                        continue
                    }
                    set db_inst [sta::sta_to_db_inst [$pin instance]]
                    set capture_net [[$db_inst findITerm CLK] getNet]
                    if {$capture_net eq "NULL"} {
                        error "eco global route: [get_full_name $pin] has no clock net"
                    }
                    if {[scan_launch_leaf $db_inst] eq [$capture_net getName]} {
                        continue
                    }
                    # One buffer, as the release flow gives such a scan input
                    incr scan_listed
                    puts $channel "[get_full_name $pin] [format %.1f $slack] [format %.1f [expr {$slack + $buffer_fast}]]"
                    continue
                }
                incr start_listed
                # A macro input takes its buffer ahead of the collar's test
                # multiplexer, at the input of the cell that drives it on this
                # path (section 12.4 of the specification), as in
                # eco/hold_pins.tcl after routing.
                set db_inst [sta::sta_to_db_inst [$pin instance]]
                if {[[$db_inst getMaster] isBlock]} {
                    set pins [[$path_end path] pins]
                    if {[llength $pins] < 3 || [lindex $pins 0] ne $pin} {
                        error "eco global route: the hold path to [get_full_name $pin] does not end on it"
                    }
                    set target [lindex $pins 2]
                    if {[$target is_top_level_port] || [get_property $target direction] ne "input"
                        || [$target instance] ne [[lindex $pins 1] instance]} {
                        error "eco global route: no cell input ahead of [get_full_name $pin] on its hold path"
                    }
                    puts "eco global route $name: [get_full_name $pin] [format %.1f $slack] ps, buffered at [get_full_name $target]"
                    set pin $target
                    incr start_macro
                }
            } else {
                if {$slack >= $hold_target} {
                    continue
                }
                incr count
            }
            puts $channel "[get_full_name $pin] [format %.1f $slack]"
        }
        close $channel
        puts "eco global route $name: endpoints of the change under the margin: $count, start endpoints under it: $others"
        puts "eco global route $name: start endpoints under $start_hold_limit ps listed: $start_listed, $start_macro of them on macros"
        puts "eco global route $name: start scan inputs from another leaf or a buffer between $start_hold_limit and $scan_hold_limit ps listed: $scan_listed"
    }
    insert {
        if {$corners ne "slow"} {
            error "the insert step judges setup and runs at the slow corner"
        }
        set listed [dict create]
        foreach list_file $::env(ECO_LIST) {
            set channel [open $list_file]
            foreach line [split [read $channel] "\n"] {
                if {[string match "#*" $line] || [string trim $line] eq ""} {
                    continue
                }
                if {[llength $line] ni {2 3} || ![string is double -strict [lindex $line 1]]
                    || ([llength $line] == 3 && ![string is double -strict [lindex $line 2]])} {
                    error "unparsed line in $list_file: $line"
                }
                lassign $line pin_name slack target
                if {$target eq ""} {
                    set target $hold_target
                }
                if {![dict exists $listed $pin_name] || $slack < [lindex [dict get $listed $pin_name] 0]} {
                    dict set listed $pin_name [list $slack $target]
                }
            }
            close $channel
        }
        set chosen {}
        set left 0
        foreach pin_name [lsort [dict keys $listed]] {
            set pin [sta::find_pin $pin_name]
            if {$pin eq "" || $pin eq "NULL"} {
                error "eco global route: no pin $pin_name"
            }
            lassign [dict get $listed $pin_name] slack target
            set needed [expr {min($most_buffers, int(ceil(($target - $slack) / $buffer_fast)))}]
            set setup [get_property $pin slack_max]
            if {$setup ne "INF"} {
                set needed [expr {min($needed, int(floor(($setup - $setup_guard) / $buffer_slow)))}]
            }
            if {$needed < 1} {
                puts "eco global route $name: $pin_name left, setup slack [format %.1f $setup] ps"
                incr left
                continue
            }
            lappend chosen [list $pin $needed]
        }
        puts "eco global route $name: endpoints to buffer: [llength $chosen], left for setup: $left"

        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }

        # Setup of the change. The copied cones keep the cells that synthesis
        # mapped them to, and the flow's repairs never saw them, so slew,
        # capacitance and setup are repaired here at SS on the new cells and
        # the nets between new cells alone: every start cell and every net
        # with a start pin or a port is held (the resizer stops with RSZ-3006
        # on a net whose load it may not touch), and only new cells move or
        # change size. Gate cloning and pin swaps are left out, since a clone's
        # inputs join the held nets of its original (ODB-0373).
        foreach inst [$block getInsts] {
            if {![dict exists $new_cells [$inst getName]]} {
                $inst setDoNotTouch 1
            } else {
                $inst setPlacementStatus PLACED
            }
        }
        set touchable 0
        foreach net [$block getNets] {
            if {[$net isSpecial]} {
                continue
            }
            set inner [expr {[llength [$net getBTerms]] == 0}]
            foreach iterm [$net getITerms] {
                if {![dict exists $new_cells [[$iterm getInst] getName]]} {
                    set inner 0
                    break
                }
            }
            if {$inner} {
                incr touchable
            } else {
                $net setDoNotTouch 1
            }
        }
        puts "eco global route $name: nets between new cells open to the repair: $touchable"
        tee -file $report -append {report_worst_slack -max -digits 1}
        global_route -start_incremental
        # With a margin, since the fresh global route after the hold buffers
        # moves the new nets again: repaired to the limit, one net read
        # 323 ps against 320 after it.
        repair_design -slew_margin 15 -cap_margin 15
        repair_timing -setup -setup_margin $setup_repair_margin -skip_gate_cloning -skip_pin_swap
        global_route -end_incremental
        detailed_placement
        foreach inst [$block getInsts] {
            $inst setDoNotTouch 0
        }
        foreach net [$block getNets] {
            $net setDoNotTouch 0
        }
        foreach inst [$block getInsts] {
            if {[dict exists $new_cells [$inst getName]]} {
                $inst setPlacementStatus LOCKED
            }
        }
        tee -file $report -append {report_worst_slack -max -digits 1}
        tee -file $report -append {report_checks -path_delay max -group_path_count 3 -digits 1}
        # insert_buffer legalizes each buffer with the detailed placer, which
        # divides by zero (SIGFPE in pointOffMacro) until a placement command
        # of the session has set it up (flow/global_route.tcl); every cell is
        # locked, so nothing moves.
        detailed_placement

        # Each buffer goes ahead of the last: the first drives the pin.
        set inserted 0
        set hold_buffers {}
        foreach choice $chosen {
            lassign $choice pin needed
            set db_inst [sta::sta_to_db_inst [$pin instance]]
            set box [$db_inst getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set load $pin
            for {set count 0} {$count < $needed} {incr count} {
                insert_buffer -buffer_cell $buffer_cell -net [get_full_name [$load net]] -load_pins [list $load] \
                    -location [list $x $y] -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
                # The buffer is found as the new driver of the load, since
                # insert_buffer may add a number to the name it is given.
                set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
                if {[llength $driver] != 1} {
                    error "eco global route: [get_full_name $load] has [llength $driver] drivers after a buffer"
                }
                set buffer [get_cells -of_objects $driver]
                if {[get_property $buffer ref_name] ne $buffer_cell} {
                    error "eco global route: [get_full_name $load] is driven by [get_full_name $buffer], not a new buffer"
                }
                lappend hold_buffers [get_full_name $buffer]
                set_placement_padding -instances [list [get_full_name $buffer]] -left 1 -right 1
                set load [get_pins -of_objects $buffer -filter "direction == input"]
                incr inserted
            }
        }
        puts "eco global route $name: hold buffers inserted: $inserted"
        if {$inserted > 0} {
            detailed_placement
        }
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose

        set channel [open $::env(ECO_HOLD_CELLS) w]
        puts $channel "# hold buffers before routing, written by eco/global_route.tcl"
        foreach buffer $hold_buffers {
            puts $channel $buffer
        }
        close $channel

        if {$inserted > 0} {
            foreach net [$block getNets] {
                $net clearGuides
            }
            route_globally $out_dir/congestion_${name}_final.rpt
            # The new estimates cover every net; the start's nets take their
            # routed parasitics again, as above (read without this, a luma
            # filter path of the start read -14.0 ps at SS on estimates).
            read_spef $kept_spef
        }
        tee -file $report -append {report_worst_slack -max -digits 1}
        tee -file $report -append {report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 1}
        tee -file $report -append {report_check_types -max_slew -max_capacitance -violators}
        # The nets of the slew misses, for the record
        with_output_to_variable slew_text {report_check_types -max_slew -violators}
        foreach line [split $slew_text "\n"] {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
                continue
            }
            set pin [get_pins $pin_name]
            set net [get_nets -of_objects $pin]
            set db_net [sta::sta_to_db_net $net]
            set box [$db_net getTermBBox]
            set span [expr {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]}]
            set changed [expr {[dict exists $new_nets [$db_net getName]] ? "changed" : "start"}]
            puts "eco global route $name: slew miss at [get_full_name $pin] on $changed net [get_full_name $net],\
                  [llength [$db_net getITerms]] pins over [format %.1f $span] um"
        }
        global_connect
        write_db $::env(ECO_OUT)
    }
    default {
        error "unknown ECO_STEP $step"
    }
}
