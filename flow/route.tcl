# Antenna repair and detailed route
source flow/settings.tcl
source flow/timing.tcl

set build $::env(BUILD_DIR)
set ::clock_tree_built 1
read_db $build/7_1_global_route.odb
load_timing func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
if {![grt::have_routes]} {
  utl::error FLW 20 "7_1_global_route.odb holds no global routes"
}

# Antennas
# ASAP7's technology LEF has no antenna rules, so this and check_antennas only
# confirm that there is nothing to repair.
if {[catch {repair_antennas -iterations 5 -ratio_margin 30} message]} {
  puts "Antenna repair skipped: $message"
}

# Detailed route
# Sign-off's routing check allows no marker, so the router gets up to 40
# iterations. Later ones work only around what is left and take minutes.
detailed_route -output_drc $build/7_route_drc_0.rpt \
  -drc_report_iter_step 4 -droute_end_iter 40 -verbose 1

# Markers the router could not clear: rip up and reroute
# power-3 kept one M4 end-of-line marker between two SRAM read-data nets from
# its 7th pass to its 15th. Each repair round destroys the wires of the nets
# that a marker names (from the second round on, also every net with a
# global-route guide within 0.5 um of it, a layer up or down) and routes
# again on the kept guides.
source flow/route_lib.tcl
set markers [route_markers $build/7_route_drc_0.rpt]
set round 0
while {[llength $markers] > 0 && $round < $route_repair_rounds} {
  incr round
  set nets [marker_nets $markers [expr {$round > 1 ? 0.5 : -1}]]
  if {[llength $nets] == 0} {
    puts "Route repair: [llength $markers] marker(s) name no net; none ripped up"
    break
  }
  puts "Route repair round $round: [llength $markers] marker(s), rerouting\
    [llength $nets] net(s): [lrange [lmap net $nets {$net getName}] 0 19]"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $build/7_route_drc_$round.rpt \
    -drc_report_iter_step 4 -droute_end_iter 40 -verbose 1
  set markers [route_markers $build/7_route_drc_$round.rpt]
}
file copy -force $build/7_route_drc_$round.rpt $build/7_route_drc.rpt
puts "Route: [llength $markers] marker(s) after $round repair round(s)"
check_antennas -report_file $build/7_route_antennas.rpt

global_connect
write_db $build/7_route.odb
