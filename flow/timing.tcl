# ==============================================================================
# timing.tcl : constraints, repair cells and wire models for placement
# ==============================================================================

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A constraint whose object list matches nothing only warns in the timer, so
# the warnings are caught and stop the stage.
tee -variable sdc_messages -quiet [list read_sdc $::env(SDC_FILE)]
set unmatched [regexp -all -line {not found|matched no} $sdc_messages]
if {$unmatched} {
    puts $sdc_messages
    error "$unmatched constraints in $::env(SDC_FILE) match nothing"
}

# ------------------------------------------------------------------------------
# Repair cells
# ------------------------------------------------------------------------------

# Fractional drives are kept out to ease routing, scan flops and clock gates
# enter only by name, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN*}

# ------------------------------------------------------------------------------
# Wire models
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The platform's clock estimate takes 51 ohm/um, while the tree is routed on
# M5 at about 19.
set_wire_rc -clock -layer M5
