# Clock trees, matched controller delay, SRAM clock pins, then timing repair at both corners
source flow/settings.tcl
source flow/timing.tcl
source flow/clock_lib.tcl

set build $::env(BUILD_DIR)
read_db $build/5_place.odb
load_timing func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

set block [ord::get_db_block]

# The platform's clock wire estimate (51 ohm/um) is for thin layers. Clock nets
# are routed from M4 up, so the tree is built and timed with M5's RC.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree and the controllers use SLVT, which took about 35 ps off the pclk
# tree. They hold about a thousand cells, far below the SLVT limit.
set delay_cell BUFx2_ASAP7_75t_SL
set pad_cell BUFx4_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Inserted buffers take a number after the name they are given, so each one is
# found as the driver of the pin or net it was put in front of.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc place_at {inst location} {
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

# Controller cells to SLVT
# The RTL instantiates the clock gates and muxes in RVT. The same cells in SLVT
# shorten the capture branch, so fewer buffers match it.
foreach inst [$block getInsts] {
  if {[regexp {^u_clocks/u_\w+_(ctrl|mux)/} [$inst getName]]} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICG|AO22)\w+_ASAP7_75t_R$} $master]} {
      $inst swapMaster [[ord::get_db] findMaster [string range $master 0 end-1]SL]
    }
  }
}

# SRAM clock gates
# The RTL's gates are the small RVT cell. A gate drives one SRAM clock pin of
# 25 fF, so it becomes the SLVT cell of twice the drive.
foreach inst [$block getInsts] {
  if {![regexp {^u_clocks/} [$inst getName]] && [[$inst getMaster] getName] == "ICGx2_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  }
}
estimate_parasitics -placement

# Port buffers
# Sign-off wants a buffer between every clock port and what it clocks
# (signoff-2 failed scan_clk, and the controllers' own flops on pclk and
# seq_clk). scan_clk gets one large buffer at the core's west edge, level with
# its pin, before the three clock muxes.
set scan_clk_net [[$block findBTerm scan_clk] getNet]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [$scan_clk_net getName]] \
  -buffer_name scan_clk_port -net_name scan_clk_buffered
set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
foreach iterm [$scan_clk_net getITerms] {
  if {[$iterm isInputSignal]} {
    place_at [$iterm getInst] [list [[$block getCoreArea] xMin] [$port_box yMin]]
  }
}

# Each controller's pulse counter is clocked straight from its port: one small
# buffer among those flops takes them. The clock gate gets a buffer of its own
# beside it. Behind the counter's buffer (route-4) it took 27 ps more than the
# functional branch's first buffer, and five matched-delay buffers made that
# up in both modes.
foreach port {pclk seq_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set flops {}
  set gates {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
      lappend flops [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$flops == {} || [llength $gates] != 1} {
    utl::error FLW 34 "expected controller flops and one clock gate on the $port port"
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $gates \
    -buffer_name ${port}_gate_port -net_name ${port}_gate
  place_at [driver_inst [[sta::sta_to_db_pin [lindex $gates 0]] getNet]] \
    [[[sta::sta_to_db_pin [lindex $gates 0]] getInst] getLocation]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $flops \
    -buffer_name ${port}_port -net_name ${port}_controller
  set count [llength $flops]
  place_at [driver_inst [[sta::sta_to_db_pin [lindex $flops 0]] getNet]] \
    [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  puts "$port port: $count controller flops behind a buffer"
}
estimate_parasitics -placement

# Matched delay in the controllers and the cfg clock mux
# In capture the clock reaches the test mux through the ICG and the scan mux,
# in func mode directly. Buffers go on the functional input of the test mux
# only, after the branch to the ICG, until the two inputs arrive within half a
# buffer delay of each other at the slow corner. The cfg clock mux takes
# scan_clk behind its port buffer, so it is matched the same way.
foreach mux [concat [lmap controller $clock_controllers {string cat $controller /u_test_mux}] u_clocks/u_cfg_mux] {
  set name [lindex [split $mux /] end-1]
  if {$name == "u_clocks"} {
    set name [lindex [split $mux /] end]
  }
  set functional_pin [get_pins $mux/u_ao22/A1]
  set capture_pin [get_pins $mux/u_ao22/B1]
  set mux_location [[$block findInst $mux/u_ao22] getLocation]
  set count 0
  while {1} {
    set gap [expr {[pin_arrival $capture_pin] - [pin_arrival $functional_pin]}]
    puts [format "%s matched delay: %d buffers, capture path %.1f ps longer" $name $count $gap]
    if {$gap < 8 || $count >= 12} {
      break
    }
    incr count
    insert_buffer -buffer_cell $delay_cell -load_pins $functional_pin \
      -buffer_name ${name}_match_$count -net_name ${name}_match_$count
    place_at [driver_inst [[sta::sta_to_db_pin $functional_pin] getNet]] $mux_location
    estimate_parasitics -placement
  }
}

# Tree roots
# Each domain's tree starts at its controller's test mux or at the cfg clock mux
set roots [dict create \
  seq_clk u_clocks/u_seq_ctrl/u_test_mux/u_ao22/Y \
  pclk u_clocks/u_pclk_ctrl/u_test_mux/u_ao22/Y \
  cfg_clk u_clocks/u_cfg_mux/u_ao22/Y]

# Root drivers
# The builder puts its first buffer in the middle of the sinks, which left the
# mux's AO22 driving 150 um of wire (230 ps of slew into that buffer). A large
# buffer beside each mux drives that run instead.
set root_driver BUFx24_ASAP7_75t_SL
set tree_nets {}
dict for {clock root} $roots {
  set root_pin [sta::sta_to_db_pin [get_pins $root]]
  insert_buffer -buffer_cell $root_driver -net [get_nets [[$root_pin getNet] getName]] \
    -buffer_name ${clock}_root -net_name ${clock}_tree
  foreach iterm [[$root_pin getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set driver [$iterm getInst]
      place_at $driver [[$root_pin getInst] getLocation]
      foreach output [$driver getITerms] {
        if {[$output isOutputSignal]} {
          lappend tree_nets [[$output getNet] getName]
        }
      }
    }
  }
  estimate_parasitics -placement
}

# SRAM clock pins
# The builder would put every SRAM on a macro tree of its own, clocked far from
# the registers around it. They are taken off now and hung on the register
# tree afterwards. A gated SRAM clock pin stays on its gate's output, and the
# gate's clock input is taken off and hung in its place, so the gate moves
# with the pin and no pin leaves its gate.
set sram_pins {}
set gated_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch {clk wclk rclk} [[$iterm getMTerm] getName]] < 0 || [$iterm getNet] == "NULL"} {
      continue
    }
    set driver [driver_inst [$iterm getNet]]
    if {$driver != "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
      if {[llength [[$iterm getNet] getITerms]] != 2} {
        utl::error FLW 36 "the gate of [$inst getName]/[[$iterm getMTerm] getName] drives other pins too"
      }
      set iterm [$driver findITerm CLK]
      incr gated_pins
    }
    lappend sram_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off: [llength $sram_pins], $gated_pins of them behind their gates"

# Controller cells stay at the west edge
# The builder moves a mux or gate in the clock path to the middle of its
# sinks, which left a 150 um wire between the matched delay and the test mux.
set held_cells {}
foreach inst [$block getInsts] {
  if {([regexp {^u_clocks/u_\w+_(ctrl|mux)/} [$inst getName]] || [regexp {_root\d*$} [$inst getName]])
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held_cells $inst
  }
}

# Tree
# The builder stopped on cells that it takes as dummy loads and that have no
# physical view in the database (CKINVDCx9p33_ASAP7_75t_R), so no dummy loads
# are added.
# Only the nets behind the root drivers get a tree. The port nets reach a few
# controller cells at the west edge and stay unbuffered, which takes two
# buffer levels off both modes alike.
puts "Tree nets: $tree_nets"
# The builder clustered pclk's 12,556 registers into 588 leaves of about 21
# over six H-tree levels, and the routed mean came out 363 ps at SS (route-3),
# over the window with no padding at all. A trial with clusters of up to 40
# within 60 um gave 314 leaves and five levels, but an estimate of 380.1 ps
# against 371.6, since each leaf carried twice the load, so the builder keeps
# its own clustering.
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}

# Far sinks
# The builder put one register, u_condition/u_sync_aligned/stage1_q, on a
# seq_clk leaf whose buffer stood 134.6 um away, while every other register
# sat within 30 um of its leaf buffer (power-3; sign-off read 120 ps of clock
# slew at that pin against 60). A register more than 40 um from its leaf
# buffer moves to the nearest leaf buffer of its own domain.
set far_sinks 0
set leaf_drivers {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaf_drivers [list $net [$iterm getInst] [net_domain $net]]
      }
    }
  }
}
proc sink_distance {iterm inst} {
  lassign [[$iterm getInst] getLocation] x y
  lassign [$inst getLocation] driver_x driver_y
  return [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
}
foreach entry $leaf_drivers {
  lassign $entry net driver domain
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set distance [sink_distance $iterm $driver]
    if {$distance <= 40.0} {
      continue
    }
    set best ""
    set best_distance $distance
    foreach other $leaf_drivers {
      lassign $other other_net other_driver other_domain
      if {$other_domain == $domain && $other_net != $net} {
        set other_distance [sink_distance $iterm $other_driver]
        if {$other_distance < $best_distance} {
          set best $other_net
          set best_distance $other_distance
        }
      }
    }
    if {$best != ""} {
      puts [format "Far sink %s: %.1f um from %s, now %.1f um from %s's buffer" \
        [[$iterm getInst] getName] $distance [$driver getName] $best_distance [$best getName]]
      $iterm disconnect
      $iterm connect $best
      incr far_sinks
    }
  }
}
puts "Far sinks moved: $far_sinks"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# pclk trunk
# The trunk runs from the root driver at the west edge to the middle of the
# lane row, and the builder put repeaters on it for the estimated M5 wire.
# They come out again, and the trunk is routed at double spacing. The deck
# allows no even multiple of a layer's minimum width (M4.W.3 to M7.W.3), and
# the platform's extraction gives a wire the resistance of its layer whatever
# its width (a trial at 0.16 um on M6 read the same ohms per micron), so the
# rule keeps the normal widths.
create_ndr -name clock_trunk \
  -width {M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
  -spacing {M4 0.072 M5 0.072 M6 0.072 M7 0.072}
set trunk_driver ""
foreach inst [$block getInsts] {
  if {[regexp {^u_clocks/u_pclk_ctrl/.*pclk_root\d*$} [$inst getName]]} {
    set trunk_driver $inst
  }
}
if {$trunk_driver == ""} {
  utl::error FLW 33 "no pclk root driver"
}
set trunk_net [[$trunk_driver findITerm Y] getNet]
set repeaters 0
while {1} {
  set loads {}
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![regexp {^wire\d+$} [[lindex $loads 0] getName]]} {
    break
  }
  set repeater [lindex $loads 0]
  set repeated_net [[$repeater findITerm Y] getNet]
  foreach iterm [$repeated_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $trunk_net
    }
  }
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $repeated_net
  incr repeaters
}
assign_ndr -ndr clock_trunk -net [$trunk_net getName]

puts "pclk trunk [$trunk_net getName]: $repeaters repeaters taken out"
estimate_parasitics -placement

# Root padding
# A tree whose mean arrival at SS lies below its floor gets buffers on its
# root net, right after the mux, which delays func and capture alike. The
# estimate here (clock wires at M5's RC, before the SRAM taps and repairs)
# read the func means at SS later than route-4's tree did once it was routed
# again with clock nets from M5 up and extracted: by 18.8 ps for pclk, 15.5
# for seq_clk and -8.0 for cfg_clk. Each floor is a routed mean of 352 ps plus
# that offset. The window of 320 to 350 ps holds the nominal mean, without
# OCV, and the late derate makes the arrivals read here 5% longer, so 352 ps
# is a nominal 335. With the matched delays now within a few ps, capture
# should come out 1 to 4 ps below func, so both sit near the middle.
set routed_target 352.0
# With the SRAM gates (power-2) pclk came out 11.4 ps under its estimate
# here, not 18.8, and one pad took its nominal mean to 349.5 ps.
set routed_offset [dict create pclk 11.4 seq_clk 15.5 cfg_clk -8.0]
dict for {clock root} $roots {
  set spread [arrival_spread [domain_clock_pins $clock]]
  set count 0
  if {$spread == {}} {
    utl::error FLW 30 "no register arrivals in the $clock domain"
  }
  set floor [expr {$routed_target + [dict get $routed_offset $clock]}]
  # A pad buffer moves the mean by about 16 ps, so the last one goes in only
  # if it brings the mean nearer the floor (a second seq_clk pad once took it
  # 16 ps past).
  set step 16.0
  while {[lindex $spread 0] < $floor && $count < 20} {
    if {[lindex $spread 0] + $step - $floor > $floor - [lindex $spread 0]} {
      break
    }
    set before [lindex $spread 0]
    incr count
    set root_pin [sta::sta_to_db_pin [get_pins $root]]
    insert_buffer -buffer_cell $pad_cell -net [get_nets [[$root_pin getNet] getName]] \
      -buffer_name ${clock}_pad_$count -net_name ${clock}_pad_$count
    foreach iterm [[$root_pin getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        place_at [$iterm getInst] [[$root_pin getInst] getLocation]
      }
    }
    estimate_parasitics -placement
    set spread [arrival_spread [domain_clock_pins $clock]]
    set step [expr {[lindex $spread 0] - $before}]
  }
  puts [format "%s tree: %d pad buffers, mean %.1f ps, min %.1f, max %.1f, %d registers (floor %.1f)" \
    $clock $count {*}$spread $floor]
}

# SRAMs back on the register tree
# Each SRAM goes on the nearest leaf of its own domain, and both microcode
# SRAMs share the leaf of the condition register.
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "CLOCK"
          && ![[[$iterm getInst] getMaster] isBlock]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaves [leaf_nets]

proc leaf_unit {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [lindex [split [[$iterm getInst] getName] /] 0]
    }
  }
  return ""
}

# Condition register leaf
set condition_counts [dict create]
foreach net $leaves {
  foreach iterm [$net getITerms] {
    if {[regexp $condition_register [[$iterm getInst] getName]]} {
      dict incr condition_counts [$net getName]
    }
  }
}
set condition_leaf ""
set best 0
dict for {name count} $condition_counts {
  if {$count > $best} {
    set best $count
    set condition_leaf $name
  }
}
puts "Condition register leaf $condition_leaf holds $best of its flops"

set hung {}
foreach entry $sram_pins {
  lassign $entry iterm original_net
  set inst [$iterm getInst]
  set unit [lindex [split [$inst getName] /] 0]
  set domain [net_domain [$block findNet $original_net]]
  set domain_leaves {}
  foreach net $leaves {
    if {[net_domain $net] == $domain} {
      lappend domain_leaves $net
    }
  }
  if {$domain_leaves == {}} {
    utl::error FLW 31 "no $domain leaf for [$inst getName]"
  }
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$unit == "u_sequencer" && $condition_leaf != ""} {
    set target [$block findNet $condition_leaf]
  } else {
    # Nearest leaf, of the SRAM's own unit where it has one
    set target ""
    set distance ""
    set own_unit [expr {[lsearch [lmap leaf $domain_leaves {leaf_unit $leaf}] $unit] >= 0}]
    foreach net $domain_leaves {
      if {$own_unit && [leaf_unit $net] != $unit} {
        continue
      }
      foreach sink [$net getITerms] {
        set location [[$sink getInst] getLocation]
        set d [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
        if {$distance == "" || $d < $distance} {
          set distance $d
          set target $net
        }
      }
    }
  }
  lappend hung [list $iterm $target]
}

# Targets are chosen on the tree as built, before any pin is connected
foreach entry $hung {
  lassign $entry iterm target
  $iterm connect $target
}
estimate_parasitics -placement
foreach entry $hung {
  lassign $entry iterm target
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "%s on %s, %.1f ps" [get_full_name $pin] [$target getName] [pin_arrival $pin]]
}

# Early SRAM clocks
# Every SRAM but the microcode pair gets a buffer of its own, so that it is
# clocked ahead of the registers around it and meets its 50 ps hold without
# hold buffers. Hanging the pins straight on upper nets put up to eight SRAM
# pins on one net and made that whole branch 70 to 120 ps late. The buffer
# taps the lowest net of the SRAM's branch that reaches it early enough, next
# to that net's load nearest the SRAM, and drives the rest of the way.
# An SRAM clock pin takes 25 fF, so each pin gets a large buffer of its own.
set sram_lead 30.0
set sram_buffer_delay 25.0
set sram_buffer BUFx12f_ASAP7_75t_SL
set domain_means [dict create]
dict for {clock root} $roots {
  dict set domain_means $clock [lindex [arrival_spread [domain_clock_pins $clock]] 0]
}

proc feed_net {net} {
  set driver [driver_inst $net]
  if {$driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    return NULL
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc sink_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Load pin of a net nearest a point
proc nearest_load {net point} {
  lassign $point x y
  set best ""
  set distance ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [box_center [$iterm getBBox]] load_x load_y
    set d [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance == "" || $d < $distance} {
      set distance $d
      set best $iterm
    }
  }
  return $best
}

set sram_taps [dict create]
foreach entry $hung {
  lassign $entry iterm target
  set inst [$iterm getInst]
  if {![string match u_sequencer/* [$inst getName]]} {
    dict lappend sram_taps [$inst getName]/[[$iterm getMTerm] getName] $iterm
  }
}

# A gated SRAM is tapped one gate delay earlier
set gate_delay 25.0
set feeds {}
dict for {name iterms} $sram_taps {
  set first [lindex $iterms 0]
  set point [box_center [$first getBBox]]
  set goal [expr {[dict get $domain_means [net_domain [$first getNet]]] - $sram_lead - $sram_buffer_delay}]
  if {[string match ICG* [[[$first getInst] getMaster] getName]]} {
    set goal [expr {$goal - $gate_delay}]
  }
  set feed [feed_net [$first getNet]]
  while {$feed != "NULL"} {
    set tap [nearest_load $feed $point]
    if {[pin_arrival [sink_pin $tap]] <= $goal} {
      break
    }
    set feed [feed_net $feed]
  }
  if {$feed == "NULL"} {
    utl::error FLW 32 "no clock net early enough for $name"
  }
  lappend feeds [list $iterms $feed [box_center [$tap getBBox]]]
}

# Condition leaf
# The builder spread the condition register over several leaves and left both
# microcode SRAMs far from the buffer of theirs, clocked 150 ps after the
# register. All of the register's flops get a leaf buffer of their own among
# them, fed from the parent of the leaf that held most flops. With the two
# SRAMs on that leaf as well, the net ran 67.7 ps of clock slew at TT against
# 60 (signoff-2) and clocked the SRAMs about 60 ps late, so each SRAM clock pin
# has a buffer beside it on the same parent net: the register and both SRAMs
# are one branch point below one parent, each behind one buffer.
set condition_feed [feed_net [$block findNet $condition_leaf]]
set condition_sinks {}
set microcode_sinks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set is_register [regexp $condition_register $name]
  set is_microcode [expr {[string match u_sequencer/* $name] && [[$inst getMaster] isBlock]}]
  if {$is_register || $is_microcode} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] != "NULL" && ([[$iterm getMTerm] getSigType] == "CLOCK" || $pin == "clk")} {
        if {$is_register} {
          lappend condition_sinks $iterm
        } else {
          lappend microcode_sinks $iterm
        }
      }
    }
  }
}
if {[llength $microcode_sinks] != 2} {
  utl::error FLW 35 "expected two microcode SRAM clock pins, found [llength $microcode_sinks]"
}

# The pins move in the database first, and the buffers go in after one
# estimate, since insert_buffer stops on parasitics that the edits left stale.
foreach iterm [concat $condition_sinks $microcode_sinks] {
  $iterm disconnect
  $iterm connect $condition_feed
}
foreach entry $feeds {
  lassign $entry iterms feed
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $feed
  }
}
estimate_parasitics -placement

set sum_x 0
set sum_y 0
foreach iterm $condition_sinks {
  lassign [box_center [$iterm getBBox]] x y
  incr sum_x $x
  incr sum_y $y
}
set count [llength $condition_sinks]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -load_pins [lmap iterm $condition_sinks {sink_pin $iterm}] \
  -buffer_name condition_leaf -net_name condition_leaf
place_at [driver_inst [[lindex $condition_sinks 0] getNet]] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
set bank 0
foreach iterm $microcode_sinks {
  insert_buffer -buffer_cell $sram_buffer -load_pins [list [sink_pin $iterm]] \
    -buffer_name microcode_clock_$bank -net_name microcode_clock_$bank
  place_at [driver_inst [$iterm getNet]] [box_center [$iterm getBBox]]
  incr bank
}

set early 0
set sram_buffers {}
foreach entry $feeds {
  lassign $entry iterms feed location
  incr early
  insert_buffer -buffer_cell $sram_buffer -load_pins [lmap iterm $iterms {sink_pin $iterm}] \
    -buffer_name sram_clock_$early -net_name sram_clock_$early
  set buffer [driver_inst [[lindex $iterms 0] getNet]]
  place_at $buffer $location
  lappend sram_buffers [list $buffer $iterms]
}
estimate_parasitics -placement

puts [format "Condition leaf: %d sinks, %.1f to %.1f ps" $count \
  {*}[lrange [arrival_spread [lmap iterm $condition_sinks {sink_pin $iterm}]] 1 2]]
foreach iterm $microcode_sinks {
  puts [format "%s on %s, %.1f ps" [get_full_name [sink_pin $iterm]] [[$iterm getNet] getName] \
    [pin_arrival [sink_pin $iterm]]]
}
foreach entry $sram_buffers {
  lassign $entry buffer iterms
  set input_net [[$buffer findITerm A] getNet]
  set mean [dict get $domain_means [net_domain $input_net]]
  foreach iterm $iterms {
    set arrival [pin_arrival [sink_pin $iterm]]
    puts [format "%s behind %s on %s, %.1f ps, %.1f ps ahead" [get_full_name [sink_pin $iterm]] \
      [$buffer getName] [$input_net getName] $arrival [expr {$mean - $arrival}]]
    set gate [$iterm getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          set arrival [pin_arrival [sink_pin $load]]
          puts [format "  gated %s, %.1f ps, %.1f ps ahead" [get_full_name [sink_pin $load]] \
            $arrival [expr {$mean - $arrival}]]
        }
      }
    }
  }
}

# Constraints again
# The SDC's port budgets follow the built tree once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Timing repair
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
detailed_placement
check_placement -verbose

global_connect
write_db $build/6_cts_func.odb
