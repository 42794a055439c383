# ==============================================================================
# repair.tcl : slew and setup repair with the built clock tree
# ==============================================================================

read_db $::env(CTS_DIR)/reordered.odb
source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(CTS_DIR)
set block   [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------------------

# The port budgets now count from the mean clock arrival of the registers,
# so the constraints are read with propagated clocks.
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# The routed block read up to 340 ps of slew at SS where the estimate read
# under the 320 ps limit (run r004), so the repair keeps a margin of 10%.
# The gate clones of the tree hang their enables on the scan-enable nets,
# which reached 84 to 127 loads over 180 to 250 um of M2 to M4; extraction
# gave them 57 ohm/um against the estimate's 34 and up to 478 ps of slew
# where the estimate read 271 (run r006). A fanout limit of the flow's own,
# not of the constraints, splits such nets. The resizer leaves a net alone
# while case analysis holds it constant, so with scan_enable and test_mode
# held at 0 it skipped every scan-enable net: 97 enable pins of gate clones
# kept 399 ps of slew at SS after the repair (run r007 at the tree stage),
# and 608 buffers went into 279 such nets once the pins were released. The
# pins are released for the slew, capacitance and fanout repair, which
# holds in every mode, and held again for setup.
set_max_fanout 32 [current_design]
set sdc_channel [open $::env(SDC_FILE)]
set sdc_text [read $sdc_channel]
close $sdc_channel
set case_values [regexp -all -inline {set_case_analysis\s+(\d)\s+\[get_ports\s+(\w+)\]} $sdc_text]
if {[regexp -all {set_case_analysis} $sdc_text] != [llength $case_values] / 3} {
    error "$::env(SDC_FILE): a set_case_analysis line is not of the form set_case_analysis VALUE \[get_ports NAME\]"
}
foreach {line value port} $case_values {
    unset_case_analysis [get_ports $port]
}

# The resizer splits the loads of a net over the fanout limit by halving
# their box, and only where the box is more than 1 um wide and high, so a net
# whose loads stand in one column keeps them all. The three nets over the
# limit in run r009 fed collar test multiplexers in a column beside the macro
# pins (33 to 54 loads within 0.94 um of width). Such nets are cut here along
# the column into groups within the limit, each behind a buffer at its
# middle, which the repair then sizes.
set fanout_limit   32
set line_width     [$block getDbUnitsPerMicron]
set line_buffers   0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    set loads   {}
    set driver  ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        } elseif {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {[llength $loads] <= $fanout_limit
        || ($driver ne "" && [sta::pin_sim_logic_value [sta::find_pin [$driver getName]]] in {0 1})} {
        continue
    }
    set points [lmap iterm $loads {
        lassign [$iterm getAvgXY] found x y
        list $iterm $x $y
    }]
    set xs     [lmap point $points {lindex $point 1}]
    set ys     [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width > $line_width && $height > $line_width} {
        continue
    }
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set groups [expr {([llength $sorted] + $fanout_limit - 1) / $fanout_limit}]
    set size   [expr {([llength $sorted] + $groups - 1) / $groups}]
    for {set start 0} {$start < [llength $sorted]} {incr start $size} {
        set group [lrange $sorted $start [expr {$start + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group] / double($line_width)}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group] / double($line_width)}]
        incr line_buffers
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L \
            -load_pins [lmap point $group {sta::find_pin [[lindex $point 0] getName]}] \
            -location [list $x $y] \
            -buffer_name fanout_line_$line_buffers \
            -net_name fanout_line_net_$line_buffers
    }
    puts "fanout in a line: [$net getName], [llength $loads] loads in $groups groups"
}
puts "fanout in a line: buffers inserted: $line_buffers"

repair_design -slew_margin 10 -cap_margin 10
foreach {line value port} $case_values {
    set_case_analysis $value [get_ports $port]
}
repair_timing -setup -setup_margin 10

# Hold is repaired in the sessions of repair_corner.tcl, one corner each.

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

file delete $out_dir/timing.rpt
foreach command {
    {report_clock_skew -setup -digits 1}
    {report_clock_skew -hold -digits 1}
    {report_worst_slack -max -digits 1}
    {report_tns -digits 1}
    {report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
    tee -file $out_dir/timing.rpt -append $command
}
tee -file $out_dir/area.rpt {report_design_area}

# The sessions of repair_corner.tcl take the database from here.
write_db $out_dir/repaired.odb
