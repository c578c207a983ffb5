# ============================================================================
# ewc_shift.sdc: scan shift mode constraints of the channel
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock ports in phase at 25 MHz.
create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]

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

# Resets come straight from the pins, around the synchronizers
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set clk_inputs  [get_ports {rst_n pix_valid pix_data[*] pix_sof pix_eol edge_ready rec_ready}]
set clk_outputs [get_ports {pix_ready edge_valid edge_data[*] rec_valid rec_data[*]}]
set axi_inputs  [get_ports {axi_rst_n s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                            s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set clk_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set axi_scan_inputs  [get_ports {scan_in[7]}]
set axi_scan_outputs [get_ports {scan_out[7]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# The tester's load of 20 fF, or the collector's where it is larger
set_load 0.020 [all_outputs]
set_load 0.030 [get_ports {edge_valid edge_data[*] rec_valid rec_data[*]}]

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Every port at 20% of the shift period
set_input_delay  {*}$clk_outside -max 8.0 [concat $clk_inputs $clk_scan_inputs]
set_input_delay  {*}$clk_outside -min 0.0 [concat $clk_inputs $clk_scan_inputs]
set_output_delay {*}$clk_outside -max 8.0 [concat $clk_outputs $clk_scan_outputs]
set_output_delay {*}$clk_outside -min 0.0 [concat $clk_outputs $clk_scan_outputs]
set_input_delay  {*}$axi_outside -max 8.0 [concat $axi_inputs $axi_scan_inputs]
set_input_delay  {*}$axi_outside -min 0.0 [concat $axi_inputs $axi_scan_inputs]
set_output_delay {*}$axi_outside -max 8.0 [concat $axi_outputs $axi_scan_outputs]
set_output_delay {*}$axi_outside -min 0.0 [concat $axi_outputs $axi_scan_outputs]
