# Shift-mode hold repair on the global routes
# The tree stage repairs shift hold on placement estimates. Routed and
# extracted, route-5's tree spread its pclk registers over 42 ps at SS where
# the estimate had 27, and sign-off read shift hold misses of -14.8 ps on a
# scan_in path and -10 ps on a chain path at FF. The global routes give the
# clock wires their real layers, so shift hold is repaired again here, in a
# session of its own as at the tree stage.
source flow/settings.tcl
source flow/timing.tcl
source flow/shift_lib.tcl
source flow/clock_lib.tcl

set build $::env(BUILD_DIR)
set ::clock_tree_built 1
read_db $build/7_1_global_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
if {![grt::have_routes]} {
  utl::error FLW 21 "7_1_global_route.odb holds no global routes"
}

# Parasitics before constraints
# Each port budget is taken from the register whose clock arrives nearest the
# mean when the SDC is read. Read before any parasitics, as the other stages
# read it, that register sat 31 ps after the routed mean at FF for scan_in[10],
# and the repair saw 35 ps of slack where sign-off read -14.8. Here the SDC is
# read once the global routes have given the tree its wires.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
read_sdc constraints/shift.sdc
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

puts "Shift mode before repair"
report_worst_slack -min
report_tns -min
global_route -start_incremental
repair_timing -hold -hold_margin 15 -max_buffer_percent 5

# scan_in paths, with the larger margin of the tree stage
set other_inputs [repair_scan_in_hold]
unset_path_exceptions -hold -from [all_registers]
unset_path_exceptions -hold -from $other_inputs

# Paths between domains, with their own margin
repair_crossing_hold
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_route_congestion_shift.rpt
check_placement -verbose

# Timing of every shift path again, without the session's exceptions
estimate_parasitics -global_routing
puts "Shift mode after repair"
report_worst_slack -min
report_tns -min

write_db $build/7_1_global_route.odb
