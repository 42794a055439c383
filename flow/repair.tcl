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
