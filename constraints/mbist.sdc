# ==============================================================================
# mbist.sdc : memory test mode at 1.0 GHz
# ==============================================================================

set_units -time ps -capacitance fF

set clock_period 1000

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The memory test runs at full speed with scan off, so the controller, the
# collar multiplexers and compares and the macro pins are timed at 1.0 GHz.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] common.tcl]
