# Boxes for the floorplan picture, from the final database without routing,
# fill or taps
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

set boxes [open $::env(IMAGE_BOXES) w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

set band_count 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] == "M7"} {
    puts $boxes "band [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr band_count
  }
}

# Cells by unit, grouped as for the placement picture (flow/report_place.tcl)
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict incr counts "fill, taps"
    continue
  }
  if {[$master isBlock]} {
    set group macro
  } elseif {[regexp {^u_pclk_core/u_lane\\?\[(\d+)} $name -> lane]} {
    set group [expr {$lane % 2 ? "lane_odd" : "lane_even"}]
  } elseif {[string match u_pclk_core/u_deskew_lane* $name]} {
    set group deskew
  } elseif {[regexp {^u_(pclk_core|sequencer|condition|results|regport|clocks)/} $name -> unit]} {
    set group $unit
  } else {
    set group other
  }
  dict incr counts $group
  set box [$inst getBBox]
  puts $boxes "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes

puts "M7 bands $band_count"
foreach group [lsort [dict keys $counts]] {
  puts [format "  %-10s %6d" $group [dict get $counts $group]]
}

# A picture without bands or SRAMs would look plausible and be wrong, so we
# stop instead of drawing it.
if {$band_count == 0 || ![dict exists $counts macro]} {
  file delete $::env(IMAGE_BOXES)
  utl::error FLW 90 "no M7 bands or no SRAMs in $::env(IMAGE_DB)"
}
