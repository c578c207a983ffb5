# ============================================================================
# ewc_func.sdc: functional mode constraints of the channel
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# axi_clk is divided from the source of clk and arrives edge-aligned with it,
# so the two clocks are timed against each other and form no clock group.
create_clock -name clk     -period 7.04  [get_ports clk]
create_clock -name axi_clk -period 14.08 [get_ports axi_clk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Reset synchronizers in use, no reset bypass
set_case_analysis 0 [get_ports test_mode]

# The flow leaves scan_en free, so that its fanout is buffered and the shift
# paths get hold repair. Sign-off holds it low.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # Scan flops capture their functional input
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set pix_inputs   [get_ports {pix_valid pix_data[*] pix_sof pix_eol}]
set pix_outputs  [get_ports {pix_ready}]
set edge_inputs  [get_ports {edge_ready}]
set edge_outputs [get_ports {edge_valid edge_data[*]}]
set rec_inputs   [get_ports {rec_ready}]
set rec_outputs  [get_ports {rec_valid rec_data[*]}]
set axi_inputs   [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                             s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs  [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                             s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.010 $pix_outputs
set_load 0.030 $edge_outputs
set_load 0.030 $rec_outputs
set_load 0.020 $axi_outputs
set_load 0.020 $scan_outputs

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Pixel stream
set_input_delay  {*}$clk_outside -max 3.2 $pix_inputs
set_input_delay  {*}$clk_outside -min 0.0 $pix_inputs
set_output_delay {*}$clk_outside -max 3.2 $pix_outputs
set_output_delay {*}$clk_outside -min 0.0 $pix_outputs

# Edge map
set_input_delay  {*}$clk_outside -max 3.5 $edge_inputs
set_input_delay  {*}$clk_outside -min 0.0 $edge_inputs
set_output_delay {*}$clk_outside -max 3.5 $edge_outputs
set_output_delay {*}$clk_outside -min 0.0 $edge_outputs

# Records
set_input_delay  {*}$clk_outside -max 3.8 $rec_inputs
set_input_delay  {*}$clk_outside -min 0.0 $rec_inputs
set_output_delay {*}$clk_outside -max 3.8 $rec_outputs
set_output_delay {*}$clk_outside -min 0.0 $rec_outputs

# AXI4-Lite
set_input_delay  {*}$axi_outside -max 5.6 $axi_inputs
set_input_delay  {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 5.6 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Scan ports at 20% of the period
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
  set_input_delay {*}$clk_outside -max 1.408 [get_ports scan_en]
  set_input_delay {*}$clk_outside -min 0.0   [get_ports scan_en]
}
set clk_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_outside -max 1.408 $clk_scan_inputs
set_input_delay  {*}$clk_outside -min 0.0   $clk_scan_inputs
set_output_delay {*}$clk_outside -max 1.408 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0   $clk_scan_outputs

# Chain 7 holds the axi_clk registers
set_input_delay  {*}$axi_outside -max 2.816 [get_ports {scan_in[7]}]
set_input_delay  {*}$axi_outside -min 0.0   [get_ports {scan_in[7]}]
set_output_delay {*}$axi_outside -max 2.816 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_outside -min 0.0   [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Resets at 20% of the period, like the other ports without a budget
set_input_delay {*}$clk_outside -max 1.408 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0   [get_ports rst_n]
set_input_delay {*}$axi_outside -max 2.816 [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0.0   [get_ports axi_rst_n]

set reset_first_stages     [get_pins {u_reset_sync.stage1_n*/D}]
set axi_reset_first_stages [get_pins {u_axi_reset_sync.stage1_n*/D}]

# The wire from the asynchronous rst_n to the first stage of its synchronizer
# is bounded to one clk period.
set_max_delay 7.04 -ignore_clock_latency -from [get_ports rst_n] -to $reset_first_stages
# No clock edge to hold against on an asynchronous input
set_false_path -hold -from [get_ports rst_n] -to $reset_first_stages

# The wire from the asynchronous axi_rst_n to the first stage of its
# synchronizer is bounded to one clk period.
set_max_delay 7.04 -ignore_clock_latency -from [get_ports axi_rst_n] -to $axi_reset_first_stages
# No clock edge to hold against on an asynchronous input
set_false_path -hold -from [get_ports axi_rst_n] -to $axi_reset_first_stages
