# ==============================================================================
# global_place.tcl : timing-driven global placement
# ==============================================================================

read_db $::env(PDN_DB)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1

write_db $::env(PLACE_DIR)/global.odb
