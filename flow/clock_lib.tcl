# Clock-tree procedures used by the tree stage and scripts/clock_report.tcl

# Domain of a clock net, found by walking the tree up to the mux at its root:
# a controller's test mux or the cfg clock mux, through buffers and clock gates. Nets above the muxes, which
# clock only the controllers' own flops, have no domain.
set ::tree_roots [dict create \
  u_clocks/u_seq_ctrl/u_test_mux/u_ao22 seq_clk \
  u_clocks/u_pclk_ctrl/u_test_mux/u_ao22 pclk \
  u_clocks/u_cfg_mux/u_ao22 cfg_clk]
set ::net_domains [dict create]

proc net_domain {net} {
  set visited {}
  set domain ""
  while {$net != "NULL"} {
    set name [$net getName]
    if {[dict exists $::net_domains $name]} {
      set domain [dict get $::net_domains $name]
      break
    }
    lappend visited $name
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || [llength $visited] > 60} {
      break
    }
    if {[dict exists $::tree_roots [$driver getName]]} {
      set domain [dict get $::tree_roots [$driver getName]]
      break
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} {
      break
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"
          && (![string match ICG* $master] || [[$iterm getMTerm] getName] == "CLK")} {
        set net [$iterm getNet]
      }
    }
  }
  foreach name $visited {
    dict set ::net_domains $name $domain
  }
  return $domain
}

# Clock pins of one domain's registers, without SRAMs, clock gates and the
# controllers' own flops, as timing pins
proc domain_clock_pins {domain} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] == "CLOCK" && [$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        if {[net_domain [$iterm getNet]] == $domain} {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return $pins
}

# Latest rising arrival at a pin, in ps. With both corners loaded this is the
# slow one's, and scripts/clock_report.tcl loads a single corner a session.
proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival == "" || abs($arrival) > 1e9} {
    return ""
  }
  return $arrival
}

# Mean, minimum and maximum rising arrival over a list of pins, and their count
proc arrival_spread {pins} {
  set sum 0.0
  set count 0
  set low ""
  set high ""
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    if {$arrival == ""} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
    if {$low == "" || $arrival < $low} {
      set low $arrival
    }
    if {$high == "" || $arrival > $high} {
      set high $arrival
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum / $count}] $low $high $count]
}
