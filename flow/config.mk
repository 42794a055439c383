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
export CORE_WIDTH_UM    ?= 286.74
export CORE_HEIGHT_UM   ?= 141.48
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
export CTS_CLUSTER_DIAMETER_UM ?= 40

# Hold margin of the repair at each corner after the tree and at global
# routing, for the coupling and extraction that the estimates lack: with 5 ps
# at global routing, run r006 read +5.2 ps of hold at FF there and -4.3 ps at
# sign-off.
export HOLD_MARGIN_PS          ?= 10

# The fast-corner sessions at global routing keep more: on run r009's
# database the 50 endpoints under 8 ps of hold at FF after routing had read
# 8.7 to 17.0 ps on the global-routing estimates, 5.8 ps more on average, so
# a margin of 10 left +0.4 ps at sign-off. Endpoints that still end under the
# hold margin of the routed database get buffers there (flow/eco_hold.tcl).
export GR_HOLD_MARGIN_PS       ?= 14

# Scan inputs launched from another clock leaf or through a buffer read up to
# 15.3 ps less hold at FF after routing than on the global-routing estimates
# (run r013's database), and the swaps of the routed database cannot slow a
# path with no logic on it: those under this margin at global routing take a
# buffer there (flow/global_route.tcl, step scan_hold), so that they keep the
# 8 ps of the routed database with the largest change seen.
export SCAN_HOLD_MARGIN_PS     ?= 24

# Hold kept at FF by the swaps and buffers on the routed database, beyond
# the 10 ps uncertainty: the SoC's flat timing reads hold inside a block 4 to
# 6 ps worse than the block alone, and the block must keep 6 ps for it.
export ECO_HOLD_MARGIN_PS      ?= 8

# With 1 each endpoint still under the margin after the swaps gets a buffer
# on the routed database. Its detailed router did not converge in run r013
# (2,291 M1 and M2 spacing violations over the whole die after two passes of
# 17 minutes for five buffers, then DRT-1231 on nets it had not changed), so
# the step is off: scan inputs get their margin before detailed routing
# (SCAN_HOLD_MARGIN_PS), and the endpoints left under this margin are listed
# by the step and judged by the hold-margin check of make signoff.
export ECO_HOLD_BUFFERS        ?= 0
