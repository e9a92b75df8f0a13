# Global route, with timing repair on the global routes
source flow/settings.tcl
source flow/timing.tcl

set build $::env(BUILD_DIR)
set ::clock_tree_built 1
read_db $build/6_cts.odb
load_timing func
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Global route
# The M7 bands of the top level are obstructions in the database already.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
# M2 and M3 took half their tracks at a flat 0.25, and the detailed router's
# first pass left most of its 23,000 markers on M2. Wires are pushed up to M4
# and M5, which were a quarter full.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.2
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/7_route_congestion.rpt -verbose

# Timing at global route
estimate_parasitics -global_routing
utl::teeFileBegin $build/7_route_global.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
utl::teeFileEnd

# Repair at global route
# Only what the wires broke is repaired, and the new cells get incremental routes.
# On route-2 sign-off read func setup 12.5 ps worse than this estimate had
# left it, and one slew 2% over its limit, hence the margins. On route-3, with
# a setup margin of 20 ps here, sign-off still read -9.2 ps on a register read
# path that crosses the lane row (u_regs lane_offset to reg_rdata), so the
# setup margin is 40 ps; 85 endpoints were under 20 ps.
global_route -start_incremental
# A placement repair buffer in the condition unit drove 106 loads, which read
# 223 ps of slew here and 342 ps extracted (power-2, against 320). Nets over
# 80 loads, 21 of them there, are split, so no net leans that far on the
# estimate.
set_max_fanout 80 [current_design]
# The slew margin covers the estimate's error on long, heavily loaded nets. On
# power-3 a 48-load repair buffer net across lanes 6 and 7 read 284 ps here
# after a repair with a margin of 10%, and 350 ps extracted at FF (sign-off:
# 22 pins over 320). With 25% a pin may read 240 ps here, and that net's
# ratio of 1.23 gives 296 ps.
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 40
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_route_congestion_repair.rpt

estimate_parasitics -global_routing
utl::teeFileBegin $build/7_route_repaired.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
utl::teeFileEnd

write_db $build/7_1_global_route.odb
