# ==============================================================================
# func.sdc : functional mode at 1.0 GHz
# ==============================================================================

set_units -time ps -capacitance fF

set clock_period 1000

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional traffic runs with scan off and the reset synchronizer in
# circuit, and every functional SRAM path is timed as it stands.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] common.tcl]
