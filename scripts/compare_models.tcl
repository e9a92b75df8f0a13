# Flat port timing of one mode at one corner, measured as write_timing_model measures it
# (COMPARE_MODE, COMPARE_CORNER, COMPARE_OUT, and COMPARE_DB if not the final database)
source flow/settings.tcl
source flow/timing.tcl
source flow/views_lib.tcl

set database build/flow/final.odb
if {[info exists ::env(COMPARE_DB)]} {
  set database $::env(COMPARE_DB)
}
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set out $::env(COMPARE_OUT)
set process [dict get {slow SS fast FF} $corner]
if {![file exists $database]} {
  puts "ERROR $database is missing"
  exit 1
}

# Session as in flow/views.tcl
set ::clock_tree_built 1
read_db $database
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
source $platform_dir/setRC.tcl
source flow/extract.tcl
set spef $out/${mode}_$process.spef
extract_routed $spef
file delete $spef

# Constraints without port delays
# write_timing_model sets the port delays aside and starts every input at
# time 0, so the mode's input and output delays are skipped as the file is
# read. Deleting them afterwards is no choice: the sign-off wrapper of
# set_input_delay refuses to remove a delay with a reference pin.
rename ::set_input_delay ::compare_set_input_delay
rename ::set_output_delay ::compare_set_output_delay
proc ::set_input_delay {args} {}
proc ::set_output_delay {args} {}
read_sdc constraints/$mode.sdc
rename ::set_input_delay {}
rename ::set_output_delay {}
rename ::compare_set_input_delay ::set_input_delay
rename ::compare_set_output_delay ::set_output_delay
set_propagated_clock [all_clocks]

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# Inputs from their pins, as in flow/views.tcl
# The SDC's driving cells give the ports their slews, and their delay is left
# to the top on both sides. What they add to the wires from the clock ports is
# written for the report.
proc port_wire_delays {} {
  set delays {}
  foreach port [all_inputs] {
    set worst 0.0
    set edges [[lindex [[sta::get_port_pin_error port $port] vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      foreach arc [$edge timing_arcs] {
        set worst [expr {max($worst, [lindex [$edge arc_delays $arc] end])}]
      }
    }
    $edges finish
    dict set delays [get_full_name $port] $worst
  }
  return $delays
}
sta::worst_slack_cmd max
set driven [port_wire_delays]
drivers_as_slews
sta::worst_slack_cmd max
set undriven [port_wire_delays]

set result [open $out/flat_${mode}_$process.txt w]
puts $result "SESSION $mode $process $database"

# Ports and clocks
set data_inputs [all_inputs -no_clocks]
foreach port [all_inputs] {
  set kind clock
  if {[lsearch -exact $data_inputs $port] >= 0} {
    set kind in
  }
  puts $result "PORT [get_full_name $port] $kind"
}
foreach port [all_outputs] {
  puts $result "PORT [get_full_name $port] out"
}
set signal_ports [concat [all_inputs] [all_outputs]]
foreach port [get_ports *] {
  if {[lsearch -exact $signal_ports $port] < 0} {
    puts $result "PORT [get_full_name $port] supply"
  }
}
set clock_names {}
foreach clock [all_clocks] {
  set sources {}
  foreach pin [$clock sources] {
    lappend sources [get_full_name $pin]
  }
  lappend clock_names [get_name $clock]
  puts $result "CLOCK [get_name $clock] [join $sources ,]"
  foreach source $sources {
    if {[dict exists $driven $source]} {
      puts $result "DRIVER $source [ps [dict get $driven $source]] [ps [dict get $undriven $source]]"
    }
  }
}

# Loads and slews the constraints give
foreach port [all_outputs] {
  set load [sta::port_ext_pin_cap $port max]
  puts $result "LOAD [get_full_name $port] [format %.4f [expr {$load * 1e15}]]"
}
foreach port [all_inputs] {
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  puts $result "SLEW [get_full_name $port] [ps [$vertex slew rise max]] [ps [$vertex slew fall max]]"
}

# Clock to output
# Every clocked arrival at the port, less its launch edge, for each clock
# edge and output transition, late and early
proc clock_to_output {} {
  global result clock_names
  sta::worst_slack_cmd max
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    set found [dict create]
    foreach rf {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
            puts "ERROR tag not understood at [get_full_name $port]: [$path tag]"
            exit 1
          }
          if {[lsearch -exact $clock_names $clock] < 0} {
            continue
          }
          set edge [expr {$mark == "^" ? "rise" : "fall"}]
          set delay [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
          set key [list $clock $edge $rf $side]
          if {![dict exists $found $key]} {
            dict set found $key $delay
          } elseif {$side == "max"} {
            dict set found $key [expr {max([dict get $found $key], $delay)}]
          } else {
            dict set found $key [expr {min([dict get $found $key], $delay)}]
          }
        }
        $paths finish
      }
    }
    dict for {key delay} $found {
      lassign $key clock edge rf side
      if {$side == "max"} {
        set early -
        if {[dict exists $found [list $clock $edge $rf min]]} {
          set early [ps [dict get $found [list $clock $edge $rf min]]]
        }
        puts $result "OUTPUT [get_full_name $port] $clock $edge $rf [ps $delay] $early"
      }
    }
  }
}

# Input setup and hold
# As in write_timing_model, each input starts at time 0 on a virtual clock of
# its own, one for a rising and one for a falling input, so one search serves
# a whole batch of inputs. At a timing check, setup needs arrival - clock
# latency + library setup, and hold needs latency - arrival + library hold.
# Latency and library margin belong to the check, so they are read from the
# worst path to it and applied to every input's arrival there.
set batch_size 128
set virtual_clocks {}
for {set index 0} {$index < $batch_size} {incr index} {
  foreach rf {rise fall} {
    create_clock -name model_input_${index}_$rf -period 0 -waveform {0 0}
    lappend virtual_clocks model_input_${index}_$rf
  }
}

proc input_checks {} {
  global result data_inputs batch_size virtual_clocks
  for {set first 0} {$first < [llength $data_inputs]} {incr first $batch_size} {
    set batch [lrange $data_inputs $first [expr {$first + $batch_size - 1}]]
    set sources [dict create]
    set index 0
    foreach port $batch {
      set_input_delay -clock model_input_${index}_rise -rise 0 $port
      set_input_delay -clock model_input_${index}_fall -fall 0 -add_delay $port
      dict set sources model_input_${index}_rise [list [get_full_name $port] rise]
      dict set sources model_input_${index}_fall [list [get_full_name $port] fall]
      incr index
    }

    sta::worst_slack_cmd max
    set endpoints [get_fanout -from $batch -endpoints_only -flat]
    set checks [dict create]
    foreach rf {rise fall} {
      if {![llength $endpoints]} {
        break
      }
      foreach end [find_timing_paths -from [get_clocks $virtual_clocks] -${rf}_to $endpoints -path_delay min_max \
          -group_path_count 10000000 -endpoint_path_count 1] {
        set edge [dict get {^ rise v fall} [[$end target_clk_edge] transition]]
        set type check
        if {[$end is_path_delay]} {
          set type path_delay
        } elseif {[$end is_gated_clock]} {
          set type clock_gating
        }
        dict set checks [list [get_full_name [$end pin]] $rf [$end min_max]] \
          [list [$end target_clk_delay] [$end margin] [get_name [$end target_clk]] $edge [$end check_role] $type]
      }
    }

    set worst [dict create]
    foreach pin $endpoints {
      set name [get_full_name $pin]
      set vertex [lindex [$pin vertices] 0]
      foreach rf {rise fall} {
        foreach side {max min} {
          if {![dict exists $checks [list $name $rf $side]]} {
            continue
          }
          lassign [dict get $checks [list $name $rf $side]] latency margin clock edge role type
          set paths [$vertex path_iterator $rf $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) } [$path tag] -> source] || ![dict exists $sources $source]} {
              continue
            }
            if {$side == "max"} {
              set value [expr {[$path arrival] - $latency + $margin}]
              set check setup
            } else {
              set value [expr {$latency - [$path arrival] + $margin}]
              set check hold
            }
            set key [list {*}[dict get $sources $source] $clock $edge $check]
            if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
              dict set worst $key [list $value $name $role $type]
            }
          }
          $paths finish
        }
      }
    }
    dict for {key found} $worst {
      lassign $found value pin role type
      puts $result "INPUT [join $key] [ps $value] $pin $role $type"
    }

    # The first input of the batch again, from its own search of the whole
    # design, to show that the shared latency and margin give the same figures
    set port [lindex $batch 0]
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1] {
        if {[$end min_max] == "max"} {
          set value [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
          set check setup
        } else {
          set value [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
          set check hold
        }
        puts $result "SAMPLE [get_full_name $port] $rf [get_name [$end target_clk]] [dict get {^ rise v fall} [[$end target_clk_edge] transition]] $check [ps $value] [get_full_name [$end pin]]"
      }
    }

    set index 0
    foreach port $batch {
      unset_input_delay -clock model_input_${index}_rise -rise $port
      unset_input_delay -clock model_input_${index}_fall -fall $port
      incr index
    }
    puts "inputs [expr {$first + 1}] to [expr {$first + [llength $batch]}] of [llength $data_inputs]"
  }
}

# Clock insertion delay, for the clock tree arcs
proc insertion_delays {} {
  global result clock_names
  sta::worst_slack_cmd max
  set found [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \^(?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
          continue
        }
        set time [$path arrival]
        if {![dict exists $found $clock $side]} {
          dict set found $clock $side $time
        } elseif {$side == "min"} {
          dict set found $clock $side [expr {min($time, [dict get $found $clock $side])}]
        } else {
          dict set found $clock $side [expr {max($time, [dict get $found $clock $side])}]
        }
      }
      $paths finish
    }
  }
  foreach clock $clock_names {
    if {[dict exists $found $clock min] && [dict exists $found $clock max]} {
      puts $result "INSERTION $clock [ps [dict get $found $clock min]] [ps [dict get $found $clock max]]"
    }
  }
}

clock_to_output
insertion_delays
input_checks
puts $result "DONE"
close $result
puts "compare_models: $mode $process written"
