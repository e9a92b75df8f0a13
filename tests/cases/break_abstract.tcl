# Bad abstract for scripts/check_abstract, with one PIPE pin moved north, an M7 shape in band 5 or an unread POLYGON
lassign $argv good_lef bad_lef fault
if {$fault ni {pin_edge band unreadable}} {
  puts stderr "usage: tclsh tests/cases/break_abstract.tcl GOOD_LEF BAD_LEF pin_edge|band|unreadable"
  exit 1
}

set input [open $good_lef]
set output [open $bad_lef w]
set height ""
set pin ""
set layer ""
set changed 0
while {[gets $input line] >= 0} {
  regexp {^\s*SIZE \S+ BY (\S+) ;} $line -> height
  regexp {^\s*PIN (\S+)$} $line -> pin
  regexp {^\s*LAYER (\S+) ;} $line -> layer
  if {$fault == "pin_edge" && $pin == "pipe_rx_data\[0\]"
      && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
    set line [format "%s%s %s %s %s ;" $indent $x0 [expr {$height - ($y1 - $y0)}] $x1 $height]
    incr changed
  }
  puts $output $line
  if {[regexp {^\s*OBS\s*$} $line]} {
    set pin ""
  }
  if {$fault == "band" && $pin == "" && $layer == "M7" && [regexp {^\s*LAYER M7 ;} $line]} {
    puts $output "     RECT  49.024 50 49.056 60 ;"
    incr changed
  }
  if {$fault == "unreadable" && $pin == "" && $layer == "M7" && [regexp {^\s*LAYER M7 ;} $line]} {
    puts $output "     POLYGON  49.024 50 49.056 50 49.056 60 49.024 60 ;"
    incr changed
  }
}
close $input
close $output
if {$changed != 1} {
  puts stderr "break_abstract: $changed changes made for $fault, not one"
  exit 1
}
puts "break_abstract: $fault written to $bad_lef"
