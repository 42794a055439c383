# ==============================================================================
# eco.tcl : threshold-voltage swaps on the routed database
# ==============================================================================
#
# The ASAP7 cells of one function and drive have the same layout in every
# threshold-voltage flavour, so a swap changes no placement and no wire, and
# the routed database and its extraction stay valid. The repair of run r004
# inserted buffers instead, and rerouting them took 10 to 12 minutes a router
# pass over the whole die. A session times one corner, as sign-off does:
#
#   ECO_STEP collect  fast corner: lists the cells on the hold misses
#   ECO_STEP apply    slow corner: slows the listed cells and those on the slow
#                     hold misses where setup allows, speeds up the cells on
#                     setup misses and drives the nets over the slew limit
#                     harder
#   ECO_STEP report   either corner: timing only
#
#   ECO_IN, ECO_OUT   databases read and written (apply)
#   ECO_LIST          lists of cells written by collect and read by apply
#   ECO_NAME          name of the session's report
#   CORNERS           one corner

read_db $::env(ECO_IN)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

if {[llength $corners] != 1} {
    error "eco.tcl times one corner a session, not $corners"
}
read_spef $::env(ROUTED_SPEF)

set out_dir $::env(ROUTE_DIR)
set block   [ord::get_db_block]
set step    $::env(ECO_STEP)
set name    $::env(ECO_NAME)
set report  $out_dir/eco_$name.rpt

# Margins in ps: a swap keeps this much setup slack at the slow corner, and
# hold is repaired up to the hold margin of flow/config.mk.
set setup_guard 5.0
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set path_limit  5000

# Insertion delay of the specification and the part of it that the swaps of
# clock cells keep free at the slow corner, in ps.
set insertion_limit 350.0
set insertion_guard 5.0

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc eco_report {title} {
    global report name
    foreach command {
        {report_worst_slack -max -digits 1}
        {report_worst_slack -min -digits 1}
        {report_tns -digits 1}
        {report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 1}
        {report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1}
        {report_check_types -max_slew -max_capacitance -violators}
    } {
        puts "eco $name $title: $command"
        tee -file $report -append $command
    }
    puts "eco $name $title: setup endpoints missed: [sta::endpoint_violation_count max]"
    puts "eco $name $title: hold endpoints missed: [sta::endpoint_violation_count min]"
}

file delete $report
eco_report before

# ------------------------------------------------------------------------------
# Flavours
# ------------------------------------------------------------------------------

# Cell names end in _ASAP7_75t_ and the flavour: SL is the fastest, then L,
# then R.
set slower {SL {L R} L {R} R {}}
set faster {R {SL L} L {SL} SL {}}

proc flavour_of {inst} {
    if {[regexp {^(.+_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> stem flavour]} {
        return [list $stem $flavour]
    }
    return {}
}

# Only combinational cells of the data paths are swapped both ways: no
# register, clock gate, latch, macro or clock-tree cell.
proc swappable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
        return 0
    }
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC|TAP|FILL|DECAP|TIE)} [$master getName]]} {
        return 0
    }
    if {[regexp {^clk} [$inst getName]]} {
        return 0
    }
    if {[llength [flavour_of $inst]] == 0} {
        return 0
    }
    return 1
}

# A register that launches a hold miss may take a slower flavour too: its
# clock-to-output delay grows, and its own setup is checked at its inputs.
# The miss of run r006 at FF (-4.3 ps) was launched by a register straight
# into a macro input, whose net the repair leaves untouched. Clock gates and
# latches stay as they are.
proc slowable_register {inst} {
    set master [$inst getMaster]
    if {[$inst isFixed] || ![regexp {^(SDF|DFF)} [$master getName]]} {
        return 0
    }
    return [expr {[llength [flavour_of $inst]] > 0}]
}

proc input_setup_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst setup slack at the outputs of a cell, in the SDC's unit (ps).
proc setup_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc hold_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Same outline and pins in every flavour: checked for each swap.
proc same_layout {inst target} {
    set master [$inst getMaster]
    set other  [[ord::get_db] findMaster $target]
    if {$other eq "NULL"} {
        return 0
    }
    if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
        return 0
    }
    set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
    return [expr {$pins eq [lsort [lmap term [$other getMTerms] {$term getName}]]}]
}

# OpenSTA's incremental update after replace_cell can leave a stale required
# time at a vertex. On run r008's database the step's own report after the
# swaps read -375.2 ps at SS (required 0 at luma_wdata[348]_reg/SI, whose path
# has +873.0 ps) while a fresh session read +12.0 ps. Arrivals and required
# times are therefore recomputed after every swap, so the slacks that the
# next decision reads are current.
set swaps [dict create]
proc swap_to {inst flavour} {
    global swaps
    lassign [flavour_of $inst] stem from
    set target $stem$flavour
    if {![same_layout $inst $target]} {
        return 0
    }
    replace_cell [get_cells [$inst getName]] [get_lib_cells */$target]
    sta::arrivals_invalid
    if {![dict exists $swaps [$inst getName]]} {
        dict set swaps [$inst getName] $from
    }
    return 1
}

proc swap_back {inst flavour} {
    lassign [flavour_of $inst] stem from
    replace_cell [get_cells [$inst getName]] [get_lib_cells */$stem$flavour]
    sta::arrivals_invalid
}

# The database instance of a path point, or NULL at a port.
proc point_inst {point} {
    global block
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
        return NULL
    }
    # The database escapes the brackets of bus names, so the instance is
    # looked up by object, not by name.
    return [sta::sta_to_db_inst [$pin instance]]
}

# Cells on the hold misses, worst first.
proc hold_path_cells {} {
    global hold_margin path_limit block
    set cells [dict create]
    set ends [find_timing_paths -path_delay min -group_path_count $path_limit -endpoint_path_count 1 \
                  -slack_max $hold_margin]
    foreach path_end $ends {
        foreach point [get_property $path_end points] {
            set inst [point_inst $point]
            if {$inst ne "NULL" && ![dict exists $cells [$inst getName]] \
                    && ([swappable $inst] || [slowable_register $inst])} {
                dict set cells [$inst getName] [get_property $path_end slack]
            }
        }
    }
    return $cells
}

# Slows each cell as far as the slow corner's setup slack allows.
proc slow_down {names} {
    global block slower setup_guard
    set count 0
    foreach inst_name $names {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        set register [slowable_register $inst]
        if {![swappable $inst] && !$register} {
            continue
        }
        lassign [flavour_of $inst] stem from
        if {[setup_slack $inst] < 2 * $setup_guard} {
            continue
        }
        foreach flavour [lreverse [dict get $slower $from]] {
            if {![swap_to $inst $flavour]} {
                continue
            }
            if {[setup_slack $inst] >= $setup_guard
                    && (!$register || [input_setup_slack $inst] >= $setup_guard)} {
                incr count
                break
            }
            swap_back $inst $from
        }
    }
    return $count
}

# Clock pins of registers and clock gates whose clock arrives later than the
# threshold, latest first, as {arrival_ps pin}.
proc late_clock_pins {threshold} {
    set late {}
    foreach pin [get_pins -hierarchical */CLK] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF" && $arrival > $threshold} {
            lappend late [list $arrival $pin]
        }
    }
    return [lsort -real -decreasing -index 0 $late]
}

# The specification bounds the clock's insertion delay at 350 ps at every
# corner. Run r015 read 350.3 ps at SS at five configuration registers behind
# an RVT clock gate, whose tree was built before the scan inputs' buffers at
# global routing moved cells around it. Each cell that drives the clock path
# of a clock pin later than the limit less the guard takes the fastest
# flavour of its layout; nothing moves and no wire changes, and the fast
# corner of the next round lists any hold miss that the earlier clock makes.
proc speed_up_late_clocks {limit guard} {
    global faster
    set sped 0
    foreach entry [late_clock_pins [expr {$limit - $guard}]] {
        lassign $entry arrival pin
        set path_ends [find_timing_paths -to $pin -unconstrained -path_delay max]
        if {[llength $path_ends] != 1} {
            error "eco: no clock path to [get_full_name $pin]"
        }
        foreach point [get_property [lindex $path_ends 0] points] {
            set point_pin [get_property $point pin]
            if {[$point_pin is_top_level_port] || [get_property $point_pin direction] ne "output"} {
                continue
            }
            set inst [point_inst $point]
            if {$inst eq "NULL" || [$inst isFixed] || [llength [flavour_of $inst]] == 0} {
                continue
            }
            lassign [flavour_of $inst] stem from
            set options [dict get $faster $from]
            if {[llength $options] && [swap_to $inst [lindex $options 0]]} {
                puts "eco: clock cell [$inst getName] $from -> [lindex $options 0],\
 on the clock of [get_full_name $pin] at [format %.1f $arrival] ps"
                incr sped
            }
        }
    }
    set latest [lindex [late_clock_pins 0] 0]
    puts "eco: clock cells sped up: $sped, latest clock pin\
 [get_full_name [lindex $latest 1]] at [format %.1f [lindex $latest 0]] ps"
    return $sped
}

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

switch -- $step {
    collect {
        # In shift, test_mode is released as in flow/repair_corner.tcl: held
        # at 1, it stops the clock at the collar bypass gates in OpenSTA.
        if {[string match *shift.sdc $::env(SDC_FILE)]} {
            unset_case_analysis [get_ports test_mode]
        }
        set cells [hold_path_cells]
        set channel [open $::env(ECO_LIST) w]
        puts $channel "# cells on the hold misses at the $corners corner, worst path first: cell slack_ps"
        foreach {inst_name slack} [lsort -stride 2 -index 1 -real $cells] {
            puts $channel "$inst_name [format %.1f $slack]"
        }
        close $channel
        puts "eco $name: cells on hold misses: [dict size $cells]"
    }
    apply {
        if {$corners ne "slow"} {
            error "the apply step judges setup and runs at the slow corner"
        }
        set listed {}
        foreach list_file $::env(ECO_LIST) {
            set channel [open $list_file]
            foreach line [split [read $channel] "\n"] {
                if {[string match "#*" $line] || [string trim $line] eq ""} {
                    continue
                }
                if {[llength $line] != 2} {
                    error "unparsed line in $list_file: $line"
                }
                lappend listed [lindex $line 0]
            }
            close $channel
        }
        set listed [lsort -unique $listed]
        speed_up_late_clocks $insertion_limit $insertion_guard
        puts "eco $name: fast-corner hold cells slowed: [slow_down $listed] of [llength $listed]"

        set slow_cells [dict keys [hold_path_cells]]
        puts "eco $name: slow-corner hold cells slowed: [slow_down $slow_cells] of [llength $slow_cells]"

        # Setup misses: the cells on each failing path take a faster flavour,
        # unless this session slowed them for hold.
        set sped 0
        foreach path_end [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 -slack_max 0] {
            foreach point [get_property $path_end points] {
                set inst [point_inst $point]
                if {$inst eq "NULL" || ![swappable $inst] || [dict exists $swaps [$inst getName]]} {
                    continue
                }
                lassign [flavour_of $inst] stem from
                set options [dict get $faster $from]
                if {[llength $options] && [swap_to $inst [lindex $options 0]]} {
                    incr sped
                }
            }
        }
        puts "eco $name: cells sped up on setup misses: $sped"

        # Slew over the limit: the driver of the net takes the fastest
        # flavour, a register too. In run r007 three SDFHx1 write-data
        # registers drove their scan successor and three logic loads over 70
        # to 104 um and read up to 362.6 ps at SS against 320; the SL flavour
        # of the same layout brings them to 279 to 303 ps, with hold at FF
        # unchanged (+0.4 ps, elsewhere). The next round's fast corner lists
        # any hold miss this makes. Pin names hold bus brackets, which
        # get_pins would read as a pattern, so the pin is looked up by name;
        # a violator that can't be found stops the step.
        set driven 0
        tee -variable slew_text -quiet {report_check_types -max_slew -violators}
        foreach line [split $slew_text "\n"] {
            if {![string match *VIOLATED* $line]} {
                continue
            }
            if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
                error "eco $name: unparsed line of the slew report: $line"
            }
            set pin [sta::find_pin $pin_name]
            if {$pin eq "" || $pin eq "NULL"} {
                error "eco $name: no pin $pin_name of the slew report"
            }
            set net [$pin net]
            if {$net eq "" || $net eq "NULL"} {
                error "eco $name: pin $pin_name of the slew report is on no net"
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set inst [sta::sta_to_db_inst [$driver instance]]
                if {$inst ne "NULL" && ([swappable $inst] || [slowable_register $inst])} {
                    lassign [flavour_of $inst] stem from
                    if {$from ne "SL" && [swap_to $inst SL]} {
                        incr driven
                    }
                }
            }
        }
        puts "eco $name: drivers of nets over the slew limit sped up: $driven"
        eco_report after
        puts "eco $name: cells swapped in all: [dict size $swaps]"
        write_db $::env(ECO_OUT)
    }
    report {
        # The report before is the result of this step.
    }
    default {
        error "unknown eco step $step"
    }
}
