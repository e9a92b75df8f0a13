# Bad constraints for flow/handoff_sdc.tcl: one func budget takes at_mean_arrival in line,
# which the generator has no rewrite for and must refuse. Run by tclsh with BAD_DIR set.
file mkdir $::env(BAD_DIR)
file copy -force constraints/common.sdc $::env(BAD_DIR)/common.sdc

set handle [open constraints/func.sdc]
set text [read $handle]
close $handle
set line {set_input_delay {*}$pclk_arrival -max 400 [get_ports pipe_rx_*]}
if {[string first $line $text] < 0} {
  puts stderr "inline_arrival: the PIPE input -max budget is not in constraints/func.sdc"
  exit 1
}
set text [string map [list $line {set_input_delay {*}[at_mean_arrival pclk] -max 400 [get_ports pipe_rx_*]}] $text]

set handle [open $::env(BAD_DIR)/func.sdc w]
puts -nonewline $handle $text
close $handle
puts "inline_arrival: $::env(BAD_DIR)/func.sdc"
