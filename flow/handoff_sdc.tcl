# Stand-alone hand-off SDC of one mode (VIEW_MODE) at one corner (VIEW_CORNER)
source flow/settings.tcl
source flow/timing.tcl

set build $::env(BUILD_DIR)
set out $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]

set database $build/final.odb
if {[info exists ::env(VIEW_DB)]} {
  set database $::env(VIEW_DB)
}
if {[info exists ::env(VIEW_RUN)]} {
  set run $::env(VIEW_RUN)
} elseif {[catch {exec git rev-parse --short HEAD} commit]} {
  utl::error FLW 80 "set VIEW_RUN, since git gives no commit ($commit)"
} else {
  set run "commit $commit"
}

# The clock ports keep their driving cell, as sign-off times them, so
# ::timing_view stays unset. That driver's delay is part of every latency below.
set ::clock_tree_built 1
read_db $database

define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
source $platform_dir/setRC.tcl

source flow/extract.tcl
set spef $out/snipe_ltssm_${mode}_$process.handoff.spef
extract_routed $spef
file delete $spef

set sdc constraints/$mode.sdc
if {[info exists ::env(VIEW_SDC)]} {
  set sdc $::env(VIEW_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Reference latency
# A -reference_pin budget counts from the pin's late clock arrival for -max
# and its early one for -min, on inputs and outputs alike. Both clock paths of
# an output check then sit on one side, so no reconvergence credit is given.
proc reference_latency {clock pin side} {
  set edge [[lindex [get_clocks $clock] 0] time rise]
  set arrivals {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name == $clock} {
      lappend arrivals [expr {[$path arrival] - $edge}]
    }
  }
  $paths finish
  if {![llength $arrivals]} {
    utl::error FLW 81 "no $side arrival of $clock at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$arrivals]]
}

# Text
# The committed budgets name a reference pin that only a session on this
# layout can find (/opt/signoff/sdc.tcl), so each budget line is rewritten
# with that pin's latency as a number. Other lines are copied. Comments above a
# construct that only the flow needs go with it, and a conditional keeps its
# body, since the tree is built and the driver stays.
proc handoff_lines {file} {
  global references
  set lines {}
  set comments {}
  set inside_if 0
  set handle [open $file]
  foreach line [split [string trimright [read $handle]] \n] {
    set text [string trim $line]
    if {[string match #* $text]} {
      lappend comments $text
      continue
    }
    if {$text == ""} {
      lappend lines {*}$comments $text
      set comments {}
      continue
    }
    if {[string index $text end] == "\\"} {
      utl::error FLW 85 "$file: a continued line is not rewritten: $text"
    }
    if {[regexp {^if \{.*\} \{$} $text]} {
      set inside_if 1
      set comments {}
      continue
    }
    if {$inside_if && $text == "\}"} {
      set inside_if 0
      continue
    }
    if {[regexp {^set constraints_dir } $text]} {
      set comments {}
      continue
    }
    if {$text == {source [file join $constraints_dir common.sdc]}} {
      lappend lines {*}$comments {*}[handoff_lines [file join [file dirname $file] common.sdc]]
      set comments {}
      continue
    }
    lappend lines {*}$comments
    set comments {}
    if {$text == "source /opt/signoff/sdc.tcl"} {
      continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $text -> variable clock]} {
      dict set references $variable [reference_words $clock]
      continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $text -> command variable side budget ports]} {
      if {![dict exists $references $variable]} {
        utl::error FLW 82 "$file: \$$variable is used before it is set: $text"
      }
      lappend lines {*}[budget_lines $command [dict get $references $variable] $side $budget $ports]
      continue
    }
    lappend lines $text
  }
  close $handle
  lappend lines {*}$comments
  return $lines
}

# The clock and its reference pin, measured after the whole mode is read
proc reference_words {clock} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return [list $clock ""]
  }
  return [list $clock [lindex $words $at+1]]
}

proc budget_lines {command reference side budget ports} {
  lassign $reference clock pin
  if {$pin == ""} {
    return [list "# $budget from the edge, since $clock reaches no register in this mode" \
      "$command -clock $clock -$side $budget $ports"]
  }
  set latency [reference_latency $clock $pin $side]
  set arrival [dict get {max late min early} $side]
  if {$command == "set_input_delay"} {
    set value [expr {$budget + $latency}]
    set sign +
  } else {
    set value [expr {$budget - $latency}]
    set sign -
    foreach port [port_names $ports] {
      dict set ::output_latency $port $side [list $latency [get_full_name $pin]]
    }
  }
  return [list [format "# %s %s %.3f %s at %s" $budget $sign $latency $arrival [get_full_name $pin]] \
    [format "%s -clock %s -%s %.3f %s" $command $clock $side $value $ports]]
}

proc port_names {ports} {
  if {![regexp {^\[get_ports [^][]+\]$} $ports]} {
    utl::error FLW 86 "ports given other than by get_ports: $ports"
  }
  return [lmap port [uplevel #0 [string range $ports 1 end-1]] { get_full_name $port }]
}

set references {}
set output_latency {}
set lines [handoff_lines $sdc]

# Path delay bounds
# A set_max_delay or set_min_delay that ends at a port takes the port's output
# budget as it is written, without the reference latency. The latency that
# the budget above lost therefore comes off the bound as well.
set adjusted {}
foreach line $lines {
  if {[string match #* $line]
      || ![regexp {^(set_max_delay|set_min_delay) .*-to (\[get_ports [^][]+\])} $line -> command ports]} {
    lappend adjusted $line
    continue
  }
  set side [dict get {set_max_delay max set_min_delay min} $command]
  set found {}
  foreach port [port_names $ports] {
    if {[dict exists $output_latency $port $side]} {
      dict set found [dict get $output_latency $port $side] 1
    } else {
      dict set found none 1
    }
  }
  if {[dict keys $found] == "none"} {
    lappend adjusted $line
    continue
  }
  if {[dict size $found] != 1 || ![string match "* -ignore_clock_latency *" $line]} {
    utl::error FLW 87 "$sdc: no stand-alone form for: $line"
  }
  lassign [lindex [dict keys $found] 0] latency pin
  if {![regexp {^(\S+ -ignore_clock_latency )(\S+)( .*)$} $line -> head bound tail]
      || ![string is double -strict $bound]} {
    utl::error FLW 88 "$sdc: no bound found in: $line"
  }
  set arrival [dict get {max late min early} $side]
  lappend adjusted [format "# %s - %.3f %s at %s" $bound $latency $arrival $pin]
  lappend adjusted [format "%s%.3f%s" $head [expr {$bound - $latency}] $tail]
}
set lines $adjusted

# Anything left that only Tcl or the helper can evaluate stops the session
set budgets 0
foreach line $lines {
  if {[string match #* $line]} {
    continue
  }
  if {[regexp {\$|\{\*\}|at_mean_arrival|^(source|set|if|proc)\s|^\}} $line]} {
    utl::error FLW 83 "$sdc: no stand-alone form for: $line"
  }
  if {[regexp {^set_(input|output)_delay -clock} $line]} {
    incr budgets
  }
}
set handle [open $sdc]
set expected [regexp -all -line {^\s*set_(input|output)_delay } [read $handle]]
close $handle
if {$budgets == 0 || $budgets != $expected} {
  utl::error FLW 84 "$sdc has $expected budget lines, $budgets were rewritten"
}

set file $out/snipe_ltssm_${mode}_$process.sdc
set handle [open $file w]
puts $handle "# snipe_ltssm $mode mode at $process, from $database of $run"
puts $handle "# Port budgets count from the clock edge. The clock arrival at the register named above"
puts $handle "# each one is added to an input budget and taken off an output budget, the late arrival"
puts $handle "# for -max and the early one for -min."
if {[string match #* [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
}
while {[lindex $lines 0] == ""} {
  set lines [lrange $lines 1 end]
}
puts $handle ""
puts $handle [join $lines \n]
close $handle
puts "handoff_sdc: $file, $budgets budget lines"
