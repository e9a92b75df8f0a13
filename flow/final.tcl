# Fill, supplies, and the final database and DEF for the GDS merge
source flow/settings.tcl
source flow/timing.tcl

set build $::env(BUILD_DIR)
set ::clock_tree_built 1
read_db $build/7_eco.odb

# Fill
# Decap cells go first so that the widest gaps take them; the filler cells
# close the rest of every row. The placer matches a gap's implant, so every
# flavor in use gets its own fill.
set fill_masters {}
foreach flavor {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_masters
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/final_$net.rpt
}

# Database for sign-off, DEF for the GDS merge
write_db $build/final.odb
write_def $build/6_final.def
