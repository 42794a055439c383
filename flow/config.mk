# ==============================================================================
# config.mk : settings of the BVSP implementation flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export LUMA_LANES       ?= 8
export CLOCK_PERIOD_PS  ?= 1000

# ------------------------------------------------------------------------------
# Machine
# ------------------------------------------------------------------------------

export NUM_CORES        ?= 8

# Detailed routing runs alone and takes about 30 GB, so it has more threads.
# Its result depends on the thread count, which is therefore fixed here.
export ROUTE_CORES      ?= 12

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export CORE_UTILIZATION ?= 0.53
export CORE_WIDTH_UM    ?= 296.028
export CORE_HEIGHT_UM   ?= 147.96
export ASPECT_RATIO     ?= 0.5
export DIE_MARGIN_UM    ?= 1.08
export PIN_CHANNEL_UM   ?= 14
export MACRO_HALO_UM    ?= 2
export TAP_DISTANCE_UM  ?= 25

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------

export PLACE_DENSITY    ?= 0.62
export SCAN_CHAINS      ?= 8
export SCAN_BALANCE_PCT ?= 5

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export SIGNAL_LAYERS    ?= M2-M7
export CLOCK_LAYERS     ?= M4-M7

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

export REPAIR_CORNERS          ?= slow fast
export CTS_CLUSTER_SIZE        ?= 16

# Hold margin of the repair at each corner after the tree and at global
# routing, for the coupling and extraction that the estimates lack: with 5 ps
# at global routing, run r006 read +5.2 ps of hold at FF there and -4.3 ps at
# sign-off.
export HOLD_MARGIN_PS          ?= 10
export CTS_CLUSTER_DIAMETER_UM ?= 40
