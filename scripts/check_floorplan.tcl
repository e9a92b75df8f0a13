# Holds a placed database and the flow settings to the floorplan and scan targets
source flow/settings.tcl

set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/flow/5_place.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/flow/2_floorplan.odb"}]

# A miss listed in signoff/pending as floorplan_ITEM stays open, and a
# release (RELEASE=1) allows none. A row whose item passes must go.
set pending_rows {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^floorplan_(\S+)\s+\S} $line -> row]} {
      lappend pending_rows $row
    }
  }
  close $handle
}

set passed 0
set failed 0
set open_items 0
proc result {ok item detail} {
  global passed failed open_items pending_rows
  set listed [expr {[lsearch -exact $pending_rows $item] >= 0}]
  if {$ok && $listed} {
    incr failed
    puts "FAIL $item: $detail, but signoff/pending lists floorplan_$item: remove the row"
  } elseif {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } elseif {$listed} {
    incr open_items
    puts "OPEN $item: $detail (signoff/pending)"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc microns {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

foreach file [list $placed_db $floorplan_db] {
  if {![file exists $file]} {
    result 0 inputs "$file is missing"
    puts "$passed passed, $failed failed"
    exit 1
  }
}

# Utilization at floorplan, cells and macros without taps over the core
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set fp_block [[$floorplan getChip] getBlock]
set fp_area 0.0
foreach inst [$fp_block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] != $tap_master} {
    set fp_area [expr {$fp_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set fp_core [$fp_block getCoreArea]
set utilization [expr {$fp_area / (double([$fp_core dx]) * [$fp_core dy])}]
result [expr {abs($utilization - $target_utilization) <= 0.01}] utilization \
  [format "%.2f%% at floorplan, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
odb::dbDatabase_destroy $floorplan

read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Outline
result [expr {[$die dx] == round($aspect_ratio * [$die dy])}] outline \
  "die [microns [$die dx]] x [microns [$die dy]] um"

# Macros
set deskew {}
set banks {}
set results_ram ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master == "fakeregfile_32x46" && [regexp {u_deskew_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    lappend deskew [list $lane $inst]
  } elseif {$master == "fakeram_256x64" && [regexp {u_bank(\d)} [$inst getName] -> bank]} {
    lappend banks [list $bank $inst]
  } elseif {$master == "fakeram7_256x32"} {
    set results_ram $inst
  }
}
set deskew [lsort -integer -index 0 $deskew]
set banks [lsort -integer -index 0 $banks]
result [expr {[llength $deskew] == 16 && [llength $banks] == 2 && $results_ram != ""}] macros \
  "[llength $deskew] deskew, [llength $banks] microcode, [expr {$results_ram != ""}] results SRAM"

# Side of the macro on which its signal pins lie, from the placed pin shapes
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] == "SIGNAL"} {
      set sum [expr {$sum + [lindex [center [$iterm getBBox]] 0]}]
      incr count
    }
  }
  return [expr {$sum / $count < [lindex [center [$inst getBBox]] 0] ? "west" : "east"}]
}

if {[odb::dbDoubleProperty_find $block lane_row_x0] == "NULL"} {
  result 0 columns "the database does not record the lane columns"
  set lane_x0 [$core xMin]
  set lane_width 0
} else {
  set lane_x0 [expr {[[odb::dbDoubleProperty_find $block lane_row_x0] getValue] * $dbu}]
  set lane_width [expr {[[odb::dbDoubleProperty_find $block lane_width] getValue] * $dbu}]
  result [expr {abs($lane_x0 + 16 * $lane_width - [$core xMax]) < 1}] columns \
    "16 lane columns of [microns $lane_width] um from x = [microns $lane_x0] um to the core's east edge"
}

set row_y ""
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach entry $deskew {
  lassign $entry lane inst
  set box [$inst getBBox]
  set column_x0 [expr {$lane_x0 + $lane * $lane_width}]
  set column_x1 [expr {$column_x0 + $lane_width}]
  set expected [expr {$lane % 2 == 0 ? "east" : "west"}]
  set side [pin_side $inst]
  set inside [expr {[$box xMin] >= $column_x0 - 1 && [$box xMax] <= $column_x1 + 1}]
  if {$row_y == ""} {
    set row_y [$box yMin]
  }
  result [expr {$inside && [$box yMin] == $row_y && [$box yMin] >= $core_middle && $side == $expected}] \
    deskew_lane_$lane "[$inst getOrient] at ([microns [$box xMin]], [microns [$box yMin]]), pins $side"
}

if {[llength $banks] == 2 && $results_ram != ""} {
  set box0 [[lindex $banks 0 1] getBBox]
  set box1 [[lindex $banks 1 1] getBBox]
  # One above the other, $bank_gap apart (flow/settings.tcl)
  set gap [expr {round($bank_gap * [$block getDbUnitsPerMicron])}]
  set stacked [expr {[$box0 xMin] == [$box1 xMin] && ([$box0 yMin] == [$box1 yMax] + $gap || [$box1 yMin] == [$box0 yMax] + $gap)}]
  set sides "[pin_side [lindex $banks 0 1]] [pin_side [lindex $banks 1 1]]"
  result [expr {$stacked && [$box0 xMax] < $lane_x0 && $sides == "east east"}] microcode \
    "stacked [expr {$stacked ? "yes" : "no"}], pins $sides"
  set box [$results_ram getBBox]
  set side [pin_side $results_ram]
  result [expr {[$box xMax] < $lane_x0 && [$box xMin] > [$box0 xMax] && $side == "west"}] results_sram \
    "at ([microns [$box xMin]], [microns [$box yMin]]), pins $side toward the microcode"
}

# Macro legality and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax] || ![$inst isFixed] || [$box yMin] % 48 != 0} {
    lappend illegal [$inst getName]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other != $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] \
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend illegal [$inst getName]
    }
  }
}
result [expr {[llength $illegal] == 0}] macro_legal \
  "inside the core, fixed, on the M4 track grid, no overlap: [llength $illegal] not [lrange $illegal 0 3]"

set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo \
        && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] keepout "$intruders cells within $macro_halo um of a macro"

# Pins
proc lane_of_bit {port bit} {
  set widths {pipe_rx_data 32 pipe_rx_sync_header 2 pipe_rx_start_block 1 pipe_rx_data_valid 1 pipe_rx_valid 1
              pipe_rx_elec_idle 1 pipe_rx_status 3 pipe_tx_data 32 pipe_tx_sync_header 2 pipe_tx_start_block 1
              pipe_tx_data_valid 1 pipe_tx_elec_idle 1 pipe_tx_deemph 18 dll_rx_data 32 dll_tx_data 32}
  if {![dict exists $widths $port]} {
    return -1
  }
  return [expr {$bit / [dict get $widths $port]}]
}

set wrong_side {}
set wrong_column {}
set unplaced 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend supply_layers [[$pin_box getTechLayer] getName]
      }
    }
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    incr unplaced
    continue
  }
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    set side east
  }
  set expected [expr {[string match pipe_* $name] ? "south" : [string match dll_* $name] ? "north" : "west"}]
  if {$side != $expected} {
    lappend wrong_side $name
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> port bit]} {
    set lane [lane_of_bit $port $bit]
    set x [lindex [center $box] 0]
    if {$lane >= 0 && ($x < $lane_x0 + $lane * $lane_width || $x > $lane_x0 + ($lane + 1) * $lane_width)} {
      lappend wrong_column $name
    }
  }
}
result [expr {[llength $wrong_side] == 0 && $unplaced == 0}] pin_sides \
  "PIPE south, DLL north, the rest west: [llength $wrong_side] on the wrong side, $unplaced unplaced [lrange $wrong_side 0 4]"
set supply_layers [lsort -unique $supply_layers]
result [expr {$supply_layers == "M7"}] supply_pins "VDD and VSS pins on [join $supply_layers {, }]"
result [expr {[llength $wrong_column] == 0}] pin_lanes \
  "lane pins over their own column, lane 0 west: [llength $wrong_column] outside [lrange $wrong_column 0 4]"

# Routing layers and the M7 bands
set m7 [$tech findLayer M7]
set min_layer [[$tech findLayer $min_routing_layer] getRoutingLevel]
set max_layer [[$tech findLayer $max_routing_layer] getRoutingLevel]
result [expr {$max_routing_layer == "M7" && [$block getMaxRoutingLayer] == $max_layer \
  && [$block getMinRoutingLayer] == $min_layer}] routing_layers \
  "block routes M[$block getMinRoutingLayer] to M[$block getMaxRoutingLayer], settings $min_routing_layer to $max_routing_layer"

set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] == "M7"} {
    lappend bands [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set grid [$block findTrackGrid $m7]
set tracks [$grid getGridX]
set blocked 0
foreach track $tracks {
  foreach band $bands {
    if {$track >= [lindex $band 0] && $track <= [lindex $band 1]} {
      incr blocked
      break
    }
  }
}
set share [expr {[llength $tracks] ? double($blocked) / [llength $tracks] : 0}]
set even 1
set period [expr {round($m7_band_period * $dbu)}]
for {set i 0} {$i < [llength $bands]} {incr i} {
  lassign [lindex $bands $i] x0 x1 y0 y1
  if {$y0 > [$die yMin] || $y1 < [$die yMax] || $x0 != $i * $period} {
    set even 0
  }
}
result [expr {abs($share - 1 / 3.0) <= 0.01 && $even && [llength $bands] > 0}] m7_bands \
  [format "%d bands block %d of %d M7 tracks (%.1f%%), evenly spaced %s" [llength $bands] $blocked \
    [llength $tracks] [expr {100 * $share}] [expr {$even ? "yes" : "no"}]]

set strap_in_band 0
set above_m7 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > [$m7 getRoutingLevel]} {
        incr above_m7
      }
      if {[$layer getName] == "M7"} {
        foreach band $bands {
          if {[$wire xMax] > [lindex $band 0] && [$wire xMin] < [lindex $band 1]} {
            incr strap_in_band
          }
        }
      }
    }
  }
}
result [expr {$strap_in_band == 0 && $above_m7 == 0}] m7_supply \
  "$strap_in_band supply straps inside a band, $above_m7 shapes above M7"

# Scan chains
# Each chain is traced from its scan_in port through SI pins, crossing only
# buffers and inverters that repair may have added.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc next_in_chain {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net == "NULL" || [lsearch -exact $seen [$net getId]] >= 0} {
      continue
    }
    lappend seen [$net getId]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] == "SI"} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Clock ports behind a net, traced through clock logic up to registers
proc clock_ports {net} {
  global port_memo
  if {$net == "NULL"} {
    return {}
  }
  if {[info exists port_memo([$net getId])]} {
    return $port_memo([$net getId])
  }
  set port_memo([$net getId]) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && (![string match ICG* $master] || [[$input getMTerm] getName] == "CLK")} {
        lappend ports {*}[clock_ports [$input getNet]]
      }
    }
  }
  set port_memo([$net getId]) [lsort -unique $ports]
  return $port_memo([$net getId])
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    foreach controller $clock_controllers {
      if {[string match $controller/* [$inst getName]]} {
        result 0 controller_flops "[$inst getName] of a clock controller is a scan flop"
      }
    }
  }
}

set chained 0
set lengths [dict create]
set chain_errors {}
set port 0
while {[set scan_in [$block findBTerm "scan_in\[$port\]"]] != "NULL"} {
  set length 0
  set domains {}
  set last ""
  set net [$scan_in getNet]
  while 1 {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      lappend chain_errors "chain $port forks or breaks after $length flops"
      break
    }
    set next [lindex $next 0]
    if {[string match *BTerm* $next]} {
      if {[$next getName] != "scan_out\[$port\]"} {
        lappend chain_errors "chain $port ends on [$next getName]"
      }
      break
    }
    set last [$next getInst]
    incr length
    if {$length > 100000} {
      lappend chain_errors "chain $port loops"
      break
    }
    set ports {}
    foreach clock [clock_ports [[$last findITerm CLK] getNet]] {
      if {[lsearch -exact $domain_clocks $clock] >= 0} {
        lappend ports $clock
      }
    }
    lappend domains {*}$ports
    set net [[$last findITerm QN] getNet]
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1} {
    lappend chain_errors "chain $port spans [llength $domains] domains ($domains)"
  }
  if {$length > $scan_max_chain} {
    lappend chain_errors "chain $port has $length flops"
  }
  if {$last != "" && [regexp {(^|/)u_[^/]*sync[^/]*/stage1_q} [$last getName]]} {
    lappend chain_errors "chain $port ends on [$last getName]"
  }
  dict lappend lengths [lindex $domains 0] $length
  incr chained $length
  incr port
}
set summary {}
dict for {domain list} $lengths {
  set list [lsort -integer $list]
  lappend summary "$domain [llength $list] of [lindex $list 0] to [lindex $list end]"
}
result [expr {$port > 0 && [llength $chain_errors] == 0}] scan_chains \
  "$port chains ([join $summary {, }]) [lrange $chain_errors 0 4]"
result [expr {$chained == $scan_flops}] scan_coverage "$chained of $scan_flops scan flops on chains"

puts "$passed passed, $failed failed, $open_items open"
if {$open_items > 0 && [info exists ::env(RELEASE)] && $::env(RELEASE) == 1} {
  puts "a release allows no open item"
  exit 1
}
exit [expr {$failed > 0}]
