# ==============================================================================
# common.tcl : clock, port budgets and exceptions of every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

create_clock -name clk -period $clock_period [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have a typical view only, at every corner, so they take twice
# the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers, once the tree
# is built, and from the clock source before that.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Commands, west edge
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 350 [get_ports {cmd_valid cmd_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$outside -max 350 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0   [get_ports cmd_ready]

# ------------------------------------------------------------------------------
# AXI4 read master, north edge
# ------------------------------------------------------------------------------

set axi_inputs  [get_ports {m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid m_axi_rready}]

set_input_delay  {*}$outside -max 550 $axi_inputs
set_input_delay  {*}$outside -min 0   $axi_inputs
set_output_delay {*}$outside -max 550 $axi_outputs
set_output_delay {*}$outside -min 0   $axi_outputs

# ------------------------------------------------------------------------------
# Prediction output, east edge
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 400 [get_ports pred_ready]
set_input_delay  {*}$outside -min 0   [get_ports pred_ready]
set_output_delay {*}$outside -max 400 [get_ports {pred_valid pred_data* pred_last}]
set_output_delay {*}$outside -min 0   [get_ports {pred_valid pred_data* pred_last}]

# ------------------------------------------------------------------------------
# Test pins, south edge
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 500 [get_ports {mbist_start test_mode scan_enable scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {mbist_start test_mode scan_enable scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports {mbist_done mbist_fail scan_out*}]
set_output_delay {*}$outside -min 0   [get_ports {mbist_done mbist_fail scan_out*}]

# ------------------------------------------------------------------------------
# Reset, south edge
# ------------------------------------------------------------------------------

# The SoC asserts rst_n from a flop on clk. The seven handshake and status
# outputs fall with it through AND gates, so it is timed like any other input
# and the outputs change within their own budgets.
set_input_delay {*}$outside -max 150 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# The release of rst_n is an asynchronous crossing into the two-stage reset
# synchronizer, so its path to the synchronizer's clears is bounded to one
# period instead of being checked for recovery against clk.
set reset_clears [all_registers -async_pins]
if {![llength $reset_clears]} {
    error "no register has an asynchronous clear, so the reset synchronizer is missing"
}
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n] -to $reset_clears

# The synchronizer resolves a release that meets a clock edge, so removal is
# not checked.
set_false_path -hold -from [get_ports rst_n] -to $reset_clears

# ------------------------------------------------------------------------------
# Register port, south edge
# ------------------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

# The register port has no timing relation with clk. Its pins carry delays of
# zero only so that no port is left unconstrained, and the bounds below
# replace their checks.
set_input_delay  0 -clock clk $register_inputs
set_output_delay 0 -clock clk $register_outputs

# reg_req is synchronized by two flops, and the master holds direction,
# address and data while it is high, which are sampled only after the
# synchronized request. A bound of one period keeps all of them ahead of that.
set_max_delay -ignore_clock_latency 1000 -from $register_inputs

# The register inputs change at no fixed phase to clk, and the synchronizer
# takes any arrival, so no hold check applies.
set_false_path -hold -from $register_inputs

# reg_ack and reg_rdata change on the same edge and are synchronized by the
# master, which reads reg_rdata after it has seen reg_ack. A bound of one
# period limits their skew at the pins.
set_max_delay -ignore_clock_latency 1000 -to $register_outputs

# The master samples them on its own clock, so no hold check applies.
set_false_path -hold -to $register_outputs
