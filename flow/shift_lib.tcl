# scan_in hold repair
# With the margin of 15 ps, one scan_in path still missed by 3.8 ps at FF in
# sign-off (signoff-3), after the later stages' changes. A margin of 30 ps for
# every path asked for 9,257 buffers (12,184 scan paths lie within it), so
# only the paths from the scan_in ports get the larger margin: the hold checks
# of every other start point are dropped before this pass. The exceptions stay
# in the session, and the database does not keep them. Returns the other
# input ports, so that a caller can lift the exceptions again.
proc repair_scan_in_hold {} {
  set other_inputs {}
  foreach port [all_inputs] {
    if {![string match scan_in* [get_full_name $port]]} {
      lappend other_inputs $port
    }
  }
  set_false_path -hold -from [all_registers]
  set_false_path -hold -from $other_inputs
  puts "scan_in paths before their repair"
  report_worst_slack -min
  repair_timing -hold -hold_margin 35 -max_buffer_percent 1
  return $other_inputs
}
