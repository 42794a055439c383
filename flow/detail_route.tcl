# ==============================================================================
# detail_route.tcl : detailed routing on M2 to M7
# ==============================================================================

read_db $::env(GLOBAL_ROUTE_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(ROUTE_DIR)

# The guides of global routing are read from the database.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The violation report is written every five passes, so that a run that
# does not converge can be judged and stopped early.
detailed_route \
    -output_drc $out_dir/route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter 64 \
    -verbose 1

# ASAP7's technology LEF carries no antenna rules, so check_antennas only
# confirms that and no diodes are inserted.
check_antennas -report_file $out_dir/antenna.rpt

write_db $out_dir/routed.odb
