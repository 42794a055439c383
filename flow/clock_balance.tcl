# ==============================================================================
# clock_balance.tcl : latency balancing of the built clock tree
# ==============================================================================

set balance_block [ord::get_db_block]
set balance_db    [ord::get_db]

# ------------------------------------------------------------------------------
# Tree queries
# ------------------------------------------------------------------------------

proc balance_is_clock_buffer {master_name} {
    return [regexp {^(BUF|HB)} $master_name]
}

proc balance_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Every sink of the tree as {iterm kind gate}, where kind is flop, macro or
# gate and gate is the nearest clock gate above the sink.
proc balance_sinks {} {
    set block [ord::get_db_block]
    set found {}
    set pending [list [list [[$block findBTerm clk] getNet] ""]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net gate
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set name   [$master getName]
            if {[balance_is_clock_buffer $name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $gate]
                    }
                }
            } elseif {[string match ICG* $name]} {
                lappend found [list $iterm gate $gate]
                lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
            } elseif {[$master isBlock]} {
                lappend found [list $iterm macro $gate]
            } else {
                lappend found [list $iterm flop $gate]
            }
        }
    }
    return $found
}

# Late arrival of the rising clock at a pin in each scene, in ps. The
# specification's limits are judged on the late arrival with its 5% derate,
# which reads about 25 ps above the midway between early and late at SS.
proc balance_latency {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set times {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> scene]} {
            dict lappend times $scene [expr {[$path arrival] * 1e12}]
        }
    }
    $paths finish
    return [dict map {scene values} $times {
        tcl::mathfunc::max {*}$values
    }]
}

# Sinks with their latencies, as {iterm kind gate {scene ps}}.
proc balance_measure {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set measured {}
    foreach sink [balance_sinks] {
        lappend measured [list {*}$sink [balance_latency [[lindex $sink 0] getName]]]
    }
    return $measured
}

proc balance_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# The specification's limits over flops and macro clock pins together
set insertion_limit_ps 350
set skew_limit_ps      80

proc balance_table {title measured} {
    global insertion_limit_ps skew_limit_ps
    puts "clock balance: $title"
    puts [format "  %-8s %-7s %6s %8s %8s %8s %8s" corner sinks count min mean max skew]
    foreach scene [sta::scenes] {
        set groups [dict create flop {} macro {} all {}]
        foreach sink $measured {
            lassign $sink iterm kind gate latency
            if {$kind eq "gate"} {
                continue
            }
            dict lappend groups $kind [dict get $latency $scene]
            dict lappend groups all [dict get $latency $scene]
        }
        dict for {kind values} $groups {
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts [format "  %-8s %-7s %6d %8.1f %8.1f %8.1f %8.1f" $scene $kind [llength $values] \
                $low [balance_mean $values] $high [expr {$high - $low}]]
        }
        if {$high > $insertion_limit_ps || $high - $low > $skew_limit_ps} {
            puts "  $scene: over the limit of $insertion_limit_ps ps insertion or $skew_limit_ps ps skew"
        }
    }
}

# ------------------------------------------------------------------------------
# Delay chains
# ------------------------------------------------------------------------------

set balance_count 0

# insert_buffer appends a number to the names it is given, so the new cell
# is found as the driver of the first load.
proc balance_insert {cell iterms x y} {
    global balance_count
    incr balance_count
    set pins [lmap iterm $iterms {get_pins [$iterm getName]}]
    insert_buffer -buffer_cell $cell \
        -load_pins $pins \
        -location [list $x $y] \
        -buffer_name clock_balance_$balance_count \
        -net_name clock_balance_net_$balance_count
    return [[balance_driver [[lindex $iterms 0] getNet]] getInst]
}

# Inserts count delay cells in series ahead of one input pin, beside it.
proc balance_chain {iterm count} {
    set box [[$iterm getInst] getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [balance_insert $::balance_delay_cell [list $iterm] $x $y]
        set iterm  [$buffer findITerm A]
    }
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Branch means at SS are pulled to the target, within the tolerance. The
# target leaves 45 ps under the 350 ps insertion limit, because repair and
# the global-routing estimate read the branches 13 ps later at the median
# and 24 ps later at the latest one (run r003).
set balance_scene     slow
set target_ps         305
set tolerance_ps      10

# A BUFx2 in RVT adds about 30 ps at SS and 16 at FF ahead of one clock
# pin. A BUFx4f drives the 16 flops of a leaf. Both stay out of SLVT.
set balance_delay_cell BUFx2_ASAP7_75t_R
set balance_delay_ps   30
set balance_leaf_cell  BUFx4f_ASAP7_75t_R
set balance_leaf_ps    35

set_propagated_clock [all_clocks]
balance_table "as built" [balance_measure]

# ------------------------------------------------------------------------------
# Builder delay chains
# ------------------------------------------------------------------------------

# The builder's own latency buffers left the registers 96 ps apart at SS and
# put long chains ahead of some bypass gates, so all of them are taken out
# and the branches are balanced below from their own latencies.
set builder_delays {}
foreach inst [$balance_block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
        lappend builder_delays [$inst getName]
    }
}
puts "clock balance: builder delay buffers removed: [llength $builder_delays]"
if {[llength $builder_delays]} {
    remove_buffers {*}$builder_delays
}

# ------------------------------------------------------------------------------
# Small gated branches
# ------------------------------------------------------------------------------

# The builder gives every gated net a root buffer and leaf buffers of its
# own, so a gate of 15 registers has two buffer stages below it that the
# free registers do not have. Where the branch is small enough for one
# buffer, the root buffer takes every sink and its leaf buffers go, if the
# sinks lie close together: one root buffer with 24 sinks over 140 um of wire
# read 91.5 ps of clock slew at TT against the limit of 60 (run r006), so
# the sinks' box may span at most 50 um, half its perimeter: in run r006,
# whose small branches all lost their leaf buffers, those within 50 um read
# at most 40.2 ps at TT and those beyond up to 91.5. The gate clones are cut
# to that span, so wider branches are rare.
set small_branch_sinks 24
set small_branch_span  [expr {50 * [$balance_block getDbUnitsPerMicron]}]
set small_leaves {}
foreach inst [$balance_block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    set root [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match clkbuf_* [$root getName]]} {
        continue
    }
    set leaves {}
    set sinks  0
    set box    {}
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {![string match clkbuf_* [$load getName]]} {
            set leaves {}
            break
        }
        lappend leaves $load
        foreach sink [[[$load findITerm Y] getNet] getITerms] {
            if {[string match clkbuf_* [[$sink getInst] getName]] && ![$sink isOutputSignal]} {
                set sinks [expr {$small_branch_sinks + 1}]
            } elseif {![$sink isOutputSignal]} {
                incr sinks
                lassign [[$sink getInst] getLocation] x y
                if {$box eq {}} {
                    set box [list $x $y $x $y]
                }
                lassign $box x0 y0 x1 y1
                set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
            }
        }
    }
    set span [expr {$box eq {} ? 0 : [lindex $box 2] - [lindex $box 0] + [lindex $box 3] - [lindex $box 1]}]
    if {[llength $leaves] && $sinks <= $small_branch_sinks && $span <= $small_branch_span} {
        lappend small_leaves {*}$leaves
    }
}
puts "clock balance: leaf buffers of small gated branches removed: [llength $small_leaves]"
if {[llength $small_leaves]} {
    remove_buffers {*}[lmap inst $small_leaves {get_cells [$inst getName]}]
}

# ------------------------------------------------------------------------------
# Clock gate leaves
# ------------------------------------------------------------------------------

# The builder clusters sinks by count, but a clock gate's CLK pin takes about
# 2.3 fF against a register's 0.5, so one BUFx16f with 16 gates over 85 um
# read 77.1 ps of slew at TT after extraction against the limit of 60 (run
# r009, 63.2 ps on the estimate). Extraction read up to 1.26 times the TT
# estimate of this stage on the gates of run r009, and a limit of 50 ps at SS
# leaves them under 45 ps at TT here. A leaf that drives clock gates is
# therefore cut in halves by location while a gate on it reads more than
# 50 ps at SS on the estimate, and the second half goes to a copy of the leaf
# buffer beside it on the same trunk net. Placed at the middle of its half instead,
# the copies lengthened the trunk wires and made the far leaves up to 20 ps
# later at SS. A macro's clock buffer moves with its collar's gate, so that
# the two stay on one leaf.
set leaf_slew_limit_ps 50
set leaf_rounds        3
set leaf_count         0

set macro_buffer_gate [dict create]
foreach leaf $macro_leaves {
    lassign $leaf clock_pin gate_pin
    set buffer [balance_driver [$clock_pin getNet]]
    if {$buffer ne ""} {
        dict set macro_buffer_gate [[$buffer getInst] getName] [[$gate_pin getInst] getName]
    }
}

proc leaf_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set pin  [sta::find_pin [$iterm getName]]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew * [sta::time_ui_sta 1.0] / 1e-12)}]
    }
    return $worst
}

proc gate_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [balance_driver $net]
        if {$driver eq "" || ![balance_is_clock_buffer [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

set leaf_worst_before 0.0
for {set round 0} {$round < $leaf_rounds} {incr round} {
    estimate_parasitics -placement
    set over {}
    foreach net [gate_leaves] {
        set worst [leaf_worst_slew $net]
        if {$round == 0} {
            set leaf_worst_before [expr {max($leaf_worst_before, $worst)}]
        }
        if {$worst > $leaf_slew_limit_ps} {
            lappend over $net
        }
    }
    if {![llength $over]} {
        break
    }
    foreach net $over {
        set driver [[balance_driver $net] getInst]

        # units that move together
        set partners [dict create]
        set units    {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set name [[$iterm getInst] getName]
            if {[dict exists $macro_buffer_gate $name]} {
                set gate [$balance_block findInst [dict get $macro_buffer_gate $name]]
                if {[[$gate findITerm CLK] getNet] eq $net} {
                    dict lappend partners [$gate getName] $iterm
                    continue
                }
            }
            lappend units $iterm
        }
        if {[llength $units] < 2} {
            continue
        }
        set points {}
        foreach iterm $units {
            set members [list $iterm]
            set name    [[$iterm getInst] getName]
            if {[dict exists $partners $name]} {
                lappend members {*}[dict get $partners $name]
            }
            set box [[$iterm getInst] getBBox]
            lappend points [list $members [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set xs     [lmap point $points {lindex $point 1}]
        set ys     [lmap point $points {lindex $point 2}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis   [expr {$width >= $height ? 1 : 2}]
        set sorted [lsort -integer -index $axis $points]
        set moved  [lrange $sorted [expr {[llength $sorted] / 2}] end]

        incr leaf_count
        set copy [odb::dbInst_create $balance_block [$driver getMaster] clock_leaf_$leaf_count]
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        set copy_net [odb::dbNet_create $balance_block clock_leaf_net_$leaf_count]
        $copy_net setSigType CLOCK
        [$copy findITerm Y] connect $copy_net
        foreach point $moved {
            foreach iterm [lindex $point 0] {
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
        $copy setLocation {*}[$driver getLocation]
        $copy setPlacementStatus PLACED
    }
}
estimate_parasitics -placement
set leaf_worst_after 0.0
foreach net [gate_leaves] {
    set leaf_worst_after [expr {max($leaf_worst_after, [leaf_worst_slew $net])}]
}
puts [format "clock balance: gate leaves split: %d, worst clock gate slew on them at SS %.1f ps, then %.1f ps" \
    $leaf_count $leaf_worst_before $leaf_worst_after]

set measured [balance_measure]
balance_table "without builder delays" $measured

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Every cell but the new and the resized ones is locked while the new cells
# are legalized. Unlocked, legalization moved a collar gate 19 um away from
# its delay cells, which made its branch 60 ps late.
proc balance_legalize {} {
    global balance_block resized_gates
    set locked {}
    foreach inst [$balance_block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [regexp {^clock_(balance|leaf)_} [$inst getName]]
            || [$inst getName] in $resized_gates} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# ------------------------------------------------------------------------------
# Late gated branches
# ------------------------------------------------------------------------------

# A late gate gets ICGx2 in SLVT, which gave 27 ps more than ICGx1 into the
# branch root buffer (larger drives were slower). A gate still later than
# that also gets a clock buffer of its own beside the trunk buffer above its
# leaf, so that it skips the leaf buffer and the leaf wire. Moving the clock
# pin itself onto the trunk net loaded that net with the wire to the gate
# and made every other leaf under it 30 ps later.
set gate_latency [dict create]
foreach sink $measured {
    lassign $sink iterm kind gate latency
    if {$gate ne "" && $kind ne "gate"} {
        dict lappend gate_latency $gate [dict get $latency $balance_scene]
    }
}
set gate_master  [$balance_db findMaster ICGx2_ASAP7_75t_SL]
set gate_gain_ps 25
set resized_gates {}
set late_gates   {}
set gate_places  [dict create]
dict for {gate values} $gate_latency {
    set excess [expr {[balance_mean $values] - $target_ps}]
    if {$excess <= $tolerance_ps} {
        continue
    }
    set inst [$balance_block findInst $gate]
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        dict set gate_places $gate [list [$inst getMaster] {*}[$inst getLocation]]
        $inst swapMaster $gate_master
        lappend resized_gates $gate
    }
    if {$excess > $tolerance_ps + $gate_gain_ps} {
        lappend late_gates [list $inst $excess]
    }
}
puts "clock balance: gates resized: [llength $resized_gates]"

# A resized gate in a crowded spot, such as a collar gate in the pin channel
# between two macros, was moved up to 38 um from its registers by
# legalization, which made its branch 50 ps later. A gate moved more than
# 10 um keeps its old size and place, and may still be fed from the trunk.
balance_legalize
set kept_gates {}
foreach gate $resized_gates {
    set inst [$balance_block findInst $gate]
    lassign [dict get $gate_places $gate] master x y
    lassign [$inst getLocation] moved_x moved_y
    if {abs($moved_x - $x) + abs($moved_y - $y) > 10000} {
        $inst swapMaster $master
        $inst setLocation $x $y
        lappend kept_gates $gate
    }
}
set resized_gates [lmap gate $resized_gates {
    if {$gate in $kept_gates} continue
    set gate
}]
puts "clock balance: gates kept at their size and place: [llength $kept_gates]"

# The resizer refuses to insert after a master swap until the parasitics
# are estimated again, and the new buffers are moved onto the trunk nets
# only after every insertion for the same reason. The latest gates are fed
# first, and each trunk net feeds at most four, because 35 feeds on the four
# trunk nets made their far ends 60 ps later. A gate more than 80 um from
# the trunk buffer is left on its leaf, because the buffer beside the trunk
# drove a gate 113 um away with 71 ps of clock slew at SS, against 36 ps at
# 68 um.
estimate_parasitics -placement
set taps {}
set feeds_per_trunk 4
set feed_reach [expr {80 * [$balance_block getDbUnitsPerMicron]}]
set trunk_feeds [dict create]
foreach entry [lsort -real -decreasing -index 1 $late_gates] {
    set inst      [lindex $entry 0]
    set clock_pin [$inst findITerm CLK]
    set leaf      [balance_driver [$clock_pin getNet]]
    if {$leaf eq "" || ![balance_is_clock_buffer [[[$leaf getInst] getMaster] getName]]} {
        continue
    }
    set trunk_net [[[$leaf getInst] findITerm A] getNet]
    set trunk     [balance_driver $trunk_net]
    if {$trunk eq "" || [dict exists $trunk_feeds $trunk_net]
        && [dict get $trunk_feeds $trunk_net] >= $feeds_per_trunk} {
        continue
    }
    lassign [[$trunk getInst] getLocation] trunk_x trunk_y
    lassign [$inst getLocation] gate_x gate_y
    if {abs($gate_x - $trunk_x) + abs($gate_y - $trunk_y) > $feed_reach} {
        continue
    }
    dict incr trunk_feeds $trunk_net
    set box [[$trunk getInst] getBBox]
    set tap [balance_insert BUFx12f_ASAP7_75t_SL [list $clock_pin] \
        [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    lappend taps [list [$tap findITerm A] $trunk_net]
    puts "clock balance: late branch [$inst getName] fed from [[$trunk getInst] getName]"
}
foreach tap $taps {
    lassign $tap tap_input trunk_net
    $tap_input disconnect
    $tap_input connect $trunk_net
}
puts "clock balance: late branches fed from the trunk: [llength $taps]"

# ------------------------------------------------------------------------------
# Early branches
# ------------------------------------------------------------------------------

# A gated branch is delayed ahead of its gate, a leaf of free flops behind
# a leaf buffer of its own, and a macro ahead of its clock buffer. A gate
# that lies under another delayed gate is left to that one.
proc balance_pull {measured} {
    global balance_block balance_scene target_ps tolerance_ps
    global balance_delay_ps balance_leaf_cell balance_leaf_ps
    set gate_latency [dict create]
    set leaf_latency [dict create]
    set leaf_pins    [dict create]
    set macros       {}
    foreach sink $measured {
        lassign $sink iterm kind gate latency
        set time [dict get $latency $balance_scene]
        if {$kind eq "gate"} {
            continue
        }
        if {$gate ne ""} {
            dict lappend gate_latency $gate $time
        }
        if {$kind eq "macro"} {
            lappend macros [list $iterm $time $gate]
        } elseif {$gate eq ""} {
            set net [[$iterm getNet] getName]
            dict lappend leaf_latency $net $time
            dict lappend leaf_pins $net $iterm
        }
    }
    set added 0

    # gated branches
    set delayed {}
    foreach sink $measured {
        lassign $sink iterm kind gate latency
        if {$kind ne "gate"} {
            continue
        }
        set name [[$iterm getInst] getName]
        if {![dict exists $gate_latency $name] || $gate in $delayed} {
            continue
        }
        set deficit [expr {$target_ps - [balance_mean [dict get $gate_latency $name]]}]
        if {$deficit > $tolerance_ps} {
            set count [expr {int(round($deficit / $balance_delay_ps))}]
            balance_chain $iterm $count
            incr added $count
            lappend delayed $name
        }
    }

    # free flops by leaf
    dict for {net values} $leaf_latency {
        set deficit [expr {$target_ps - [balance_mean $values]}]
        if {$deficit <= $tolerance_ps} {
            continue
        }
        set driver [balance_driver [$balance_block findNet $net]]
        if {[string match clock_balance_* [[$driver getInst] getName]]} {
            set count [expr {int(round($deficit / $balance_delay_ps))}]
            balance_chain [[$driver getInst] findITerm A] $count
            incr added $count
            continue
        }
        set iterms [dict get $leaf_pins $net]
        set x 0.0
        set y 0.0
        foreach iterm $iterms {
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2000.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2000.0}]
        }
        set x [expr {$x / [llength $iterms]}]
        set y [expr {$y / [llength $iterms]}]
        set buffer [balance_insert $balance_leaf_cell $iterms $x $y]
        incr added
        set count [expr {int(round(($deficit - $balance_leaf_ps) / $balance_delay_ps))}]
        if {$count > 0} {
            balance_chain [$buffer findITerm A] $count
            incr added $count
        }
    }

    # macro clock buffers
    foreach macro $macros {
        lassign $macro iterm time gate
        set deficit [expr {$target_ps - $time}]
        set driver  [balance_driver [$iterm getNet]]
        if {$deficit > $tolerance_ps && $driver ne "" && $gate ni $delayed} {
            set count [expr {int(round($deficit / $balance_delay_ps))}]
            balance_chain [[$driver getInst] findITerm A] $count
            incr added $count
        }
    }
    return $added
}

# The second round takes up what the first one left, because a branch that
# lies under a delayed leaf or gate is only seen once that delay is in, and
# its cells have their legal places.
set added_first [balance_pull [balance_measure]]
balance_legalize
set added_second [balance_pull [balance_measure]]
balance_legalize
puts "clock balance: delay cells added: $added_first, then $added_second"

set measured [balance_measure]
balance_table "after" $measured

set gate_slew_worst 0.0
set gate_slew_pin   ""
foreach inst [$balance_block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set pin  [sta::find_pin "[$inst getName]/CLK"]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) * [sta::time_ui_sta 1.0] / 1e-12}]
    if {$slew > $gate_slew_worst} {
        set gate_slew_worst $slew
        set gate_slew_pin   [$inst getName]/CLK
    }
}
puts [format "clock balance: worst clock gate CLK slew at SS %.1f ps (%s)" $gate_slew_worst $gate_slew_pin]
