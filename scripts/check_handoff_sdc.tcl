# Slack of one mode at one corner, timed from the hand-off files or from the flow's database
# CHECK_ROLE = handoff or flow, CHECK_MODE, CHECK_CORNER = slow or fast, CHECK_OUT
source flow/settings.tcl
source flow/timing.tcl

set role $::env(CHECK_ROLE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)

# A warning that a name matches nothing stops the session
proc quiet_read {command args} {
  utl::teeStringBegin
  set failed [catch {$command {*}$args} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 90 "$command $args: $message"
  }
  if {[regexp {\[WARNING (STA|ORD|ODB)-\d+\][^\n]*not found[^\n]*} $text line]} {
    utl::error FLW 91 "$command $args: $line"
  }
}

define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}

if {$role == "handoff"} {
  # The kit's views and the hand-off files only
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  quiet_read read_verilog $::env(CHECK_NETLIST)
  link_design snipe_ltssm
  quiet_read read_spef -corner $corner $::env(CHECK_SPEF)
  quiet_read read_sdc $::env(CHECK_SDC)
} else {
  # As the flow times the block: fresh extraction, then the committed constraints
  set ::clock_tree_built 1
  read_db $::env(CHECK_DB)
  source $platform_dir/setRC.tcl
  source flow/extract.tcl
  extract_routed $out/${mode}_$corner.flow.spef
  file delete $out/${mode}_$corner.flow.spef
  quiet_read read_sdc constraints/$mode.sdc
}
set_propagated_clock [all_clocks]

proc picoseconds {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

# Worst slack over the paths from or to some ports, or "none"
proc group_slack {direction ports side} {
  set ends [find_timing_paths -$direction [get_ports $ports] -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  set worst [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]
  return [picoseconds $worst]
}

puts "SLACK worst setup [picoseconds [sta::worst_slack_cmd max]]"
puts "SLACK worst hold [picoseconds [sta::worst_slack_cmd min]]"

# Port groups
set groups {
  pipe_in from {pipe_rx_*}
  pipe_out to {pipe_tx_* pipe_rate}
  dll_in from {dll_tx_data* dll_tx_valid}
  dll_out to {dll_rx_* dll_tx_ready dll_link_up dll_link_rate*}
  cfg_in from {cfg_req cfg_write cfg_addr* cfg_wdata*}
  cfg_out to {cfg_ack cfg_rdata* cfg_error}
  scan_in from {scan_in*}
  scan_out to {scan_out*}
}
foreach {group direction ports} $groups {
  puts "SLACK $group setup [group_slack $direction $ports max]"
  puts "SLACK $group hold [group_slack $direction $ports min]"
}
puts "SESSION DONE"
