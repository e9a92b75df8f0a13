# Snipe-LTSSM scan shift mode

# A flow may read a copy of this file from its results folder, so fall back on the checkout's folder.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir common.sdc]]} {
  set constraints_dir constraints
}
source [file join $constraints_dir common.sdc]

# Mode
# Both controllers and the cfg clock mux pass scan_clk, so every scan flop shifts on it.
set_case_analysis 1 [get_ports test_mode]
# Scan mux on scan_clk, and scan flops take SI.
# scan_en rises before the first shift edge, so it is held at the scan muxes' select pins and timed
# from the port.
set_case_analysis 1 [get_pins {u_clocks/u_seq_ctrl/u_scan_mux/u_inv/A u_clocks/u_seq_ctrl/u_scan_mux/u_ao22/B2}]
set_case_analysis 1 [get_pins {u_clocks/u_pclk_ctrl/u_scan_mux/u_inv/A u_clocks/u_pclk_ctrl/u_scan_mux/u_ao22/B2}]

# Port budgets, against the mean clock arrival
# Every flop is on scan_clk here, so each port keeps its budget against scan_clk.
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]

# PIPE, south edge
set_input_delay {*}$scan_arrival -max 400 [get_ports pipe_rx_*]
set_input_delay {*}$scan_arrival -min 0 [get_ports pipe_rx_*]
set_output_delay {*}$scan_arrival -max 400 [get_ports {pipe_tx_* pipe_rate}]
set_output_delay {*}$scan_arrival -min 0 [get_ports {pipe_tx_* pipe_rate}]

# Data link layer, north edge
set_input_delay {*}$scan_arrival -max 450 [get_ports {dll_tx_data dll_tx_valid}]
set_input_delay {*}$scan_arrival -min 0 [get_ports {dll_tx_data dll_tx_valid}]
set_output_delay {*}$scan_arrival -max 450 [get_ports {dll_rx_* dll_tx_ready dll_link_up dll_link_rate}]
set_output_delay {*}$scan_arrival -min 0 [get_ports {dll_rx_* dll_tx_ready dll_link_up dll_link_rate}]

# Register port, west edge
set_input_delay {*}$scan_arrival -max 2500 [get_ports {cfg_req cfg_write cfg_addr cfg_wdata}]
set_input_delay {*}$scan_arrival -min 0 [get_ports {cfg_req cfg_write cfg_addr cfg_wdata}]
set_output_delay {*}$scan_arrival -max 2500 [get_ports {cfg_ack cfg_rdata cfg_error}]
set_output_delay {*}$scan_arrival -min 0 [get_ports {cfg_ack cfg_rdata cfg_error}]

# Test ports
# test_mode is held above, and test_at_speed is bounded with the resets.
set_input_delay {*}$scan_arrival -max 2500 [get_ports {scan_in scan_en}]
set_input_delay {*}$scan_arrival -min 0 [get_ports {scan_in scan_en}]
# scan_en also reaches the controllers' synchronizers, whose flops stay on seq_clk and pclk.
# That path keeps the crossing bound beyond the tester's 2500 ps budget.
set_max_delay -ignore_clock_latency 3500 -from [get_ports scan_en] -to [get_clocks {seq_clk pclk}]
set_output_delay {*}$scan_arrival -max 2500 [get_ports scan_out]
set_output_delay {*}$scan_arrival -min 0 [get_ports scan_out]
