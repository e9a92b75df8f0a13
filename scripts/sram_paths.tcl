# SRAM clock offsets, the sequencer loop and the SRAM input paths (CLOCK_DB, SPEF, MODE, CORNER)
source flow/settings.tcl
source flow/timing.tcl
source flow/clock_lib.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set ::clock_tree_built 1
read_db $::env(CLOCK_DB)
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
source $platform_dir/setRC.tcl
read_sdc constraints/$mode.sdc
read_spef $::env(SPEF)

# Loop into the microcode address pins
foreach bank {u_bank0 u_bank1} {
  set pins [get_pins u_sequencer/u_microcode/$bank/addr_in*]
  set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
  puts [format "LOOP %s setup %.1f from %s" $bank [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
  set path [lindex [find_timing_paths -from [get_pins u_sequencer/u_microcode/u_bank0/rd_out*] -to $pins -path_delay max] 0]
  puts [format "LOOP %s setup_from_bank0 %.1f" $bank [get_property $path slack]]
  set path [lindex [find_timing_paths -from [get_pins u_sequencer/u_microcode/$bank/rd_out*] -path_delay max] 0]
  puts [format "LOOP %s read_data_setup %.1f to %s" $bank [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# Setup and hold at the SRAM inputs, setup from their outputs
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] == "NULL" || [lsearch {clk wclk rclk} [[$iterm getMTerm] getName]] >= 0} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      lappend inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
  set name [$inst getName]
  # A path object lasts only until the next search, so each slack is read at once
  set slacks {}
  foreach {side pins delay} [list -to $inputs min -to $inputs max -from $outputs max] {
    set path [lindex [find_timing_paths $side $pins -path_delay $delay] 0]
    if {$path == ""} {
      puts "ERROR no path at the pins of $name"
      exit 1
    }
    lappend slacks [get_property $path slack]
  }
  puts [format "SRAM %s hold_in %.1f setup_in %.1f setup_out %.1f" $name {*}$slacks]
}
