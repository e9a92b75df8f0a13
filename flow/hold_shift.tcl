# Hold repair in shift mode, in a session of its own after the tree
# Every flop runs on scan_clk in shift, so data paths between the functional
# domains get a hold check that no functional session sees: their D pins are
# not selected then, but the library's arcs carry no condition on SE. Sign-off
# read -24.4 ps on 63 such endpoints and scan_in paths at FF (signoff-2). The
# shift SDC cannot be read over the functional one (its port delays have
# reference pins), so it gets its own session. Paths that exist only in shift
# or cross domains take these buffers; the global-route stage times and
# repairs func setup again after them.
source flow/settings.tcl
source flow/timing.tcl
source flow/shift_lib.tcl

set build $::env(BUILD_DIR)
set ::clock_tree_built 1
read_db $build/6_cts_func.odb
load_timing shift
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Shift mode before repair"
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
detailed_placement
estimate_parasitics -placement
puts "Shift mode after repair"
report_worst_slack -min
report_tns -min

# scan_in paths
repair_scan_in_hold
detailed_placement
puts "scan_in paths after their repair"
report_worst_slack -min
check_placement -verbose

global_connect
write_db $build/6_cts.odb
