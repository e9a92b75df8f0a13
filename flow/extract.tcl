# Extraction of a routed database for the session's timer
# The technology LEF gives the cuts no resistance, so the platform's via values
# (setRC.tcl, in ohms) are set first, as sign-off's extraction sets them. The
# timer sees the extracted parasitics only once they are read back as SPEF:
# without that step the routed pclk tree read about 90 ps short at SS against
# sign-off (route-3), since the wires carried no parasitics at all.
# With two corners loaded, one read_spef annotated the slow corner only: the
# final report of route-4 read -10.9 ps of hold where sign-off read +8.2. Read
# once for each corner, the same database reads +8.2 ps.
# With annotate 0 the SPEF is only written (a session without Liberty).
proc extract_routed {spef {annotate 1}} {
  global platform_dir
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    utl::error FLW 70 "extraction wrote no parasitics to $spef"
  }
  if {$annotate} {
    foreach corner [sta::scenes] {
      read_spef -corner $corner $spef
    }
  }
}
