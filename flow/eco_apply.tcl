# The ECO's swaps on the routed database as the router left it
# flow/eco.tcl chose them in a session whose extraction rewrote the wires, so
# they are made here on a fresh read of 7_route.odb. Nothing may move.
set build $::env(BUILD_DIR)
read_db $build/7_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

set count 0
set in [open $build/7_eco_swaps.txt]
while {[gets $in line] >= 0} {
  set fields [split $line " "]
  set name [lindex $fields 0]
  set master_name [lindex $fields 1]
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst == "NULL" || $master == "NULL"} {
    utl::error FLW 82 "ECO swap $line names no instance or cell"
  }
  if {[[$inst getMaster] getWidth] != [$master getWidth] || [[$inst getMaster] getHeight] != [$master getHeight]} {
    utl::error FLW 83 "ECO swap $line changes the cell's size"
  }
  $inst swapMaster $master
  incr count
}
close $in

set moved 0
foreach inst [$block getInsts] {
  if {[dict get $places [$inst getName]] != [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0 || [dict size $places] != [llength [$block getInsts]]} {
  utl::error FLW 80 "the ECO moved $moved cells or changed the cell count"
}
puts "ECO: $count cells swapped, none moved"
write_db $build/7_eco.odb
