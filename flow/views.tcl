# Hand-off views of the final database, one session for each mode and corner
# With several corners loaded, a timing model takes the slow corner's
# clock-to-output at the fast one too, which hides hold misses at the top, and
# one mode's exceptions would stay in the next, so each session loads one
# corner's libraries and one mode's constraints. These are read with
# ::timing_view set, which leaves the driving cell off the clock ports.
# VIEW_MODE = func, shift or capture and VIEW_CORNER = slow or fast; with
# VIEW_MODE = physical the session writes the abstract, netlist and parasitics.
source flow/settings.tcl
source flow/timing.tcl

set build $::env(BUILD_DIR)
set out $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
set ::clock_tree_built 1
set ::timing_view 1
read_db $build/final.odb

define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
source $platform_dir/setRC.tcl

# Parasitics as in the final report: the platform's one set of extraction
# rules, with its via resistances, read back into the timer
source flow/extract.tcl
set mode $::env(VIEW_MODE)
extract_routed $out/snipe_ltssm_$mode.$corner.spef

if {$mode == "physical"} {
  file rename -force $out/snipe_ltssm_$mode.$corner.spef $out/snipe_ltssm.spef
  write_verilog $out/snipe_ltssm.v
  # The top's M7 bands are routing obstructions inside the block only
  # (flow/floorplan.tcl): the abstract leaves them open.
  set bands 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] == "M7"} {
      odb::dbObstruction_destroy $obstruction
      incr bands
    }
  }
  puts "abstract: $bands M7 band obstructions left out"
  write_abstract_lef $out/snipe_ltssm.lef
  foreach file {snipe_ltssm.spef snipe_ltssm.v snipe_ltssm.lef} {
    if {![file exists $out/$file] || [file size $out/$file] == 0} {
      utl::error FLW 60 "$file was not written"
    }
  }
} else {
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name snipe_ltssm_${mode}_$process $out/snipe_ltssm_${mode}_$process.lib
  if {![file exists $out/snipe_ltssm_${mode}_$process.lib]} {
    utl::error FLW 61 "snipe_ltssm_${mode}_$process.lib was not written"
  }
}
