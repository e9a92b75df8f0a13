# Abstract against the interface specification and the floorplan, for scripts/check_abstract
source flow/settings.tcl

set lef_file [lindex $argv 0]

set passed 0
set failed 0
proc result {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc number {word} {
  return [string is double -strict $word]
}

proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# LEF
# Only the statements that write_abstract_lef gives are read. Any other line
# stops the check, so a shape that we cannot read is never taken as absent.
set dbu 0
set macro ""
set die_width 0
set die_height 0
set pins [dict create]
set obstructions {}
set unread {}
set state top
set line_number 0
set rectangles 0

set channel [open $lef_file]
while {[gets $channel line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} {
    continue
  }
  set keyword [lindex $words 0]
  set count [llength $words]
  set known 1
  switch -- $state {
    top {
      if {$keyword in {VERSION BUSBITCHARS DIVIDERCHAR} && $count == 3} {
      } elseif {$keyword == "UNITS" && $count == 1} {
        set state units
      } elseif {$keyword == "MACRO" && $count == 2 && $macro == ""} {
        set macro [lindex $words 1]
        set state macro
      } elseif {$words eq {END LIBRARY}} {
        set state done
      } else {
        set known 0
      }
    }
    units {
      if {$keyword == "DATABASE" && $count == 4 && [lindex $words 1] == "MICRONS" && [string is integer -strict [lindex $words 2]]} {
        set dbu [lindex $words 2]
      } elseif {$words == {END UNITS}} {
        set state top
      } else {
        set known 0
      }
    }
    macro {
      if {$keyword == "SIZE" && $count == 5 && [lindex $words 2] == "BY" && [number [lindex $words 1]] && [number [lindex $words 3]]} {
        set die_width [expr {round([lindex $words 1] * $dbu)}]
        set die_height [expr {round([lindex $words 3] * $dbu)}]
      } elseif {$keyword in {FOREIGN CLASS ORIGIN SYMMETRY}} {
      } elseif {$keyword == "PIN" && $count == 2} {
        set pin [lindex $words 1]
        if {[dict exists $pins $pin]} {
          lappend unread "$line_number: pin $pin given twice"
        }
        dict set pins $pin [dict create direction "" use "" shapes {}]
        set state pin
      } elseif {$keyword == "OBS" && $count == 1} {
        set layer ""
        set state obs
      } elseif {$words == [list END $macro]} {
        set state top
      } else {
        set known 0
      }
    }
    pin {
      if {$keyword == "DIRECTION" && $count == 3} {
        dict set pins $pin direction [lindex $words 1]
      } elseif {$keyword == "USE" && $count == 3} {
        dict set pins $pin use [lindex $words 1]
      } elseif {$keyword == "SHAPE" && $count == 3} {
      } elseif {$keyword == "PORT" && $count == 1} {
        set layer ""
        set state port
      } elseif {$words == [list END $pin]} {
        set state macro
      } else {
        set known 0
      }
    }
    port - obs {
      if {$keyword == "LAYER" && $count == 3} {
        set layer [lindex $words 1]
      } elseif {$keyword == "RECT" && $count == 6 && [lindex $words 5] == ";" && $layer != ""
                && [number [lindex $words 1]] && [number [lindex $words 2]]
                && [number [lindex $words 3]] && [number [lindex $words 4]]} {
        set box [list $layer]
        foreach value [lrange $words 1 4] {
          lappend box [expr {round($value * $dbu)}]
        }
        if {$state == "port"} {
          dict set pins $pin shapes [linsert [dict get $pins $pin shapes] end $box]
        } else {
          lappend obstructions $box
        }
        incr rectangles
      } elseif {$words == "END"} {
        set state [expr {$state == "port" ? "pin" : "macro"}]
      } else {
        set known 0
      }
    }
    done {
      set known 0
    }
  }
  if {!$known} {
    lappend unread "$line_number: [string trim $line]"
  }
}
close $channel

if {$state != "done"} {
  lappend unread "the file ends inside [expr {$state == "top" ? "the library" : $state}], at line $line_number"
}
if {$dbu == 0 || $die_width == 0 || $die_height == 0} {
  lappend unread "no UNITS or SIZE"
}
if {[llength $unread]} {
  result 0 read "$lef_file not read, [llength $unread] [expr {[llength $unread] == 1 ? "fault" : "faults"}]"
  foreach line [lrange $unread 0 9] {
    puts "  $line"
  }
  finish
}
result [expr {$macro == "snipe_ltssm"}] read \
  "$line_number lines, macro $macro, [dict size $pins] pins, $rectangles rectangles"

# Outline of doc/plan.rst
set plan [file_text doc/plan.rst]
if {![regexp {outline\s+of\s+([0-9.]+)\s+x\s+([0-9.]+)\s+um\s+\(die\)} $plan -> plan_width plan_height]} {
  result 0 outline "no die outline in doc/plan.rst"
  finish
}
set area [expr {double($die_width) * $die_height / $dbu / $dbu}]
result [expr {$die_width == round($plan_width * $dbu) && $die_height == round($plan_height * $dbu)
              && $die_width == round($aspect_ratio * $die_height)}] outline \
  [format "%s x %s um (%.0f um2), doc/plan.rst %s x %s um, width %.3f times the height" [microns $die_width] \
  [microns $die_height] $area $plan_width $plan_height [expr {double($die_width) / $die_height}]]

# Ports of the interface specification
# Each list-table whose first column is Port gives one group. The edge comes
# from the section heading, and the clocks and resets, whose heading names
# none, go west with every other port that is not PIPE or DLL.
proc port_tables {file} {
  set lines [split [file_text $file] "\n"]
  set ports {}
  set section ""
  set rows {}
  set table_indent -1
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    set next [lindex $lines [expr {$i + 1}]]
    if {[regexp {^([-~=^])\1+$} $next] && [string trim $line] != "" && [string length $next] >= [string length $line]} {
      set section $line
    }
    if {[regexp {^(\s*)\.\. list-table::} $line -> indent]} {
      set table_indent [string length $indent]
      set table_section $section
      set rows {}
      continue
    }
    if {$table_indent < 0} {
      continue
    }
    regexp {^(\s*)} $line -> indent
    set indent [string length $indent]
    if {[regexp {^\s*\* - (.*)$} $line -> cell]} {
      lappend rows [list [string trim $cell]]
    } elseif {[regexp {^\s*- (.*)$} $line -> cell] && [llength $rows]} {
      set row [lindex $rows end]
      lset rows end [lappend row [string trim $cell]]
    } elseif {[string trim $line] != "" && $indent > $table_indent && [llength $rows]} {
      set row [lindex $rows end]
      lset row end "[lindex $row end] [string trim $line]"
      lset rows end $row
    } elseif {[string trim $line] != "" && $indent <= $table_indent} {
      lappend ports {*}[port_rows $table_section $rows]
      set table_indent -1
    }
  }
  if {$table_indent >= 0} {
    lappend ports {*}[port_rows $table_section $rows]
  }
  return $ports
}

proc port_rows {section rows} {
  set header [lindex $rows 0]
  if {[lindex $header 0] != "Port"} {
    return {}
  }
  set edge west
  regexp {\((north|south|east|west) edge} $section -> edge
  set width_column [lsearch -exact $header Width]
  set direction_column [lsearch -exact $header Dir]
  set lane_column [lsearch -exact $header "Per lane"]
  set ports {}
  foreach row [lrange $rows 1 end] {
    set names [regexp -all -inline {``[A-Za-z0-9_]+``} [lindex $row 0]]
    set width [expr {$width_column < 0 ? 1 : [lindex $row $width_column]}]
    set direction [lindex $row $direction_column]
    set per_lane shared
    if {$lane_column >= 0} {
      set per_lane [lindex $row $lane_column]
    } elseif {$edge in {north south} && [string is integer -strict $width] && $width % 16 == 0} {
      # The DLL table gives the lane layout in its descriptions (lane i in
      # bits 32*i+31 to 32*i), so a bus of 16 equal fields is taken per lane.
      set per_lane [expr {$width / 16}]
    }
    foreach name $names {
      lappend ports [list [string trim $name `] $width $direction $edge $per_lane $section]
    }
  }
  return $ports
}

set ports [port_tables doc/interface.rst]
set table_errors {}
foreach port $ports {
  lassign $port name width direction edge per_lane
  if {![string is integer -strict $width] || $width < 1 || $direction ni {in out}
      || ($per_lane != "shared" && (![string is integer -strict $per_lane] || $width != 16 * $per_lane))} {
    lappend table_errors "$name (width $width, dir $direction, per lane $per_lane)"
  }
}
result [expr {[llength $ports] > 0 && ![llength $table_errors]}] interface \
  "[llength $ports] ports in the port tables of doc/interface.rst[expr {[llength $table_errors] ? ", not read: [join $table_errors {, }]" : ""}]"
if {![llength $ports] || [llength $table_errors]} {
  finish
}

# Pin layers of flow/floorplan.tcl
set floorplan [file_text flow/floorplan.tcl]
if {![regexp {place_pins\s+-hor_layers\s+(\S+)\s+-ver_layers\s+(\S+)} $floorplan -> horizontal_layer vertical_layer]} {
  result 0 pin_layers "no place_pins line with -hor_layers and -ver_layers in flow/floorplan.tcl"
  finish
}
set edge_layer [dict create west $horizontal_layer east $horizontal_layer south $vertical_layer north $vertical_layer]

# Pins against the ports
proc pin_edge {box} {
  global die_width die_height
  lassign $box layer x0 y0 x1 y1
  set edges {}
  if {$x0 == 0} {
    lappend edges west
  }
  if {$x1 == $die_width} {
    lappend edges east
  }
  if {$y0 == 0} {
    lappend edges south
  }
  if {$y1 == $die_height} {
    lappend edges north
  }
  if {[llength $edges] != 1 || $x0 < 0 || $y0 < 0 || $x1 > $die_width || $y1 > $die_height} {
    return "none"
  }
  return $edges
}

set expected_count [dict create west 0 south 0 north 0 east 0]
set lane_x [dict create]
set specified {}
foreach port $ports {
  lassign $port name width direction edge per_lane
  set layer [dict get $edge_layer $edge]
  set lef_direction [dict get {in INPUT out OUTPUT} $direction]
  set misses {}
  for {set bit 0} {$bit < $width} {incr bit} {
    set pin [expr {$width == 1 ? $name : "$name\[$bit\]"}]
    lappend specified $pin
    dict incr expected_count $edge
    if {![dict exists $pins $pin]} {
      lappend misses "$pin missing"
      continue
    }
    set shapes [dict get $pins $pin shapes]
    if {![llength $shapes]} {
      lappend misses "$pin has no shape"
      continue
    }
    if {[dict get $pins $pin direction] != $lef_direction || [dict get $pins $pin use] != "SIGNAL"} {
      lappend misses "$pin is [dict get $pins $pin direction] [dict get $pins $pin use]"
    }
    foreach box $shapes {
      set found [pin_edge $box]
      if {$found != $edge || [lindex $box 0] != $layer} {
        lappend misses "$pin on [lindex $box 0] at the [expr {$found == "none" ? "no" : $found}] edge"
      }
      if {$per_lane != "shared"} {
        set lane [expr {$bit / $per_lane}]
        dict lappend lane_x $lane [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
      }
    }
  }
  set detail "$width [expr {$width == 1 ? "bit" : "bits"}], $direction, $edge edge, $layer"
  if {[llength $misses]} {
    append detail ": " [join [lrange $misses 0 4] ", "]
    if {[llength $misses] > 5} {
      append detail ", and [expr {[llength $misses] - 5}] more"
    }
  }
  result [expr {![llength $misses]}] "port $name" $detail
}

# Extra pins
set extra {}
foreach pin [dict keys $pins] {
  if {$pin ni $specified && $pin ni {VDD VSS}} {
    lappend extra $pin
  }
}
result [expr {![llength $extra]}] extra_pins \
  [expr {[llength $extra] ? "[llength $extra] pins not in the interface: [join [lrange $extra 0 9] {, }]" : "none besides VDD and VSS"}]

# Pin count by edge
set found_count [dict create west 0 south 0 north 0 east 0 none 0]
set along [dict create]
dict for {pin data} $pins {
  if {$pin in {VDD VSS}} {
    continue
  }
  set edges {}
  foreach box [dict get $data shapes] {
    lappend edges [pin_edge $box]
  }
  set edges [lsort -unique $edges]
  set edge [expr {[llength $edges] == 1 ? $edges : "none"}]
  dict incr found_count $edge
  foreach box [dict get $data shapes] {
    if {$edge in {west east}} {
      dict lappend along $edge [expr {([lindex $box 2] + [lindex $box 4]) / 2}]
    } elseif {$edge in {south north}} {
      dict lappend along $edge [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    }
  }
}
set counts_ok 1
set detail {}
foreach edge {west south north east none} {
  set expected [expr {$edge == "none" ? 0 : [dict get $expected_count $edge]}]
  if {[dict get $found_count $edge] != $expected} {
    set counts_ok 0
  }
  set text "$edge [dict get $found_count $edge] (interface $expected)"
  if {[dict exists $along $edge]} {
    set centers [lsort -integer [dict get $along $edge]]
    append text " at [expr {$edge in {west east} ? "y" : "x"}] = [microns [lindex $centers 0]] to [microns [lindex $centers end]] um"
  }
  lappend detail $text
}
result $counts_ok pin_count [join $detail ", "]

# Lane order
# Lane i's pins on both edges lie in one column, wholly west of lane i+1's.
set lane_ok [expr {[dict size $lane_x] == 16}]
set detail {}
for {set lane 0} {$lane < 16 && $lane_ok} {incr lane} {
  set xs [lsort -integer [dict get $lane_x $lane]]
  set low($lane) [lindex $xs 0]
  set high($lane) [lindex $xs end]
  if {$lane > 0 && $low($lane) <= $high([expr {$lane - 1}])} {
    set lane_ok 0
    lappend detail "lane $lane starts at x = [microns $low($lane)] um, west of lane [expr {$lane - 1}]'s last pin at [microns $high([expr {$lane - 1}])] um"
  }
}
if {$lane_ok} {
  set detail [list "lanes 0 to 15 west to east on the south and north edges, lane 0 from x = [microns $low(0)] to [microns $high(0)] um, lane 15 from [microns $low(15)] to [microns $high(15)] um"]
} elseif {![llength $detail]} {
  set detail [list "[dict size $lane_x] lanes found, not 16"]
}
result $lane_ok lane_order [join $detail "; "]

# M7 bands of the floorplan
# flow/floorplan.tcl starts the bands at the die's west edge. A shape closer
# to a band than the M7 spacing would cost the top its edge track, so the
# spacing of the technology LEF counts as part of the band.
set technology [file_text $tech_lef]
set start [string first "\nLAYER M7\n" $technology]
set end [string first "\nEND M7" $technology $start]
if {$start < 0 || $end < 0
    || ![regexp {\n\s*SPACING\s+([0-9.]+)\s*;} [string range $technology $start $end] -> m7_spacing]} {
  result 0 m7_spacing "no M7 spacing in $tech_lef"
  finish
}
set spacing [expr {round($m7_spacing * $dbu)}]

set m7_shapes {}
foreach box $obstructions {
  if {[lindex $box 0] == "M7"} {
    lappend m7_shapes $box
  }
}
dict for {pin data} $pins {
  foreach box [dict get $data shapes] {
    if {[lindex $box 0] == "M7"} {
      lappend m7_shapes $box
    }
  }
}

# Spans of x with no M7 shape over the whole height
set covered {}
foreach box [lsort -integer -index 1 $m7_shapes] {
  lassign $box layer x0 y0 x1 y1
  if {[llength $covered] && $x0 <= [lindex $covered end 1]} {
    lset covered end 1 [expr {max([lindex $covered end 1], $x1)}]
  } else {
    lappend covered [list $x0 $x1]
  }
}
set free {}
set x 0
foreach span $covered {
  if {[lindex $span 0] > $x} {
    lappend free [list $x [lindex $span 0]]
  }
  set x [expr {max($x, [lindex $span 1])}]
}
if {$x < $die_width} {
  lappend free [list $x $die_width]
}

set period [expr {round($m7_band_period * $dbu)}]
set band_width [expr {round(($m7_band_width - $m7_pitch / 2.0) * $dbu)}]
set tracks [expr {round($m7_band_width / $m7_pitch)}]
set bands 0
set open_bands 0
set free_widths {}
for {set x0 0} {$x0 < $die_width} {incr x0 $period} {
  set x1 [expr {min($x0 + $band_width, $die_width)}]
  set inside 0
  foreach box $m7_shapes {
    if {[lindex $box 3] > $x0 - $spacing && [lindex $box 1] < $x1 + $spacing} {
      incr inside
    }
  }
  set room "no M7-free span"
  foreach span $free {
    if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} {
      set room "M7 free from [microns [lindex $span 0]] to [microns [lindex $span 1]] um"
      lappend free_widths [expr {[lindex $span 1] - [lindex $span 0]}]
    }
  }
  result [expr {$inside == 0}] "band $bands" \
    "x = [microns $x0] to [microns $x1] um, $inside M7 shapes within it or within [microns $spacing] um of it, $room"
  incr bands
  if {$inside == 0} {
    incr open_bands
  }
}
set free_widths [lsort -integer $free_widths]
result [expr {$bands > 0 && $open_bands == $bands}] m7_bands \
  "$open_bands of $bands bands open, $tracks tracks of [format %.3f $m7_pitch] um each, pitch [microns $period] um from x = 0;\
 the M7-free spans around them are [microns [lindex $free_widths 0]] to [microns [lindex $free_widths end]] um wide"

# Supply pins
# The straps are measured from the die's origin. The drop analysis feeds each
# net over these shapes, so every strap must reach across the core.
foreach net {VDD VSS} {
  set use [dict get {VDD POWER VSS GROUND} $net]
  if {![dict exists $pins $net]} {
    result 0 "supply $net" "missing"
    continue
  }
  set shapes [lsort -integer -index 1 [dict get $pins $net shapes]]
  set problems {}
  if {[dict get $pins $net use] != $use} {
    lappend problems "USE [dict get $pins $net use]"
  }
  set layers [lsort -unique [lmap box $shapes {lindex $box 0}]]
  if {$layers != $max_routing_layer} {
    lappend problems "on [join $layers {, }]"
  }
  set widths [lsort -unique [lmap box $shapes {expr {[lindex $box 3] - [lindex $box 1]}}]]
  set spans [lsort -unique [lmap box $shapes {list [lindex $box 2] [lindex $box 4]}]]
  set pitches {}
  for {set i 1} {$i < [llength $shapes]} {incr i} {
    lappend pitches [expr {[lindex $shapes $i 1] - [lindex $shapes [expr {$i - 1}] 1]}]
  }
  set pitches [lsort -unique $pitches]
  if {![llength $shapes] || [llength $widths] != 1 || [llength $spans] != 1 || [llength $pitches] > 1} {
    lappend problems "straps not regular (widths [join $widths {, }], pitches [join $pitches {, }], [llength $spans] different spans)"
  } elseif {[lindex $spans 0 0] > round($core_margin * $dbu) || [lindex $spans 0 1] < $die_height - round($core_margin * $dbu)} {
    lappend problems "straps do not cross the core"
  }
  set detail "[llength $shapes] straps on [join $layers {, }]"
  if {[llength $shapes] && [llength $widths] == 1 && [llength $spans] == 1 && [llength $pitches] <= 1} {
    append detail ", [microns [lindex $widths 0]] um wide, pitch [microns [lindex $pitches 0]] um,\
 first from x = [microns [lindex $shapes 0 1]] to [microns [lindex $shapes 0 3]] um, last from [microns [lindex $shapes end 1]],\
 y = [microns [lindex $spans 0 0]] to [microns [lindex $spans 0 1]] um"
  }
  if {[llength $problems]} {
    append detail ": " [join $problems ", "]
  }
  result [expr {![llength $problems]}] "supply $net" $detail
}

# Obstructions
# write_abstract_lef gives the block's own shapes on every layer it uses, and
# the threshold implant layers of the cells, which no router reads.
set by_layer [dict create]
foreach box $obstructions {
  dict lappend by_layer [lindex $box 0] $box
}
set max_level [string range $max_routing_layer 1 end]
for {set level 1} {$level <= $max_level} {incr level} {
  set layer M$level
  set count [expr {[dict exists $by_layer $layer] ? [llength [dict get $by_layer $layer]] : 0}]
  result [expr {$count > 0}] "obstruction $layer" "$count rectangles"
}
set other {}
foreach layer [dict keys $by_layer] {
  if {![regexp {^M([0-9]+)$} $layer -> level] || $level > $max_level} {
    if {![regexp {^(SL|L|R)VT[NP]$} $layer]} {
      lappend other "$layer ([llength [dict get $by_layer $layer]])"
    }
  }
}
dict for {pin data} $pins {
  foreach box [dict get $data shapes] {
    if {![regexp {^M([0-9]+)$} [lindex $box 0] -> level] || $level > $max_level} {
      lappend other "pin $pin on [lindex $box 0]"
    }
  }
}
result [expr {![llength $other]}] upper_layers \
  [expr {[llength $other] ? "shapes above $max_routing_layer or on other layers: [join [lrange $other 0 9] {, }]" : "no shape above $max_routing_layer"}]

finish
