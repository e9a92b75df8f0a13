# Final reports: timing on extracted parasitics at both corners, cells and area
source flow/settings.tcl
source flow/timing.tcl

set build $::env(BUILD_DIR)
set ::clock_tree_built 1
read_db $build/final.odb
load_timing func
source flow/extract.tcl
extract_routed $build/final.spef

utl::teeFileBegin $build/final_report.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_design_area

# Cells by kind
set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    dict incr counts taps
  } elseif {[regexp {^(FILLER|DECAP)} $master]} {
    dict incr counts fill
  } elseif {[[$inst getMaster] isBlock]} {
    dict incr counts macros
  } else {
    dict incr counts cells
    set leaf [lindex [split [$inst getName] /] end]
    if {[string match hold* $leaf]} {
      dict incr counts hold_buffers
    }
    if {[string match clkbuf* $leaf]} {
      dict incr counts clock_buffers
    }
    regexp {_ASAP7_75t_(\w+)$} $master -> vt
    dict incr counts vt_$vt
  }
}
dict for {kind count} $counts {
  puts [format "%-14s %7d" $kind $count]
}
utl::teeFileEnd
