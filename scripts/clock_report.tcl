# Clock insertion delay and skew of one mode at one corner (CLOCK_DB, CLOCK_MODE, CLOCK_CORNER)
source flow/settings.tcl
source flow/clock_lib.tcl
source $platform_dir/liberty_suppressions.tcl

set database $::env(CLOCK_DB)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
if {![file exists $database]} {
  puts "ERROR $database is missing"
  exit 1
}

# One corner a session, so every arrival is that corner's
read_db $database

# A routed database is extracted once, in a session of its own
# (CLOCK_MODE = extract), and every other session reads that SPEF.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
set spef $::env(CLOCK_OUT)/routed.spef
if {$mode == "extract"} {
  if {$routed} {
    source flow/extract.tcl
    extract_routed $spef 0
  }
  puts "EXTRACTED $routed"
  exit 0
}
define_corners $corner
# The same releases of the cell views as the flow's timing
foreach {pattern release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
  foreach vt $vt_list {
    set file $lib_dir/asap7sc7p5t_${pattern}_${vt}_${corner}_nldm_$release
    if {![file exists $file]} {
      puts "ERROR $file is missing"
      exit 1
    }
    read_liberty $file
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# OpenSTA passes no edge through a clock gate whose SE is held at 1, as
# scan_en holds the SRAM gates in shift. The report holds their SE at 0
# instead, which leaves the CLK to GCLK delay as it is.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clocks/* [$inst getName]]} {
    set_case_analysis 0 [get_pins [$inst getName]/SE]
  }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# A routed database takes the extracted parasitics, a placed one the estimate
if {$routed} {
  if {![file exists $spef]} {
    puts "ERROR $spef is missing"
    exit 1
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Domains
# Each register belongs to the domain whose mux roots its tree. In capture the
# cfg_clk domain runs on scan_clk, and in shift every domain does.
set clocks [dict create \
  func {seq_clk seq_clk pclk pclk cfg_clk cfg_clk} \
  capture {seq_clk seq_clk pclk pclk cfg_clk scan_clk} \
  shift {seq_clk scan_clk pclk scan_clk cfg_clk scan_clk}]

# Arrivals
proc early_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival != "" && abs($arrival) < 1e9} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [expr {$sum / $count}]
}

# The late derated arrival (the SDC's 5% OCV) is what setup sees, and its
# spread is the skew we hold to 80 ps. The insertion window is held on the
# nominal arrival, with the derates taken off, since the controller balances
# its blocks' trees without OCV. Both count from the ideal clock edge at the
# port's driving cell, as the SDC has it.
set figures [dict create]
foreach {domain clock} [dict get $clocks $mode] {
  set pins [domain_clock_pins $domain]
  set late [arrival_spread $pins]
  set early [early_mean $pins]
  if {$late == {} || $early == {}} {
    puts "ERROR no arrival in the $domain domain in $mode at $corner"
    exit 1
  }
  dict set figures $domain [list $clock $pins $late $early]
}

unset_timing_derate
foreach {domain clock} [dict get $clocks $mode] {
  lassign [dict get $figures $domain] clock pins late early_mean
  lassign $late late_mean late_low late_high count
  set nominal [arrival_spread $pins]
  if {$nominal == {}} {
    puts "ERROR no nominal arrival in the $domain domain in $mode at $corner"
    exit 1
  }
  lassign $nominal mean low high nominal_count
  set port ""
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set arrival [pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {[$iterm isInputSignal] && $arrival != "" && ($port == "" || $arrival < $port)} {
      set port $arrival
    }
  }
  if {$port == "" || $nominal_count != $count} {
    puts "ERROR no nominal arrival at the $clock port or at some $domain registers in $mode at $corner"
    exit 1
  }
  puts [format "ROW %s %s %s %s %.1f %.1f %.1f %.1f %.1f %.1f %.1f %.1f %d" $mode $corner $domain $clock \
    $mean $low $high $late_mean $late_low $late_high $early_mean $port $count]

  # SRAM clock pins against the registers' nominal mean
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[lsearch {clk wclk rclk} [[$iterm getMTerm] getName]] < 0 || [$iterm getNet] == "NULL"
          || [net_domain [$iterm getNet]] != $domain} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set arrival [pin_arrival $pin]
      if {$arrival == ""} {
        puts "ERROR no arrival at [get_full_name $pin] in $mode at $corner"
        exit 1
      }
      puts [format "SRAM %s %s %s %s %.1f" $mode $corner $domain [get_full_name $pin] [expr {$arrival - $mean}]]
    }
  }
}

# SRAM clock gates
# Each deskew SRAM's write clock and the results SRAM's clock pass a gate of
# their own (rtl/snipe_deskew_lane.sv, rtl/snipe_results.sv). The gate must
# drive that pin alone, and no other SRAM clock pin may sit behind a gate.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[lsearch {clk wclk rclk} $pin_name] < 0} {
      continue
    }
    set name [$inst getName]/$pin_name
    set gated [expr {[string match *u_deskew_lane*/wclk $name] || $name == "u_results/u_ram/clk"}]
    set net [$iterm getNet]
    set driver ""
    if {$net != "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
    }
    set behind [expr {$driver != "" && [string match ICG* [[$driver getMaster] getName]]}]
    if {$gated && $behind && [llength [$net getITerms]] == 2} {
      puts "GATE $name behind [$driver getName] ok"
    } elseif {!$gated && !$behind} {
      puts "GATE $name free ok"
    } else {
      puts "GATE $name FAIL: expected [expr {$gated ? {its own gate} : {no gate}}]"
    }
  }
}
