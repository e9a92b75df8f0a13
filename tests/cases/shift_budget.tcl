# Bad hand-off SDC for scripts/check_handoff_sdc: the PIPE input -max budget 5 ps later
# Run by tclsh with GOOD_SDC and BAD_SDC set
set handle [open $::env(GOOD_SDC)]
set text [read $handle]
close $handle

set pattern {(?n)^(set_input_delay -clock pclk -max )(\S+)( \[get_ports pipe_rx_\*\])$}
if {![regexp $pattern $text -> head value tail]} {
  puts stderr "shift_budget: no PIPE input -max budget in $::env(GOOD_SDC)"
  exit 1
}
set shifted [format %.3f [expr {$value + 5.0}]]
regsub $pattern $text "\\1$shifted\\3" text

file mkdir [file dirname $::env(BAD_SDC)]
set handle [open $::env(BAD_SDC) w]
puts -nonewline $handle $text
close $handle
puts "shift_budget: pipe_rx_* -max $value ps made $shifted ps in $::env(BAD_SDC)"
