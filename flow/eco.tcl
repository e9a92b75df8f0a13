# Setup ECO on the routed database: threshold-voltage swaps only
# Each ASAP7 cell has the same footprint, pins and metal in its L, R and SL
# flavors (their LEF geometry is identical), so a swap between flavors changes
# neither placement nor wiring, only the GDS's implant layers. Cells on paths
# within the margin of a setup miss at SS go to SL, provided the pin's hold
# slack at FF allows it; the routed wires stay as they are.
# An earlier version repaired with new buffers and rerouted incrementally; its
# detailed route stopped with broken connectivity on route-2.
# Extraction rewrites the database's wires in its own order and drops the
# router's patch shapes (13 M2 patches went missing from route-4's GDS when
# this session's database was written), so this session only chooses the
# swaps and writes them out; flow/eco_apply.tcl makes them on the routed
# database as the router left it.
source flow/settings.tcl
source flow/timing.tcl
source flow/extract.tcl

set build $::env(BUILD_DIR)
set ::clock_tree_built 1
read_db $build/7_route.odb
load_timing func
set_propagated_clock [all_clocks]
extract_routed $build/7_eco.spef

set block [ord::get_db_block]
set db [ord::get_db]

# Setup margin over the sign-off figure (ps), and hold slack that a swapped
# cell's pins must keep at FF. Sign-off read setup 0 to 12 ps worse than
# the flow's extraction on earlier layouts.
set setup_margin 15.0
set hold_floor 10.0

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

# Each instance's cell, to list the swaps afterwards
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set setup_before [worst max]
set hold_before [worst min]
puts [format "before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Hold repair uses the HB delay cells in L and R. Where one drives a net whose
# edge is too slow, it goes one flavor faster (R to L, L to SL).
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(HB\w+_ASAP7_75t_)R$} $name -> base]} {
    return [[ord::get_db] findMaster ${base}L]
  }
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base flavor]} {
    return [[ord::get_db] findMaster ${base}SL]
  }
  return NULL
}

# Each round takes every L or R cell whose output lies on a path within the
# margin (its worst setup slack at SS) and keeps its hold slack at FF above
# the floor, and swaps it to SL.
set swapped 0
for {set round 1} {$round <= 6 && [worst max] < $setup_margin} {incr round} {
  set this_round 0
  foreach inst [$block getInsts] {
    set master [faster_master $inst]
    if {$master == "NULL"} {
      continue
    }
    set take 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup < $setup_margin && $hold >= $hold_floor} {
          set take 1
        }
      }
    }
    if {$take} {
      $inst swapMaster $master
      incr this_round
    }
  }
  incr swapped $this_round
  puts [format "round %d: %d cells to SL, setup %.1f ps, hold %.1f ps" \
    $round $this_round [worst max] [worst min]]
  if {$this_round == 0} {
    break
  }
}
# Slew
# The global-route stage repairs slew with a margin, and a few pins still came
# out over the limit once routed (route-5: an input buffer's net at 0.3267 ns
# against 0.32). Each driver of a net with a pin within 3% of its limit goes
# to a faster flavor where its hold slack allows, which steepens its edge in
# place.
set_max_transition 310 [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set slew_swaps 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+} $line -> pin_name]} {
    continue
  }
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  set driver [driver_inst $net]
  if {$driver == "NULL"} {
    continue
  }
  set master [faster_master $driver]
  if {$master == "NULL"} {
    continue
  }
  set hold ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set hold [get_property [get_pins [$driver getName]/[[$iterm getMTerm] getName]] slack_min]
    }
  }
  if {$hold != "" && $hold >= $hold_floor} {
    $driver swapMaster $master
    incr slew_swaps
  }
}
puts "slew: $slew_swaps drivers to a faster flavor; pins over 310 ps after the swaps:"
report_check_types -max_slew -violators

if {[worst min] < min($hold_before, 0.0)} {
  utl::error FLW 81 [format "the swaps took hold from %.1f to %.1f ps" $hold_before [worst min]]
}

# The swaps, for flow/eco_apply.tcl
set out [open $build/7_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] != $master} {
    puts $out "[$inst getName] $master"
  }
}
close $out

utl::teeFileBegin $build/7_eco.rpt
puts "ECO: $swapped cells to SL"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
utl::teeFileEnd

