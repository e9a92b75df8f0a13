# Procedures of the routing stage: read the router's marker report and pick
# the nets to rip up around each marker

set route_repair_rounds 3

# Markers in a report of detailed_route -output_drc, as dicts of type, srcs
# (the names after "net:"), box {x0 y0 x1 y1} in um and layer. The report
# must exist; an unparsed line or a marker without a box is an error.
proc route_markers {report} {
  if {![file exists $report]} {
    utl::error FLW 21 "router marker report $report is missing"
  }
  set markers {}
  set marker {}
  set f [open $report]
  while {[gets $f line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    } elseif {[regexp {^violation type: (.*)$} $line -> type]} {
      if {$marker ne ""} {
        lappend markers [check_marker $marker $report]
      }
      set marker [dict create type $type srcs {}]
    } elseif {[regexp {^srcs:(.*)$} $line -> srcs]} {
      set names {}
      foreach src [split [string trim $srcs]] {
        if {[regexp {^net:(.+)$} $src -> name]} {
          lappend names $name
        }
      }
      dict set marker srcs $names
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x0 y0 x1 y1 layer]} {
      dict set marker box [list $x0 $y0 $x1 $y1]
      dict set marker layer $layer
    } elseif {$marker ne "" && [regexp {^(comment|cell|type|aggressors|victims)} $line]} {
      # further detail of the marker, not needed
    } else {
      close $f
      utl::error FLW 22 "$report: unparsed line '$line'"
    }
  }
  close $f
  if {$marker ne ""} {
    lappend markers [check_marker $marker $report]
  }
  return $markers
}

proc check_marker {marker report} {
  if {![dict exists $marker box]} {
    utl::error FLW 23 "$report: marker [dict get $marker type] has no bbox line"
  }
  return $marker
}

# Nets to rip up: those each marker names and, with a margin of 0 um or
# more, every signal net with a global-route guide within the margin of a
# marker's box, on its layer or the next one up or down
proc marker_nets {markers margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach marker $markers {
    foreach name [dict get $marker srcs] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 24 "marker names net $name, which the block does not hold"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set nets $name $net
    }
  }
  if {$margin >= 0} {
    set tech [ord::get_db_tech]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set level [[$guide getLayer] getRoutingLevel]
        foreach marker $markers {
          set marker_level [[$tech findLayer [dict get $marker layer]] getRoutingLevel]
          if {$marker_level > 0 && abs($level - $marker_level) > 1} {
            continue
          }
          lassign [dict get $marker box] x0 y0 x1 y1
          if {[$box xMin] <= round(($x1 + $margin) * $dbu) &&
              [$box xMax] >= round(($x0 - $margin) * $dbu) &&
              [$box yMin] <= round(($y1 + $margin) * $dbu) &&
              [$box yMax] >= round(($y0 - $margin) * $dbu)} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  return [dict values $nets]
}
