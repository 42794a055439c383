# ==============================================================================
# repair.tcl : setup and hold repair with the built clock tree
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
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10

# Hold delay is kept off the nets into the macro pins, so the buffers go ahead
# of the collars' test multiplexers, where they delay only the one path that
# needs them and not the shared SRAM read chain.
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
puts "macro input nets kept free of hold buffers: [llength $macro_input_nets]"

# scan_enable and test_mode are released for hold repair only, so that the
# shift paths of the chains are repaired with the functional ones. Their
# setup is checked at the 10 ns shift period, not here.
unset_case_analysis [get_ports {scan_enable test_mode}]
set_dont_touch $macro_input_nets
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
unset_dont_touch $macro_input_nets
set_case_analysis 0 [get_ports {scan_enable test_mode}]

repair_timing -setup -setup_margin 5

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
    {report_worst_slack -min -digits 1}
    {report_tns -digits 1}
    {report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1}
    {report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
    tee -file $out_dir/timing.rpt -append $command
}
tee -file $out_dir/area.rpt {report_design_area}

# The sessions of repair_corner.tcl take the database from here.
write_db $out_dir/repaired.odb
