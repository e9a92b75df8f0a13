# Repairs on the routed database from extracted parasitics, then an incremental route
source flow/settings.tcl
source flow/timing.tcl

set build $::env(BUILD_DIR)
set ::clock_tree_built 1
read_db $build/7_route.odb
load_timing func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

source flow/extract.tcl
extract_routed $build/7_eco_before.spef

set block [ord::get_db_block]

# What each instance was, to find what the repairs touched
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Electrical repair
# The resizer cannot use extracted parasitics for its own nets (EST-0027), so
# slew and capacitance are repaired on the placement estimate, with the margin
# by which the routed slew of a few high-fanout nets came out over it.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Setup and hold in the functional mode
# Sign-off read 24 ps more setup loss than this session's extraction on the
# first routed layout, hence the margin.
extract_routed $build/7_eco_before.spef
repair_timing -setup -repair_tns 100 -setup_margin 20
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# Hold in shift mode
# Every flop runs on scan_clk here, so data paths between the functional
# domains get a hold check that no functional session sees (flow/hold_shift.tcl
# repairs them after the tree). The shift SDC cannot be read over the
# functional one (its port delays have reference pins), so only the mode's
# case analysis changes.
set_case_analysis 1 [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# Legalize only what changed
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] == $now} {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched_nets [$iterm getNet]
      }
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Moved and resized cells change their nets' pin shapes, so those nets are
# routed again from scratch.
set rerouted 0
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: [llength [lsort -unique $touched_nets]] nets touched, $rerouted wires taken out"

global_route -end_incremental
detailed_route -output_drc $build/7_eco_drc.rpt -droute_end_iter 30 -verbose 1
global_connect
write_db $build/7_eco.odb
