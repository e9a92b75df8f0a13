# Floorplan: outline, macros, rows, taps, pins and the top-level M7 bands
source flow/settings.tcl
source flow/timing.tcl

set build $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design snipe_ltssm

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABC's fanout buffers are a seventh of the netlist. Repair after placement
# puts back the ones that are needed.
remove_buffers

# Areas from the synthesized netlist
set cell_area 0.0
set west_area 0.0
set band_area 0.0
set sequencer_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set name [$inst getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![string match u_pclk_core/* $name]} {
    set west_area [expr {$west_area + $area}]
  }
  if {[string match u_pclk_core/u_rx_output/* $name] || [string match u_pclk_core/u_tx_input/* $name]} {
    set band_area [expr {$band_area + $area}]
  }
  if {[string match u_sequencer/* $name]} {
    set sequencer_area [expr {$sequencer_area + $area}]
  }
}
puts [format "Synthesized area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Outline
# The die is exactly twice as wide as tall and the core is inset by
# core_margin at the south and north edges and core_margin_x at the west and
# east edges. Its height was chosen at RTL freeze so that cells and macros
# filled 54% of the core, and it stays there for later RTL changes.
set row_height 0.27
set best_rows [expr {round(($frozen_die_height - 2 * $core_margin) / $row_height)}]
set core_height [expr {$best_rows * $row_height}]
set die_height [expr {2 * $core_margin + $core_height}]
set die_width [expr {$aspect_ratio * $die_height}]
set core_width [expr {floor(($die_width - 2 * $core_margin_x) / $site_width) * $site_width}]
set core_x0 $core_margin_x
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros by master and name
set deskew_rams {}
set microcode_rams {}
set results_ram ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master == "fakeregfile_32x46" && [regexp {u_deskew_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    lappend deskew_rams [list $lane $inst]
  } elseif {$master == "fakeram_256x64" && [regexp {u_bank(\d)} $name -> bank]} {
    lappend microcode_rams [list $bank $inst]
  } elseif {$master == "fakeram7_256x32"} {
    set results_ram $inst
  }
}
set deskew_rams [lsort -integer -index 0 $deskew_rams]
set microcode_rams [lsort -integer -index 0 $microcode_rams]
if {[llength $deskew_rams] != 16 || [llength $microcode_rams] != 2 || $results_ram == ""} {
  utl::error FLW 1 "expected 16 deskew, 2 microcode and 1 results SRAM"
}

proc place_at {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# West region
# Bank 1 sits in the south-west corner and bank 0 above it, both mirrored
# so their pins face east. Bank 0's read data then leaves next to bank 1's
# address pins, which shortens the sequencer loop.
set bank0 [lindex $microcode_rams 0 1]
set bank1 [lindex $microcode_rams 1 1]
set bank_width [expr {[[$bank0 getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[$bank0 getMaster] getHeight] / double($dbu)}]
place_at $bank1 $core_x0 $core_y0 MY
place_at $bank0 $core_x0 [expr {$core_y0 + $bank_height + $bank_gap}] MY
set stack_top [expr {$core_y0 + 2 * $bank_height + $bank_gap}]

# The results SRAM faces the banks across the sequencer channel.
set channel [expr {max($sequencer_channel_min, $sequencer_area / ($target_utilization * 2 * $bank_height))}]
set results_x [snap [expr {$core_x0 + $bank_width + 2 * $macro_halo + $channel}] $site_width]
place_at $results_ram $results_x $core_y0 R0
set results_x1 [expr {$results_x + [[$results_ram getMaster] getWidth] / double($dbu)}]

# Lane row
# The west region takes its share of the core width by area, but at least the
# macros, the channel and a halo.
set west_macro_area [expr {$bank_width * 2 * $bank_height + ($results_x1 - $results_x) * $bank_height}]
set west_width [expr {$core_width * ($west_area + $west_macro_area) / ($cell_area + $macro_area)}]
set west_width [expr {max($west_width, $results_x1 + 2 * $macro_halo + 4.0 - $core_x0)}]
set lane_x0 [expr {$core_x0 + $west_width}]
set lane_width [expr {($core_x1 - $lane_x0) / 16.0}]
odb::dbDoubleProperty_create $block lane_row_x0 $lane_x0
odb::dbDoubleProperty_create $block lane_width $lane_width
puts [format "West region %.2f um, lane columns %.2f um" $west_width $lane_width]

# Deskew SRAMs
# Lanes pair up. The even lane's SRAM sits on the west edge of its column with
# pins east and the odd lane's on the east edge with pins west, so each pair
# shares one channel for both lanes' write and read registers.
set band_height [expr {max($north_band_min, $band_area / ($target_utilization * ($core_x1 - $lane_x0)))}]
set ram_width [expr {[[[lindex $deskew_rams 0 1] getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[[lindex $deskew_rams 0 1] getMaster] getHeight] / double($dbu)}]
set ram_y [expr {floor(($core_y1 - $band_height - $ram_height) / $macro_y_grid) * $macro_y_grid}]
foreach entry $deskew_rams {
  lassign $entry lane inst
  set column_x0 [expr {$lane_x0 + $lane * $lane_width}]
  set column_x1 [expr {$column_x0 + $lane_width}]
  if {$lane % 2 == 0} {
    place_at $inst [expr {ceil($column_x0 / $site_width) * $site_width}] $ram_y MY
  } else {
    place_at $inst [expr {floor(($column_x1 - $ram_width) / $site_width) * $site_width}] $ram_y R0
  }
}

# Rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Rows beside macros can be too short for tapcell. Each row left without a
# tap gets one at its west end.
set tap_count 0
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $tap_master} {
    dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
set tap_master_db [[ord::get_db] findMaster $tap_master]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [$box yMin]
  set covered 0
  if {[dict exists $taps_by_row $row_y]} {
    foreach x [dict get $taps_by_row $row_y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    set tap [odb::dbInst_create $block $tap_master_db "TAP_SHORT_ROW_$tap_count"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] $row_y
    $tap setPlacementStatus LOCKED
    incr tap_count
  }
}
puts "Taps added to short rows: $tap_count"

# Pins
# PIPE on the south edge and the DLL on the north edge, with each lane's bits
# over its own column. Everything else goes on the west edge above the banks.
proc lane_bits {port width lane} {
  set names {}
  for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

set lane_common_south {pipe_rate[0] pipe_rate[1]}
set lane_common_north {dll_rx_valid dll_rx_start_block dll_rx_block_type dll_tx_valid dll_tx_ready dll_link_up \
  dll_link_rate[0] dll_link_rate[1]}
for {set lane 0} {$lane < 16} {incr lane} {
  set south {}
  foreach {port width} {pipe_rx_data 32 pipe_rx_sync_header 2 pipe_rx_start_block 1 pipe_rx_data_valid 1 \
                        pipe_rx_valid 1 pipe_rx_elec_idle 1 pipe_rx_status 3 pipe_tx_data 32 \
                        pipe_tx_sync_header 2 pipe_tx_start_block 1 pipe_tx_data_valid 1 pipe_tx_elec_idle 1 \
                        pipe_tx_deemph 18} {
    lappend south {*}[lane_bits $port $width $lane]
  }
  set north [concat [lane_bits dll_rx_data 32 $lane] [lane_bits dll_tx_data 32 $lane]]
  if {$lane == 7} {
    lappend south {*}$lane_common_south
    lappend north {*}$lane_common_north
  }
  set x0 [expr {$lane_x0 + $lane * $lane_width + 0.3}]
  set x1 [expr {$lane_x0 + ($lane + 1) * $lane_width - 0.3}]
  set_io_pin_constraint -region bottom:$x0-$x1 -pin_names $south
  set_io_pin_constraint -region top:$x0-$x1 -pin_names $north
}

set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match pipe_* $name] && ![string match dll_* $name]} {
    lappend west_pins $name
  }
}
set_io_pin_constraint -region left:[expr {$stack_top + $macro_halo}]-[expr {$core_y1 - 1.0}] \
  -pin_names $west_pins
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# M7 reservation
# The top level keeps the first third of every band period on M7. Each band is
# a routing obstruction here and is left open in the block's abstract.
set m7 [[ord::get_db_tech] findLayer M7]
set band_count 0
for {set x 0.0} {$x < $die_width} {set x [expr {$x + $m7_band_period}]} {
  set x1 [expr {min($x + $m7_band_width - $m7_pitch / 2.0, $die_width)}]
  odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] 0 [expr {round($x1 * $dbu)}] \
    [expr {round($die_height * $dbu)}]
  incr band_count
}
puts "M7 bands: $band_count"

set tech [ord::get_db_tech]
$block setMinRoutingLayer [[$tech findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $max_routing_layer] getRoutingLevel]

# Ties
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$pin
}

# Report
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] != $tap_master} {
    set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {$placed_area / $core_area}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" $die_width $die_height \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_x0 $core_y0]
puts [format "Utilization at floorplan %.2f%% (cells and macros over the core)" [expr {100 * $utilization}]]

write_db $build/2_floorplan.odb
