# Snipe-LTSSM at-speed capture mode

# A flow may read a copy of this file from its results folder, so fall back on the checkout's folder.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir common.sdc]]} {
  set constraints_dir constraints
}
source [file join $constraints_dir common.sdc]

# Mode
# The test mux takes the scan mux, so the cfg clock mux passes scan_clk to the cfg_clk domain.
set_case_analysis 1 [get_ports test_mode]
# The scan mux takes the clock gate, whose pulse counter gives one launch and one capture edge of seq_clk and pclk.
# scan_en falls at the start of capture, so it is held at the scan muxes' select pins and not at the port.
set_case_analysis 0 [get_pins {u_clocks/u_seq_ctrl/u_scan_mux/u_inv/A u_clocks/u_seq_ctrl/u_scan_mux/u_ao22/B2}]
set_case_analysis 0 [get_pins {u_clocks/u_pclk_ctrl/u_scan_mux/u_inv/A u_clocks/u_pclk_ctrl/u_scan_mux/u_ao22/B2}]

# Port budgets, against the mean clock arrival
source /opt/signoff/sdc.tcl

# PIPE, south edge
set pclk_arrival [at_mean_arrival pclk]
set_input_delay {*}$pclk_arrival -max 400 [get_ports pipe_rx_*]
set_input_delay {*}$pclk_arrival -min 0 [get_ports pipe_rx_*]
set_output_delay {*}$pclk_arrival -max 400 [get_ports {pipe_tx_* pipe_rate}]
set_output_delay {*}$pclk_arrival -min 0 [get_ports {pipe_tx_* pipe_rate}]

# Data link layer, north edge
set_input_delay {*}$pclk_arrival -max 450 [get_ports {dll_tx_data dll_tx_valid}]
set_input_delay {*}$pclk_arrival -min 0 [get_ports {dll_tx_data dll_tx_valid}]
set_output_delay {*}$pclk_arrival -max 450 [get_ports {dll_rx_* dll_tx_ready dll_link_up dll_link_rate}]
set_output_delay {*}$pclk_arrival -min 0 [get_ports {dll_rx_* dll_tx_ready dll_link_up dll_link_rate}]

# Register port, west edge
# The cfg_clk domain captures on scan_clk here, so the register port is timed against it.
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$scan_arrival -max 2500 [get_ports {cfg_req cfg_write cfg_addr cfg_wdata}]
set_input_delay {*}$scan_arrival -min 0 [get_ports {cfg_req cfg_write cfg_addr cfg_wdata}]
set_output_delay {*}$scan_arrival -max 2500 [get_ports {cfg_ack cfg_rdata cfg_error}]
set_output_delay {*}$scan_arrival -min 0 [get_ports {cfg_ack cfg_rdata cfg_error}]

# Test ports
# test_mode is held above, and test_at_speed is bounded with the resets.
# The tester drives scan_in and strobes scan_out only while shifting, so the ports keep their
# budget against scan_clk here too.
set scan_arrival [at_mean_arrival scan_clk]
# scan_en keeps its budget as well. Each controller samples it through a two-flop synchronizer
# and gives its launch edge three periods of its clock after the first stage takes the fall (the
# clock-pulse check asserts it). The tester lowers scan_en with scan_clk stopped, so every flop
# sees the fall before its next edge if the port reaches its SE pin, and each SRAM gate its SE
# pin, within 2.0 ns of the budget's 2.5 ns. That leaves a pclk period of the three for clock
# skew and setup. No clock edge meets the fall at a flop, so hold is not checked.
set_input_delay {*}$scan_arrival -max 2500 [get_ports scan_en]
set_input_delay {*}$scan_arrival -min 0 [get_ports scan_en]
set_max_delay -ignore_clock_latency 4500 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
set_input_delay {*}$scan_arrival -max 2500 [get_ports scan_in]
set_input_delay {*}$scan_arrival -min 0 [get_ports scan_in]
# scan_in reaches only the chains' first SI pins, which scan_en deselects here. The library's
# SI setup arcs carry no condition on SE, so the timer would hold the tester's 2500 ps budget
# to the 1000 ps crossing bound. The path keeps one scan_clk period, as scan_out does.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_in]
set_output_delay {*}$scan_arrival -max 2500 [get_ports scan_out]
set_output_delay {*}$scan_arrival -min 0 [get_ports scan_out]

# A seq_clk or pclk chain's last flop drives its scan_out, and in the capture cycles the
# tester does not sample scan_out. That path keeps one scan_clk period, with no latency,
# so it is bounded without holding the functional clocks to the tester's budget. The
# cfg_clk chain runs on scan_clk here and is timed as usual.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks {seq_clk pclk}] -to [get_ports scan_out]
# Hold from a functional clock to the asynchronous tester clock means nothing.
set_false_path -hold -from [get_clocks {seq_clk pclk}] -to [get_ports scan_out]
