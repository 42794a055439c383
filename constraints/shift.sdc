# ==============================================================================
# shift.sdc : scan mode from the tester at 100 MHz
# ==============================================================================

set_units -time ps -capacitance fF

set clock_period 10000

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan selects the collar bypass registers and takes the reset straight from
# the pin. scan_enable stays free, so that shift and capture cycles are both
# timed for setup and hold, the capture paths from the bypass registers too.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.tcl]
