# Timing model steps shared by flow/views.tcl and scripts/compare_models.tcl

# Inputs timed from the block's pins
# Each input's driving cell stands for a driver at the top, which the top times
# itself. The port keeps the slew that the cell gives it, as an input
# transition, and the cell is cleared so that its delay is not counted into the
# block's arcs as well. set_input_transition alone leaves a driving cell in force.
proc drivers_as_slews {} {
  sta::worst_slack_cmd max
  foreach port [all_inputs] {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach rf {rise fall} {
      foreach side {min max} {
        set_input_transition -$rf -$side [sta::time_sta_ui [$vertex slew $rf $side]] $port
      }
    }
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
  }
}

# Derate factors from the set_timing_derate calls of an SDC
# Returns {net {early E late L} cell {early E late L} cell:NAME {early E ...}}.
# Only the forms that constraints/common.sdc uses are read: a factor on every
# delay, or -cell_delay on library cells. Anything else stops the session.
proc derate_factors {calls} {
  set factors [dict create net {early 1.0 late 1.0} cell {early 1.0 late 1.0}]
  foreach call $calls {
    set types {}
    set side ""
    set value ""
    set cells {}
    foreach word $call {
      if {$word in {-early -late}} {
        set side [string range $word 1 end]
      } elseif {$word == "-cell_delay"} {
        lappend types cell
      } elseif {$word == "-net_delay"} {
        lappend types net
      } elseif {[string is double -strict $word]} {
        set value $word
      } elseif {[string match -* $word]} {
        utl::error FLW 62 "set_timing_derate $call: $word is not carried into the models"
      } else {
        foreach cell $word {
          lappend cells [get_name $cell]
        }
      }
    }
    if {$side == "" || $value == ""} {
      utl::error FLW 63 "set_timing_derate $call: no -early or -late factor"
    }
    if {[llength $cells]} {
      if {$types != "cell"} {
        utl::error FLW 64 "set_timing_derate $call: only -cell_delay is carried for library cells"
      }
      foreach cell $cells {
        dict set factors cell:$cell $side $value
      }
      continue
    }
    if {![llength $types]} {
      set types {net cell}
    }
    foreach type $types {
      dict set factors $type $side $value
    }
  }
  return $factors
}

# Derates into the delays
# Every delay arc of the graph gets its derated early and late delay as an
# annotation. Timing checks keep their library margins, which the SDC does not
# derate.
proc annotate_derated_delays {factors} {
  set delay_roles {combinational {Reg Clk to Q} {Reg Set/Clr} {Latch D to Q} {Latch En to Q} \
    {tristate enable} {tristate disable}}
  set check_roles {setup hold recovery removal width period skew nochange \
    {non-sequential setup} {non-sequential hold}}
  set scene [lindex [sta::scenes] 0]
  set pins [get_pins -hierarchical *]
  foreach port [get_ports *] {
    lappend pins [sta::get_port_pin_error port $port]
  }
  set count 0
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role == "wire"} {
          set factor [dict get $factors net]
        } elseif {$role in $delay_roles} {
          set factor [dict get $factors cell]
          set cell cell:[get_name [[[$edge from_pin] instance] liberty_cell]]
          if {[dict exists $factors $cell]} {
            set factor [dict merge $factor [dict get $factors $cell]]
          }
        } elseif {$role in $check_roles} {
          continue
        } else {
          utl::error FLW 65 "no derate for a '$role' arc at [get_full_name $pin]"
        }
        foreach arc [$edge timing_arcs] {
          lassign [$edge arc_delays $arc] early late
          sta::set_arc_delay $edge $arc $scene min [expr {$early * [dict get $factor early]}]
          sta::set_arc_delay $edge $arc $scene max [expr {$late * [dict get $factor late]}]
          incr count
        }
      }
      $edges finish
    }
  }
  return $count
}

# Flat clock to output
# Late (max) or early (min) arrival at each output, less the launching edge,
# for each clock pin, clock edge and output transition. Paths that start at an
# input are left out. Returns {port {clock_pin {edge {rf ps}}}}.
proc clock_to_output {side} {
  set clock_pins {}
  foreach clock [all_clocks] {
    dict set clock_pins [get_name $clock] [lmap pin [$clock sources] { get_full_name $pin }]
  }
  sta::worst_slack_cmd max
  set found {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]
            || ![dict exists $clock_pins $clock] || [string match "* input *" [$path tag]]} {
          continue
        }
        set edge [expr {$mark == "^" ? "rise" : "fall"}]
        set arrival [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
        foreach pin [dict get $clock_pins $clock] {
          set key [list $name $pin $edge $rf]
          if {[dict exists $found {*}$key]} {
            dict set found {*}$key [tcl::mathfunc::$side $arrival [dict get $found {*}$key]]
          } else {
            dict set found {*}$key $arrival
          }
        }
      }
      $paths finish
    }
  }
  return $found
}

# Clock-to-output tables
# Each values line of a clock-to-output table is set again from two flat
# arrivals at the port, at the hand-off load and at twice that, each plus the
# pin's own capacitance, which is where a top reads a table. Between and beyond
# them the table is the straight line through both, plus the curvature of the
# writer's own table.
# first, second: {port {clock_pin {edge {rf ps}}}}; loads: {port fF}
proc clock_to_output_tables {text first second loads} {
  set lines {}
  set pin ""
  set capacitance ""
  set related ""
  set type ""
  set table ""
  set axis {}
  set changed 0
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set capacitance ""
    } elseif {[regexp {^\s*capacitance : ([-\d.eE+]+);} $line -> value]} {
      set capacitance $value
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> value]} {
      set related $value
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> value]} {
      set type $value
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      set axis {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> numbers]} {
      set axis [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^(\s*)values\("([^"]+)"\);} $line -> indent numbers]
              && $type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
      set key [list $pin $related [dict get {rising_edge rise falling_edge fall} $type] \
        [dict get {cell_rise rise cell_fall fall} $table]]
      if {![dict exists $first {*}$key] || ![dict exists $second {*}$key] || $capacitance == ""} {
        utl::error FLW 66 "no flat arrival for the $table table of $pin from $related"
      }
      set values [split [string map {" " ""} $numbers] ,]
      set load [dict get $loads $pin]
      if {[llength $values] != [llength $axis] || [llength $axis] < 2 || $load <= 0} {
        utl::error FLW 67 "the $table table of $pin is not a load table, or the pin has no hand-off load"
      }
      set load1 [expr {$load + $capacitance}]
      set load2 [expr {2 * $load + $capacitance}]
      set table1 [table_value $axis $values $load1]
      set table2 [table_value $axis $values $load2]
      set arrival1 [dict get $first {*}$key]
      set arrival2 [dict get $second {*}$key]
      set line "${indent}values(\"[join [lmap x $axis y $values {
        set step [expr {($x - $load1) / ($load2 - $load1)}]
        format %.5f [expr {$arrival1 + $step * ($arrival2 - $arrival1) + $y - $table1 - $step * ($table2 - $table1)}]
      }] ,]\");"
      incr changed
    }
    lappend lines $line
  }
  if {!$changed} {
    utl::error FLW 68 "no clock-to-output table found"
  }
  return [join $lines \n]
}

# Linear between the two nearest points and along the end segment beyond, as the timer reads a table
proc table_value {axis values point} {
  set upper 1
  while {$upper < [llength $axis] - 1 && $point > [lindex $axis $upper]} {
    incr upper
  }
  set lower [expr {$upper - 1}]
  set x0 [lindex $axis $lower]
  set x1 [lindex $axis $upper]
  set y0 [lindex $values $lower]
  set y1 [lindex $values $upper]
  return [expr {$y0 + ($point - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}
