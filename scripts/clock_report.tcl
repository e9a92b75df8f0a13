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

foreach {domain clock} [dict get $clocks $mode] {
  set spread [arrival_spread [domain_clock_pins $domain]]
  if {$spread == {}} {
    puts "ERROR no arrival in the $domain domain in $mode at $corner"
    exit 1
  }
  lassign $spread mean low high count
  puts [format "ROW %s %s %s %s %.1f %.1f %.1f %d" $mode $corner $domain $clock $mean $low $high $count]

  # SRAM clock pins against the registers' mean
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
