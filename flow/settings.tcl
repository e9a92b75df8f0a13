# Floorplan, grid and scan settings, read by the stages and by scripts/check_floorplan.tcl

# platform views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_list {LVT RVT SLVT}
set cell_lefs {}
foreach vt $vt_list {
  set tag [string range $vt 0 end-2]
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_masters {fakeregfile_32x46 fakeram_256x64 fakeram7_256x32}
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# floorplan
set target_utilization 0.54
set aspect_ratio 2.0
set core_margin 2.16
# The core reaches nearer the west and east edges, which hold only pins, so
# that the cells of the release-1.3 RTL fill 54% of it inside the frozen die.
set core_margin_x 1.08
# The outline that 54% of the frozen RTL gave, held since RTL freeze
set frozen_die_height 114.75
set macro_halo 2.0
set tap_distance 25
set north_band_min 8.0
set sequencer_channel_min 10.0

# The macros' M4 pins sit on a 0.096 um grid from y = 0.096, so macro origins
# go on a multiple of 2.16 um (rows of 0.27 and M4 tracks of 0.048 agree there).
set macro_y_grid 2.16
set site_width 0.054

# The microcode banks stack with one grid step between them. Abutted, bank 0's
# lowest read-data pin sat at bank 1's top edge, and the router left an M4
# spacing marker there in route-2 and route-3.
set bank_gap 2.16

# The top level keeps one vertical M7 band of 50 tracks in every 150
set m7_pitch 0.064
set m7_band_period 9.6
set m7_band_width 3.2

# routing
set min_routing_layer M2
set max_routing_layer M7
# Clock nets start at M5, so their horizontal runs go on M6 (11.9 ohm/um)
# rather than M4 (20.3). With M4 allowed, route-4's pclk trunk and upper tree
# ran on M4, and the global-route estimate of the same tree read the pclk mean
# 32.6 ps later than with M5 up.
set clock_min_layer M5

# scan
set scan_max_chain 600
set clock_controllers {u_clocks/u_seq_ctrl u_clocks/u_pclk_ctrl}

# Condition register flops, placed beside the microcode banks and clocked on
# one leaf with them
set condition_register {^u_condition/(all|any|mask|timer|flag|count_zero|cmd_busy|cmd_ack|snap_done|pclk_ready|aligned)_q}
set domain_clocks {pclk seq_clk cfg_clk}
