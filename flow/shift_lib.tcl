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

# Hold of the paths between functional domains, in shift mode
# In shift every register runs on scan_clk, so a path from one domain's
# register to another's (a synchronizer's first stage, or data captured after
# a handshake) takes the skew between two trees that were built apart. The
# estimate reads that skew less well than a skew inside one tree: on power-3,
# pclk's u_regs/reg_ack to the cfg_clk synchronizer u_regport/u_sync_pclk_ack
# read +17.0 ps here and -1.4 ps extracted at SS. The endpoints that such
# paths reach get a margin of 30 ps: the hold checks of every other endpoint
# are dropped for this pass, and lifted again before it returns. (Exceptions
# from each domain's registers to its own took 49 GB and were stopped.)
proc repair_crossing_hold {} {
  # Each register's domain, by database name (SRAMs, clock gates and the
  # controllers' own flops have none)
  set block [ord::get_db_block]
  set domain_of [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] == "CLOCK" && [$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        set domain [net_domain [$iterm getNet]]
        if {$domain ne ""} {
          dict set domain_of [$inst getName] $domain
        }
      }
    }
  }
  # Forward through combinational cells from each domain's register outputs
  # to the data pins of registers in another domain
  set crossing [dict create]
  foreach domain $::domain_clocks {
    set queue {}
    set seen [dict create]
    dict for {cell cell_domain} $domain_of {
      if {$cell_domain eq $domain} {
        foreach iterm [[$block findInst $cell] getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
          }
        }
      }
    }
    while {[llength $queue] > 0} {
      set next {}
      foreach net $queue {
        set name [$net getName]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isSequential] || [$master isBlock]} {
            set cell [$inst getName]
            if {[dict exists $domain_of $cell] && [dict get $domain_of $cell] ne $domain} {
              dict set crossing [get_full_name [get_pins "$cell/[[$iterm getMTerm] getName]"]] 1
            }
            continue
          }
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      set queue $next
    }
  }
  if {[dict size $crossing] == 0} {
    utl::error FLW 25 "no path between clock domains found in shift mode"
  }
  set others {}
  foreach pin [all_registers -data_pins] {
    if {![dict exists $crossing [get_full_name $pin]]} {
      lappend others $pin
    }
  }
  set_false_path -hold -to $others
  set_false_path -hold -to [all_outputs]
  puts "Paths between domains before their repair: [dict size $crossing] endpoints"
  report_worst_slack -min
  repair_timing -hold -hold_margin 30 -max_buffer_percent 1
  unset_path_exceptions -hold -to [all_outputs]
  unset_path_exceptions -hold -to $others
}
