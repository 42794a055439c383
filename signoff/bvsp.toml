# ==============================================================================
# bvsp.toml : sign-off configuration of the BVSP unit
# ==============================================================================

include = "signoff/bvsp.limits.toml"
design  = "build/eco/design.json"

# 88,000 cells, 539,000 fill cells and 17 macros: every tool gets three
# times its default time-out.
patience = 3

# Release 1.1 is release 1.0's routed block with the texture-cache statistics
# added by an ECO (eco/). files.synth is the resynthesized RTL of the change.
[files]
synth = "build/eco/synth/bvsp.v"
odb   = "build/eco/final/bvsp.odb"
gds   = "build/eco/final/bvsp.gds"

# ------------------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------------------

[frozen]
start  = "build/bvsp/final/bvsp.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["texture_probes*_reg", "texture_misses*_reg", "clear_statistics_reg"]
reason = "the 65 flops of the statistics change are new sinks of the released clock tree, each on an ungated leaf near it"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# The register port and the release of rst_n are bounded to one period.
[timing]
max_delay_ns = 1.0

# rst_n comes from a flop of the SoC on clk and reaches the seven handshake
# and status outputs through AND gates. Its budget leaves 270 ps inside the
# block on the way to the AXI4 outputs, whose own budget is 550 ps.
[[timing.port]]
name     = ["rst_n"]
modes    = ["func", "mbist", "shift"]
input_ns = [0.0, 0.150]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's model ORs each write into the old word, so the project's own
# model with ordinary writes stands in for it.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into eight chains on the placed database, and scan_enable low keeps every chain in functional mode"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizer"

# test_mode bypasses the synchronizer, so the tester's rst_n reaches the
# synchronous resets directly.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in scan the tester drives rst_n as a synchronous input, changed only between scan cycles of 10 ns"

[[crossing]]
scheme = "synchroniser"
from   = ["reg_req"]
reason = "four-phase request of the SoC's register master, acted on by level after two flops"

[[crossing]]
scheme = "qualified"
from   = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held by the register master while reg_req is high, and captured only once the synchronized request is seen"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cmd_data[24]", "cmd_data[40]"]
reason = "bit 0 of dv_x and dv_y: the depth block position adds 2 and shifts right by 2, which bit 0 never changes"

[[allow]]
what   = "constant_output"
names  = ["m_axi_arsize", "m_axi_arburst"]
reason = "every fill is an INCR burst of 16-byte beats, so ARSIZE and ARBURST are tied"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The SoC's bumps are taken as 16 um square pads in columns 25 um apart from
# x = 12.5 um of the die, VDD in the first and every second column, VSS in
# the others, and rows 50 um apart from y = 25 um, so each rail's pads stand
# 50 um apart both ways (integration notes, section 8). Three M9 straps of
# 2 um stand 5 um apart under each column, and each pad feeds them over its
# full height, one point on each strap's centre line every 1.6 um.
[power]
# begin of the sources, written by scripts/bump_sources.py
sources.VDD = [
  ["M9", 7.500, 17.800], ["M9", 7.500, 19.400], ["M9", 7.500, 21.000], ["M9", 7.500, 22.600], ["M9", 7.500, 24.200],
  ["M9", 7.500, 25.800], ["M9", 7.500, 27.400], ["M9", 7.500, 29.000], ["M9", 7.500, 30.600], ["M9", 7.500, 32.200],
  ["M9", 12.500, 17.800], ["M9", 12.500, 19.400], ["M9", 12.500, 21.000], ["M9", 12.500, 22.600], ["M9", 12.500, 24.200],
  ["M9", 12.500, 25.800], ["M9", 12.500, 27.400], ["M9", 12.500, 29.000], ["M9", 12.500, 30.600], ["M9", 12.500, 32.200],
  ["M9", 17.500, 17.800], ["M9", 17.500, 19.400], ["M9", 17.500, 21.000], ["M9", 17.500, 22.600], ["M9", 17.500, 24.200],
  ["M9", 17.500, 25.800], ["M9", 17.500, 27.400], ["M9", 17.500, 29.000], ["M9", 17.500, 30.600], ["M9", 17.500, 32.200],
  ["M9", 7.500, 67.800], ["M9", 7.500, 69.400], ["M9", 7.500, 71.000], ["M9", 7.500, 72.600], ["M9", 7.500, 74.200],
  ["M9", 7.500, 75.800], ["M9", 7.500, 77.400], ["M9", 7.500, 79.000], ["M9", 7.500, 80.600], ["M9", 7.500, 82.200],
  ["M9", 12.500, 67.800], ["M9", 12.500, 69.400], ["M9", 12.500, 71.000], ["M9", 12.500, 72.600], ["M9", 12.500, 74.200],
  ["M9", 12.500, 75.800], ["M9", 12.500, 77.400], ["M9", 12.500, 79.000], ["M9", 12.500, 80.600], ["M9", 12.500, 82.200],
  ["M9", 17.500, 67.800], ["M9", 17.500, 69.400], ["M9", 17.500, 71.000], ["M9", 17.500, 72.600], ["M9", 17.500, 74.200],
  ["M9", 17.500, 75.800], ["M9", 17.500, 77.400], ["M9", 17.500, 79.000], ["M9", 17.500, 80.600], ["M9", 17.500, 82.200],
  ["M9", 7.500, 117.800], ["M9", 7.500, 119.400], ["M9", 7.500, 121.000], ["M9", 7.500, 122.600], ["M9", 7.500, 124.200],
  ["M9", 7.500, 125.800], ["M9", 7.500, 127.400], ["M9", 7.500, 129.000], ["M9", 7.500, 130.600], ["M9", 7.500, 132.200],
  ["M9", 12.500, 117.800], ["M9", 12.500, 119.400], ["M9", 12.500, 121.000], ["M9", 12.500, 122.600], ["M9", 12.500, 124.200],
  ["M9", 12.500, 125.800], ["M9", 12.500, 127.400], ["M9", 12.500, 129.000], ["M9", 12.500, 130.600], ["M9", 12.500, 132.200],
  ["M9", 17.500, 117.800], ["M9", 17.500, 119.400], ["M9", 17.500, 121.000], ["M9", 17.500, 122.600], ["M9", 17.500, 124.200],
  ["M9", 17.500, 125.800], ["M9", 17.500, 127.400], ["M9", 17.500, 129.000], ["M9", 17.500, 130.600], ["M9", 17.500, 132.200],
  ["M9", 57.500, 17.800], ["M9", 57.500, 19.400], ["M9", 57.500, 21.000], ["M9", 57.500, 22.600], ["M9", 57.500, 24.200],
  ["M9", 57.500, 25.800], ["M9", 57.500, 27.400], ["M9", 57.500, 29.000], ["M9", 57.500, 30.600], ["M9", 57.500, 32.200],
  ["M9", 62.500, 17.800], ["M9", 62.500, 19.400], ["M9", 62.500, 21.000], ["M9", 62.500, 22.600], ["M9", 62.500, 24.200],
  ["M9", 62.500, 25.800], ["M9", 62.500, 27.400], ["M9", 62.500, 29.000], ["M9", 62.500, 30.600], ["M9", 62.500, 32.200],
  ["M9", 67.500, 17.800], ["M9", 67.500, 19.400], ["M9", 67.500, 21.000], ["M9", 67.500, 22.600], ["M9", 67.500, 24.200],
  ["M9", 67.500, 25.800], ["M9", 67.500, 27.400], ["M9", 67.500, 29.000], ["M9", 67.500, 30.600], ["M9", 67.500, 32.200],
  ["M9", 57.500, 67.800], ["M9", 57.500, 69.400], ["M9", 57.500, 71.000], ["M9", 57.500, 72.600], ["M9", 57.500, 74.200],
  ["M9", 57.500, 75.800], ["M9", 57.500, 77.400], ["M9", 57.500, 79.000], ["M9", 57.500, 80.600], ["M9", 57.500, 82.200],
  ["M9", 62.500, 67.800], ["M9", 62.500, 69.400], ["M9", 62.500, 71.000], ["M9", 62.500, 72.600], ["M9", 62.500, 74.200],
  ["M9", 62.500, 75.800], ["M9", 62.500, 77.400], ["M9", 62.500, 79.000], ["M9", 62.500, 80.600], ["M9", 62.500, 82.200],
  ["M9", 67.500, 67.800], ["M9", 67.500, 69.400], ["M9", 67.500, 71.000], ["M9", 67.500, 72.600], ["M9", 67.500, 74.200],
  ["M9", 67.500, 75.800], ["M9", 67.500, 77.400], ["M9", 67.500, 79.000], ["M9", 67.500, 80.600], ["M9", 67.500, 82.200],
  ["M9", 57.500, 117.800], ["M9", 57.500, 119.400], ["M9", 57.500, 121.000], ["M9", 57.500, 122.600], ["M9", 57.500, 124.200],
  ["M9", 57.500, 125.800], ["M9", 57.500, 127.400], ["M9", 57.500, 129.000], ["M9", 57.500, 130.600], ["M9", 57.500, 132.200],
  ["M9", 62.500, 117.800], ["M9", 62.500, 119.400], ["M9", 62.500, 121.000], ["M9", 62.500, 122.600], ["M9", 62.500, 124.200],
  ["M9", 62.500, 125.800], ["M9", 62.500, 127.400], ["M9", 62.500, 129.000], ["M9", 62.500, 130.600], ["M9", 62.500, 132.200],
  ["M9", 67.500, 117.800], ["M9", 67.500, 119.400], ["M9", 67.500, 121.000], ["M9", 67.500, 122.600], ["M9", 67.500, 124.200],
  ["M9", 67.500, 125.800], ["M9", 67.500, 127.400], ["M9", 67.500, 129.000], ["M9", 67.500, 130.600], ["M9", 67.500, 132.200],
  ["M9", 107.500, 17.800], ["M9", 107.500, 19.400], ["M9", 107.500, 21.000], ["M9", 107.500, 22.600], ["M9", 107.500, 24.200],
  ["M9", 107.500, 25.800], ["M9", 107.500, 27.400], ["M9", 107.500, 29.000], ["M9", 107.500, 30.600], ["M9", 107.500, 32.200],
  ["M9", 112.500, 17.800], ["M9", 112.500, 19.400], ["M9", 112.500, 21.000], ["M9", 112.500, 22.600], ["M9", 112.500, 24.200],
  ["M9", 112.500, 25.800], ["M9", 112.500, 27.400], ["M9", 112.500, 29.000], ["M9", 112.500, 30.600], ["M9", 112.500, 32.200],
  ["M9", 117.500, 17.800], ["M9", 117.500, 19.400], ["M9", 117.500, 21.000], ["M9", 117.500, 22.600], ["M9", 117.500, 24.200],
  ["M9", 117.500, 25.800], ["M9", 117.500, 27.400], ["M9", 117.500, 29.000], ["M9", 117.500, 30.600], ["M9", 117.500, 32.200],
  ["M9", 107.500, 67.800], ["M9", 107.500, 69.400], ["M9", 107.500, 71.000], ["M9", 107.500, 72.600], ["M9", 107.500, 74.200],
  ["M9", 107.500, 75.800], ["M9", 107.500, 77.400], ["M9", 107.500, 79.000], ["M9", 107.500, 80.600], ["M9", 107.500, 82.200],
  ["M9", 112.500, 67.800], ["M9", 112.500, 69.400], ["M9", 112.500, 71.000], ["M9", 112.500, 72.600], ["M9", 112.500, 74.200],
  ["M9", 112.500, 75.800], ["M9", 112.500, 77.400], ["M9", 112.500, 79.000], ["M9", 112.500, 80.600], ["M9", 112.500, 82.200],
  ["M9", 117.500, 67.800], ["M9", 117.500, 69.400], ["M9", 117.500, 71.000], ["M9", 117.500, 72.600], ["M9", 117.500, 74.200],
  ["M9", 117.500, 75.800], ["M9", 117.500, 77.400], ["M9", 117.500, 79.000], ["M9", 117.500, 80.600], ["M9", 117.500, 82.200],
  ["M9", 107.500, 117.800], ["M9", 107.500, 119.400], ["M9", 107.500, 121.000], ["M9", 107.500, 122.600], ["M9", 107.500, 124.200],
  ["M9", 107.500, 125.800], ["M9", 107.500, 127.400], ["M9", 107.500, 129.000], ["M9", 107.500, 130.600], ["M9", 107.500, 132.200],
  ["M9", 112.500, 117.800], ["M9", 112.500, 119.400], ["M9", 112.500, 121.000], ["M9", 112.500, 122.600], ["M9", 112.500, 124.200],
  ["M9", 112.500, 125.800], ["M9", 112.500, 127.400], ["M9", 112.500, 129.000], ["M9", 112.500, 130.600], ["M9", 112.500, 132.200],
  ["M9", 117.500, 117.800], ["M9", 117.500, 119.400], ["M9", 117.500, 121.000], ["M9", 117.500, 122.600], ["M9", 117.500, 124.200],
  ["M9", 117.500, 125.800], ["M9", 117.500, 127.400], ["M9", 117.500, 129.000], ["M9", 117.500, 130.600], ["M9", 117.500, 132.200],
  ["M9", 157.500, 17.800], ["M9", 157.500, 19.400], ["M9", 157.500, 21.000], ["M9", 157.500, 22.600], ["M9", 157.500, 24.200],
  ["M9", 157.500, 25.800], ["M9", 157.500, 27.400], ["M9", 157.500, 29.000], ["M9", 157.500, 30.600], ["M9", 157.500, 32.200],
  ["M9", 162.500, 17.800], ["M9", 162.500, 19.400], ["M9", 162.500, 21.000], ["M9", 162.500, 22.600], ["M9", 162.500, 24.200],
  ["M9", 162.500, 25.800], ["M9", 162.500, 27.400], ["M9", 162.500, 29.000], ["M9", 162.500, 30.600], ["M9", 162.500, 32.200],
  ["M9", 167.500, 17.800], ["M9", 167.500, 19.400], ["M9", 167.500, 21.000], ["M9", 167.500, 22.600], ["M9", 167.500, 24.200],
  ["M9", 167.500, 25.800], ["M9", 167.500, 27.400], ["M9", 167.500, 29.000], ["M9", 167.500, 30.600], ["M9", 167.500, 32.200],
  ["M9", 157.500, 67.800], ["M9", 157.500, 69.400], ["M9", 157.500, 71.000], ["M9", 157.500, 72.600], ["M9", 157.500, 74.200],
  ["M9", 157.500, 75.800], ["M9", 157.500, 77.400], ["M9", 157.500, 79.000], ["M9", 157.500, 80.600], ["M9", 157.500, 82.200],
  ["M9", 162.500, 67.800], ["M9", 162.500, 69.400], ["M9", 162.500, 71.000], ["M9", 162.500, 72.600], ["M9", 162.500, 74.200],
  ["M9", 162.500, 75.800], ["M9", 162.500, 77.400], ["M9", 162.500, 79.000], ["M9", 162.500, 80.600], ["M9", 162.500, 82.200],
  ["M9", 167.500, 67.800], ["M9", 167.500, 69.400], ["M9", 167.500, 71.000], ["M9", 167.500, 72.600], ["M9", 167.500, 74.200],
  ["M9", 167.500, 75.800], ["M9", 167.500, 77.400], ["M9", 167.500, 79.000], ["M9", 167.500, 80.600], ["M9", 167.500, 82.200],
  ["M9", 157.500, 117.800], ["M9", 157.500, 119.400], ["M9", 157.500, 121.000], ["M9", 157.500, 122.600], ["M9", 157.500, 124.200],
  ["M9", 157.500, 125.800], ["M9", 157.500, 127.400], ["M9", 157.500, 129.000], ["M9", 157.500, 130.600], ["M9", 157.500, 132.200],
  ["M9", 162.500, 117.800], ["M9", 162.500, 119.400], ["M9", 162.500, 121.000], ["M9", 162.500, 122.600], ["M9", 162.500, 124.200],
  ["M9", 162.500, 125.800], ["M9", 162.500, 127.400], ["M9", 162.500, 129.000], ["M9", 162.500, 130.600], ["M9", 162.500, 132.200],
  ["M9", 167.500, 117.800], ["M9", 167.500, 119.400], ["M9", 167.500, 121.000], ["M9", 167.500, 122.600], ["M9", 167.500, 124.200],
  ["M9", 167.500, 125.800], ["M9", 167.500, 127.400], ["M9", 167.500, 129.000], ["M9", 167.500, 130.600], ["M9", 167.500, 132.200],
  ["M9", 207.500, 17.800], ["M9", 207.500, 19.400], ["M9", 207.500, 21.000], ["M9", 207.500, 22.600], ["M9", 207.500, 24.200],
  ["M9", 207.500, 25.800], ["M9", 207.500, 27.400], ["M9", 207.500, 29.000], ["M9", 207.500, 30.600], ["M9", 207.500, 32.200],
  ["M9", 212.500, 17.800], ["M9", 212.500, 19.400], ["M9", 212.500, 21.000], ["M9", 212.500, 22.600], ["M9", 212.500, 24.200],
  ["M9", 212.500, 25.800], ["M9", 212.500, 27.400], ["M9", 212.500, 29.000], ["M9", 212.500, 30.600], ["M9", 212.500, 32.200],
  ["M9", 217.500, 17.800], ["M9", 217.500, 19.400], ["M9", 217.500, 21.000], ["M9", 217.500, 22.600], ["M9", 217.500, 24.200],
  ["M9", 217.500, 25.800], ["M9", 217.500, 27.400], ["M9", 217.500, 29.000], ["M9", 217.500, 30.600], ["M9", 217.500, 32.200],
  ["M9", 207.500, 67.800], ["M9", 207.500, 69.400], ["M9", 207.500, 71.000], ["M9", 207.500, 72.600], ["M9", 207.500, 74.200],
  ["M9", 207.500, 75.800], ["M9", 207.500, 77.400], ["M9", 207.500, 79.000], ["M9", 207.500, 80.600], ["M9", 207.500, 82.200],
  ["M9", 212.500, 67.800], ["M9", 212.500, 69.400], ["M9", 212.500, 71.000], ["M9", 212.500, 72.600], ["M9", 212.500, 74.200],
  ["M9", 212.500, 75.800], ["M9", 212.500, 77.400], ["M9", 212.500, 79.000], ["M9", 212.500, 80.600], ["M9", 212.500, 82.200],
  ["M9", 217.500, 67.800], ["M9", 217.500, 69.400], ["M9", 217.500, 71.000], ["M9", 217.500, 72.600], ["M9", 217.500, 74.200],
  ["M9", 217.500, 75.800], ["M9", 217.500, 77.400], ["M9", 217.500, 79.000], ["M9", 217.500, 80.600], ["M9", 217.500, 82.200],
  ["M9", 207.500, 117.800], ["M9", 207.500, 119.400], ["M9", 207.500, 121.000], ["M9", 207.500, 122.600], ["M9", 207.500, 124.200],
  ["M9", 207.500, 125.800], ["M9", 207.500, 127.400], ["M9", 207.500, 129.000], ["M9", 207.500, 130.600], ["M9", 207.500, 132.200],
  ["M9", 212.500, 117.800], ["M9", 212.500, 119.400], ["M9", 212.500, 121.000], ["M9", 212.500, 122.600], ["M9", 212.500, 124.200],
  ["M9", 212.500, 125.800], ["M9", 212.500, 127.400], ["M9", 212.500, 129.000], ["M9", 212.500, 130.600], ["M9", 212.500, 132.200],
  ["M9", 217.500, 117.800], ["M9", 217.500, 119.400], ["M9", 217.500, 121.000], ["M9", 217.500, 122.600], ["M9", 217.500, 124.200],
  ["M9", 217.500, 125.800], ["M9", 217.500, 127.400], ["M9", 217.500, 129.000], ["M9", 217.500, 130.600], ["M9", 217.500, 132.200],
  ["M9", 257.500, 17.800], ["M9", 257.500, 19.400], ["M9", 257.500, 21.000], ["M9", 257.500, 22.600], ["M9", 257.500, 24.200],
  ["M9", 257.500, 25.800], ["M9", 257.500, 27.400], ["M9", 257.500, 29.000], ["M9", 257.500, 30.600], ["M9", 257.500, 32.200],
  ["M9", 262.500, 17.800], ["M9", 262.500, 19.400], ["M9", 262.500, 21.000], ["M9", 262.500, 22.600], ["M9", 262.500, 24.200],
  ["M9", 262.500, 25.800], ["M9", 262.500, 27.400], ["M9", 262.500, 29.000], ["M9", 262.500, 30.600], ["M9", 262.500, 32.200],
  ["M9", 267.500, 17.800], ["M9", 267.500, 19.400], ["M9", 267.500, 21.000], ["M9", 267.500, 22.600], ["M9", 267.500, 24.200],
  ["M9", 267.500, 25.800], ["M9", 267.500, 27.400], ["M9", 267.500, 29.000], ["M9", 267.500, 30.600], ["M9", 267.500, 32.200],
  ["M9", 257.500, 67.800], ["M9", 257.500, 69.400], ["M9", 257.500, 71.000], ["M9", 257.500, 72.600], ["M9", 257.500, 74.200],
  ["M9", 257.500, 75.800], ["M9", 257.500, 77.400], ["M9", 257.500, 79.000], ["M9", 257.500, 80.600], ["M9", 257.500, 82.200],
  ["M9", 262.500, 67.800], ["M9", 262.500, 69.400], ["M9", 262.500, 71.000], ["M9", 262.500, 72.600], ["M9", 262.500, 74.200],
  ["M9", 262.500, 75.800], ["M9", 262.500, 77.400], ["M9", 262.500, 79.000], ["M9", 262.500, 80.600], ["M9", 262.500, 82.200],
  ["M9", 267.500, 67.800], ["M9", 267.500, 69.400], ["M9", 267.500, 71.000], ["M9", 267.500, 72.600], ["M9", 267.500, 74.200],
  ["M9", 267.500, 75.800], ["M9", 267.500, 77.400], ["M9", 267.500, 79.000], ["M9", 267.500, 80.600], ["M9", 267.500, 82.200],
  ["M9", 257.500, 117.800], ["M9", 257.500, 119.400], ["M9", 257.500, 121.000], ["M9", 257.500, 122.600], ["M9", 257.500, 124.200],
  ["M9", 257.500, 125.800], ["M9", 257.500, 127.400], ["M9", 257.500, 129.000], ["M9", 257.500, 130.600], ["M9", 257.500, 132.200],
  ["M9", 262.500, 117.800], ["M9", 262.500, 119.400], ["M9", 262.500, 121.000], ["M9", 262.500, 122.600], ["M9", 262.500, 124.200],
  ["M9", 262.500, 125.800], ["M9", 262.500, 127.400], ["M9", 262.500, 129.000], ["M9", 262.500, 130.600], ["M9", 262.500, 132.200],
  ["M9", 267.500, 117.800], ["M9", 267.500, 119.400], ["M9", 267.500, 121.000], ["M9", 267.500, 122.600], ["M9", 267.500, 124.200],
  ["M9", 267.500, 125.800], ["M9", 267.500, 127.400], ["M9", 267.500, 129.000], ["M9", 267.500, 130.600], ["M9", 267.500, 132.200],
]
sources.VSS = [
  ["M9", 32.500, 17.800], ["M9", 32.500, 19.400], ["M9", 32.500, 21.000], ["M9", 32.500, 22.600], ["M9", 32.500, 24.200],
  ["M9", 32.500, 25.800], ["M9", 32.500, 27.400], ["M9", 32.500, 29.000], ["M9", 32.500, 30.600], ["M9", 32.500, 32.200],
  ["M9", 37.500, 17.800], ["M9", 37.500, 19.400], ["M9", 37.500, 21.000], ["M9", 37.500, 22.600], ["M9", 37.500, 24.200],
  ["M9", 37.500, 25.800], ["M9", 37.500, 27.400], ["M9", 37.500, 29.000], ["M9", 37.500, 30.600], ["M9", 37.500, 32.200],
  ["M9", 42.500, 17.800], ["M9", 42.500, 19.400], ["M9", 42.500, 21.000], ["M9", 42.500, 22.600], ["M9", 42.500, 24.200],
  ["M9", 42.500, 25.800], ["M9", 42.500, 27.400], ["M9", 42.500, 29.000], ["M9", 42.500, 30.600], ["M9", 42.500, 32.200],
  ["M9", 32.500, 67.800], ["M9", 32.500, 69.400], ["M9", 32.500, 71.000], ["M9", 32.500, 72.600], ["M9", 32.500, 74.200],
  ["M9", 32.500, 75.800], ["M9", 32.500, 77.400], ["M9", 32.500, 79.000], ["M9", 32.500, 80.600], ["M9", 32.500, 82.200],
  ["M9", 37.500, 67.800], ["M9", 37.500, 69.400], ["M9", 37.500, 71.000], ["M9", 37.500, 72.600], ["M9", 37.500, 74.200],
  ["M9", 37.500, 75.800], ["M9", 37.500, 77.400], ["M9", 37.500, 79.000], ["M9", 37.500, 80.600], ["M9", 37.500, 82.200],
  ["M9", 42.500, 67.800], ["M9", 42.500, 69.400], ["M9", 42.500, 71.000], ["M9", 42.500, 72.600], ["M9", 42.500, 74.200],
  ["M9", 42.500, 75.800], ["M9", 42.500, 77.400], ["M9", 42.500, 79.000], ["M9", 42.500, 80.600], ["M9", 42.500, 82.200],
  ["M9", 32.500, 117.800], ["M9", 32.500, 119.400], ["M9", 32.500, 121.000], ["M9", 32.500, 122.600], ["M9", 32.500, 124.200],
  ["M9", 32.500, 125.800], ["M9", 32.500, 127.400], ["M9", 32.500, 129.000], ["M9", 32.500, 130.600], ["M9", 32.500, 132.200],
  ["M9", 37.500, 117.800], ["M9", 37.500, 119.400], ["M9", 37.500, 121.000], ["M9", 37.500, 122.600], ["M9", 37.500, 124.200],
  ["M9", 37.500, 125.800], ["M9", 37.500, 127.400], ["M9", 37.500, 129.000], ["M9", 37.500, 130.600], ["M9", 37.500, 132.200],
  ["M9", 42.500, 117.800], ["M9", 42.500, 119.400], ["M9", 42.500, 121.000], ["M9", 42.500, 122.600], ["M9", 42.500, 124.200],
  ["M9", 42.500, 125.800], ["M9", 42.500, 127.400], ["M9", 42.500, 129.000], ["M9", 42.500, 130.600], ["M9", 42.500, 132.200],
  ["M9", 82.500, 17.800], ["M9", 82.500, 19.400], ["M9", 82.500, 21.000], ["M9", 82.500, 22.600], ["M9", 82.500, 24.200],
  ["M9", 82.500, 25.800], ["M9", 82.500, 27.400], ["M9", 82.500, 29.000], ["M9", 82.500, 30.600], ["M9", 82.500, 32.200],
  ["M9", 87.500, 17.800], ["M9", 87.500, 19.400], ["M9", 87.500, 21.000], ["M9", 87.500, 22.600], ["M9", 87.500, 24.200],
  ["M9", 87.500, 25.800], ["M9", 87.500, 27.400], ["M9", 87.500, 29.000], ["M9", 87.500, 30.600], ["M9", 87.500, 32.200],
  ["M9", 92.500, 17.800], ["M9", 92.500, 19.400], ["M9", 92.500, 21.000], ["M9", 92.500, 22.600], ["M9", 92.500, 24.200],
  ["M9", 92.500, 25.800], ["M9", 92.500, 27.400], ["M9", 92.500, 29.000], ["M9", 92.500, 30.600], ["M9", 92.500, 32.200],
  ["M9", 82.500, 67.800], ["M9", 82.500, 69.400], ["M9", 82.500, 71.000], ["M9", 82.500, 72.600], ["M9", 82.500, 74.200],
  ["M9", 82.500, 75.800], ["M9", 82.500, 77.400], ["M9", 82.500, 79.000], ["M9", 82.500, 80.600], ["M9", 82.500, 82.200],
  ["M9", 87.500, 67.800], ["M9", 87.500, 69.400], ["M9", 87.500, 71.000], ["M9", 87.500, 72.600], ["M9", 87.500, 74.200],
  ["M9", 87.500, 75.800], ["M9", 87.500, 77.400], ["M9", 87.500, 79.000], ["M9", 87.500, 80.600], ["M9", 87.500, 82.200],
  ["M9", 92.500, 67.800], ["M9", 92.500, 69.400], ["M9", 92.500, 71.000], ["M9", 92.500, 72.600], ["M9", 92.500, 74.200],
  ["M9", 92.500, 75.800], ["M9", 92.500, 77.400], ["M9", 92.500, 79.000], ["M9", 92.500, 80.600], ["M9", 92.500, 82.200],
  ["M9", 82.500, 117.800], ["M9", 82.500, 119.400], ["M9", 82.500, 121.000], ["M9", 82.500, 122.600], ["M9", 82.500, 124.200],
  ["M9", 82.500, 125.800], ["M9", 82.500, 127.400], ["M9", 82.500, 129.000], ["M9", 82.500, 130.600], ["M9", 82.500, 132.200],
  ["M9", 87.500, 117.800], ["M9", 87.500, 119.400], ["M9", 87.500, 121.000], ["M9", 87.500, 122.600], ["M9", 87.500, 124.200],
  ["M9", 87.500, 125.800], ["M9", 87.500, 127.400], ["M9", 87.500, 129.000], ["M9", 87.500, 130.600], ["M9", 87.500, 132.200],
  ["M9", 92.500, 117.800], ["M9", 92.500, 119.400], ["M9", 92.500, 121.000], ["M9", 92.500, 122.600], ["M9", 92.500, 124.200],
  ["M9", 92.500, 125.800], ["M9", 92.500, 127.400], ["M9", 92.500, 129.000], ["M9", 92.500, 130.600], ["M9", 92.500, 132.200],
  ["M9", 132.500, 17.800], ["M9", 132.500, 19.400], ["M9", 132.500, 21.000], ["M9", 132.500, 22.600], ["M9", 132.500, 24.200],
  ["M9", 132.500, 25.800], ["M9", 132.500, 27.400], ["M9", 132.500, 29.000], ["M9", 132.500, 30.600], ["M9", 132.500, 32.200],
  ["M9", 137.500, 17.800], ["M9", 137.500, 19.400], ["M9", 137.500, 21.000], ["M9", 137.500, 22.600], ["M9", 137.500, 24.200],
  ["M9", 137.500, 25.800], ["M9", 137.500, 27.400], ["M9", 137.500, 29.000], ["M9", 137.500, 30.600], ["M9", 137.500, 32.200],
  ["M9", 142.500, 17.800], ["M9", 142.500, 19.400], ["M9", 142.500, 21.000], ["M9", 142.500, 22.600], ["M9", 142.500, 24.200],
  ["M9", 142.500, 25.800], ["M9", 142.500, 27.400], ["M9", 142.500, 29.000], ["M9", 142.500, 30.600], ["M9", 142.500, 32.200],
  ["M9", 132.500, 67.800], ["M9", 132.500, 69.400], ["M9", 132.500, 71.000], ["M9", 132.500, 72.600], ["M9", 132.500, 74.200],
  ["M9", 132.500, 75.800], ["M9", 132.500, 77.400], ["M9", 132.500, 79.000], ["M9", 132.500, 80.600], ["M9", 132.500, 82.200],
  ["M9", 137.500, 67.800], ["M9", 137.500, 69.400], ["M9", 137.500, 71.000], ["M9", 137.500, 72.600], ["M9", 137.500, 74.200],
  ["M9", 137.500, 75.800], ["M9", 137.500, 77.400], ["M9", 137.500, 79.000], ["M9", 137.500, 80.600], ["M9", 137.500, 82.200],
  ["M9", 142.500, 67.800], ["M9", 142.500, 69.400], ["M9", 142.500, 71.000], ["M9", 142.500, 72.600], ["M9", 142.500, 74.200],
  ["M9", 142.500, 75.800], ["M9", 142.500, 77.400], ["M9", 142.500, 79.000], ["M9", 142.500, 80.600], ["M9", 142.500, 82.200],
  ["M9", 132.500, 117.800], ["M9", 132.500, 119.400], ["M9", 132.500, 121.000], ["M9", 132.500, 122.600], ["M9", 132.500, 124.200],
  ["M9", 132.500, 125.800], ["M9", 132.500, 127.400], ["M9", 132.500, 129.000], ["M9", 132.500, 130.600], ["M9", 132.500, 132.200],
  ["M9", 137.500, 117.800], ["M9", 137.500, 119.400], ["M9", 137.500, 121.000], ["M9", 137.500, 122.600], ["M9", 137.500, 124.200],
  ["M9", 137.500, 125.800], ["M9", 137.500, 127.400], ["M9", 137.500, 129.000], ["M9", 137.500, 130.600], ["M9", 137.500, 132.200],
  ["M9", 142.500, 117.800], ["M9", 142.500, 119.400], ["M9", 142.500, 121.000], ["M9", 142.500, 122.600], ["M9", 142.500, 124.200],
  ["M9", 142.500, 125.800], ["M9", 142.500, 127.400], ["M9", 142.500, 129.000], ["M9", 142.500, 130.600], ["M9", 142.500, 132.200],
  ["M9", 182.500, 17.800], ["M9", 182.500, 19.400], ["M9", 182.500, 21.000], ["M9", 182.500, 22.600], ["M9", 182.500, 24.200],
  ["M9", 182.500, 25.800], ["M9", 182.500, 27.400], ["M9", 182.500, 29.000], ["M9", 182.500, 30.600], ["M9", 182.500, 32.200],
  ["M9", 187.500, 17.800], ["M9", 187.500, 19.400], ["M9", 187.500, 21.000], ["M9", 187.500, 22.600], ["M9", 187.500, 24.200],
  ["M9", 187.500, 25.800], ["M9", 187.500, 27.400], ["M9", 187.500, 29.000], ["M9", 187.500, 30.600], ["M9", 187.500, 32.200],
  ["M9", 192.500, 17.800], ["M9", 192.500, 19.400], ["M9", 192.500, 21.000], ["M9", 192.500, 22.600], ["M9", 192.500, 24.200],
  ["M9", 192.500, 25.800], ["M9", 192.500, 27.400], ["M9", 192.500, 29.000], ["M9", 192.500, 30.600], ["M9", 192.500, 32.200],
  ["M9", 182.500, 67.800], ["M9", 182.500, 69.400], ["M9", 182.500, 71.000], ["M9", 182.500, 72.600], ["M9", 182.500, 74.200],
  ["M9", 182.500, 75.800], ["M9", 182.500, 77.400], ["M9", 182.500, 79.000], ["M9", 182.500, 80.600], ["M9", 182.500, 82.200],
  ["M9", 187.500, 67.800], ["M9", 187.500, 69.400], ["M9", 187.500, 71.000], ["M9", 187.500, 72.600], ["M9", 187.500, 74.200],
  ["M9", 187.500, 75.800], ["M9", 187.500, 77.400], ["M9", 187.500, 79.000], ["M9", 187.500, 80.600], ["M9", 187.500, 82.200],
  ["M9", 192.500, 67.800], ["M9", 192.500, 69.400], ["M9", 192.500, 71.000], ["M9", 192.500, 72.600], ["M9", 192.500, 74.200],
  ["M9", 192.500, 75.800], ["M9", 192.500, 77.400], ["M9", 192.500, 79.000], ["M9", 192.500, 80.600], ["M9", 192.500, 82.200],
  ["M9", 182.500, 117.800], ["M9", 182.500, 119.400], ["M9", 182.500, 121.000], ["M9", 182.500, 122.600], ["M9", 182.500, 124.200],
  ["M9", 182.500, 125.800], ["M9", 182.500, 127.400], ["M9", 182.500, 129.000], ["M9", 182.500, 130.600], ["M9", 182.500, 132.200],
  ["M9", 187.500, 117.800], ["M9", 187.500, 119.400], ["M9", 187.500, 121.000], ["M9", 187.500, 122.600], ["M9", 187.500, 124.200],
  ["M9", 187.500, 125.800], ["M9", 187.500, 127.400], ["M9", 187.500, 129.000], ["M9", 187.500, 130.600], ["M9", 187.500, 132.200],
  ["M9", 192.500, 117.800], ["M9", 192.500, 119.400], ["M9", 192.500, 121.000], ["M9", 192.500, 122.600], ["M9", 192.500, 124.200],
  ["M9", 192.500, 125.800], ["M9", 192.500, 127.400], ["M9", 192.500, 129.000], ["M9", 192.500, 130.600], ["M9", 192.500, 132.200],
  ["M9", 232.500, 17.800], ["M9", 232.500, 19.400], ["M9", 232.500, 21.000], ["M9", 232.500, 22.600], ["M9", 232.500, 24.200],
  ["M9", 232.500, 25.800], ["M9", 232.500, 27.400], ["M9", 232.500, 29.000], ["M9", 232.500, 30.600], ["M9", 232.500, 32.200],
  ["M9", 237.500, 17.800], ["M9", 237.500, 19.400], ["M9", 237.500, 21.000], ["M9", 237.500, 22.600], ["M9", 237.500, 24.200],
  ["M9", 237.500, 25.800], ["M9", 237.500, 27.400], ["M9", 237.500, 29.000], ["M9", 237.500, 30.600], ["M9", 237.500, 32.200],
  ["M9", 242.500, 17.800], ["M9", 242.500, 19.400], ["M9", 242.500, 21.000], ["M9", 242.500, 22.600], ["M9", 242.500, 24.200],
  ["M9", 242.500, 25.800], ["M9", 242.500, 27.400], ["M9", 242.500, 29.000], ["M9", 242.500, 30.600], ["M9", 242.500, 32.200],
  ["M9", 232.500, 67.800], ["M9", 232.500, 69.400], ["M9", 232.500, 71.000], ["M9", 232.500, 72.600], ["M9", 232.500, 74.200],
  ["M9", 232.500, 75.800], ["M9", 232.500, 77.400], ["M9", 232.500, 79.000], ["M9", 232.500, 80.600], ["M9", 232.500, 82.200],
  ["M9", 237.500, 67.800], ["M9", 237.500, 69.400], ["M9", 237.500, 71.000], ["M9", 237.500, 72.600], ["M9", 237.500, 74.200],
  ["M9", 237.500, 75.800], ["M9", 237.500, 77.400], ["M9", 237.500, 79.000], ["M9", 237.500, 80.600], ["M9", 237.500, 82.200],
  ["M9", 242.500, 67.800], ["M9", 242.500, 69.400], ["M9", 242.500, 71.000], ["M9", 242.500, 72.600], ["M9", 242.500, 74.200],
  ["M9", 242.500, 75.800], ["M9", 242.500, 77.400], ["M9", 242.500, 79.000], ["M9", 242.500, 80.600], ["M9", 242.500, 82.200],
  ["M9", 232.500, 117.800], ["M9", 232.500, 119.400], ["M9", 232.500, 121.000], ["M9", 232.500, 122.600], ["M9", 232.500, 124.200],
  ["M9", 232.500, 125.800], ["M9", 232.500, 127.400], ["M9", 232.500, 129.000], ["M9", 232.500, 130.600], ["M9", 232.500, 132.200],
  ["M9", 237.500, 117.800], ["M9", 237.500, 119.400], ["M9", 237.500, 121.000], ["M9", 237.500, 122.600], ["M9", 237.500, 124.200],
  ["M9", 237.500, 125.800], ["M9", 237.500, 127.400], ["M9", 237.500, 129.000], ["M9", 237.500, 130.600], ["M9", 237.500, 132.200],
  ["M9", 242.500, 117.800], ["M9", 242.500, 119.400], ["M9", 242.500, 121.000], ["M9", 242.500, 122.600], ["M9", 242.500, 124.200],
  ["M9", 242.500, 125.800], ["M9", 242.500, 127.400], ["M9", 242.500, 129.000], ["M9", 242.500, 130.600], ["M9", 242.500, 132.200],
]
# end of the sources

