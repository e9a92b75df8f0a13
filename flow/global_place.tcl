# Global placement, scan stitch and electrical repair, legalized
source flow/settings.tcl
source flow/timing.tcl
source flow/scan_lib.tcl

set build $::env(BUILD_DIR)
read_db $build/4_scan.odb
load_timing func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Target density sits ten points above the standard cells' share of the
# free core, which leaves room for repair buffers.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set free_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $macro_area}]
set density [expr {min(0.85, $cell_area / $free_area + 0.10)}]
puts [format "Placement density %.3f" $density]

# Condition register
# Its flops share one clock leaf with both microcode SRAMs, so they are held
# in the sequencer channel between the banks' pins and the results SRAM, level
# with the seam between the banks. Left free, the placer spread them along the
# lane row with the unit's lane-status logic, 60 um or more from the banks.
set bank_box [[$block findInst u_sequencer/u_microcode/u_bank1] getBBox]
set results_box [[$block findInst u_results/u_ram] getBBox]
set halo [expr {round($macro_halo * $dbu)}]
set seam [$bank_box yMax]
set reach [expr {[$bank_box getDY] / 2}]
set region [odb::dbRegion_create $block condition_register]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$bank_box xMax] + $halo}] [expr {$seam - $reach}] \
  [expr {[$results_box xMin] - $halo}] [expr {$seam + $reach}]
set group [odb::dbGroup_create $region condition_register]
set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] &&
      [regexp $condition_register [$inst getName]]} {
    $group addInst $inst
    incr held
  }
}
puts "Condition register: $held flops held beside the microcode banks"

global_placement -timing_driven -density $density

# Scan chains
stitch_chains $build/5_scan_chains.rpt

# Electrical repair
# Every mode holds scan_en and test_mode by case analysis, and repair skips a
# held net, which would leave scan_en driving every scan flop unbuffered.
# They are released for this session only.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports {scan_en test_mode}]
build_scan_enable_tree
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Supplies
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/5_1_global_$net.rpt
}

write_db $build/5_1_global.odb
