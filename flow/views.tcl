# Hand-off views of the final database, one session for each mode and corner
# With several corners loaded, a timing model takes the slow corner's
# clock-to-output at the fast one too, which hides hold misses at the top, and
# one mode's exceptions would stay in the next, so each session loads one
# corner's libraries and one mode's constraints.
# VIEW_MODE = func, shift or capture and VIEW_CORNER = slow or fast; with
# VIEW_MODE = physical the session writes the abstract, netlist and parasitics.
source flow/settings.tcl
source flow/timing.tcl
source flow/views_lib.tcl

set build $::env(BUILD_DIR)
set out $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
set ::clock_tree_built 1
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
  if {[info exists ::env(VIEW_RUN)]} {
    set run $::env(VIEW_RUN)
  } elseif {[catch {exec git rev-parse --short HEAD} commit]} {
    utl::error FLW 69 "set VIEW_RUN, since git gives no commit ($commit)"
  } else {
    set run "commit $commit"
  }

  # Constraints, with their derates recorded
  set derate_calls {}
  rename ::set_timing_derate ::views_set_timing_derate
  proc ::set_timing_derate {args} {
    lappend ::derate_calls $args
    ::views_set_timing_derate {*}$args
  }
  read_sdc constraints/$mode.sdc
  rename ::set_timing_derate {}
  rename ::views_set_timing_derate ::set_timing_derate
  set_propagated_clock [all_clocks]
  set factors [derate_factors $derate_calls]

  drivers_as_slews

  # Flat clock to output, at the hand-off loads and at twice those
  # The SDC's own timing leaves reduced parasitics that hold the loads it
  # set, and a later set_load does not reach them, so the parasitics are read
  # again after each change of load.
  set late [clock_to_output max]
  set early [clock_to_output min]
  set loads {}
  foreach port [all_outputs] {
    dict set loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  }
  set spef $out/snipe_ltssm_$mode.$corner.spef
  foreach port [all_outputs] {
    set_load [expr {2 * [dict get $loads [get_full_name $port]]}] $port
  }
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
  set late_double [clock_to_output max]
  set early_double [clock_to_output min]
  foreach port [all_outputs] {
    set_load [dict get $loads [get_full_name $port]] $port
  }
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }

  # Derates into the delays
  # write_timing_model sets the SDC's derates aside, so the derated delays
  # become annotations and the derates are removed. The worst slacks must not
  # move.
  set slacks [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
  set arcs [annotate_derated_delays $factors]
  unset_timing_derate
  foreach side {max min} before $slacks {
    set after [sta::worst_slack_cmd $side]
    if {abs($after - $before) > 1e-15} {
      utl::error FLW 71 "$side slack [sta::format_time $before 3] with derates, [sta::format_time $after 3] annotated"
    }
  }
  puts "views: $arcs delay arcs annotated with their derated delays"

  set name snipe_ltssm_${mode}_$process
  set raw $out/$name.writer.lib
  write_timing_model -library_name $name $raw
  if {![file exists $raw]} {
    utl::error FLW 61 "$raw was not written"
  }
  set handle [open $raw]
  set text [read $handle]
  close $handle
  file delete $raw
  if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp -nocase {capacitive_load_unit\s*\(1,\s*ff\)} $text]} {
    utl::error FLW 72 "$raw is not in ps and fF"
  }

  # Clock-to-output tables from the flat arrivals
  # The writer starts each table from the arrival it found there and adds the
  # load again from the pin's capacitance up. That arrival still holds the
  # constraint load, which the reduced parasitics keep after the writer sets
  # set_load aside (a set_load 0 is kept out the same way). Its tables also
  # lack the wire from the driver to the port, which grows with the load, and
  # it gives the late clock-to-output only. So every table is set from the flat
  # arrivals, and the early ones make a model of their own for hold.
  set source "snipe_ltssm $mode mode at $process, from $build/final.odb of $run"
  set handle [open $out/$name.lib w]
  puts $handle "/* $name: $source."
  puts $handle "   Generated by flow/views.tcl: write_timing_model with the SDC's derates in the delays,"
  puts $handle "   then late clock-to-output tables set from flat timing at the hand-off loads and twice those. */"
  puts -nonewline $handle [clock_to_output_tables $text $late $late_double $loads]
  close $handle

  regsub {^library \(\S+\)} $text "library (${name}_early)" text
  set handle [open $out/${name}_early.lib w]
  puts $handle "/* ${name}_early: $source, for hold."
  puts $handle "   Generated by flow/views.tcl: write_timing_model with the SDC's derates in the delays,"
  puts $handle "   then early clock-to-output tables set from flat timing at the hand-off loads and twice those. */"
  puts -nonewline $handle [clock_to_output_tables $text $early $early_double $loads]
  close $handle
  puts "views: $name.lib and ${name}_early.lib written"
}
