# Static IR estimate on a placed database, for comparing power grids before
# routing. It is not the sign-off figure: the standard cells draw their power
# at 10% input activity at SS (sign-off takes the workload's power at TT), and
# the SRAMs draw the powers that sign-off gives them. The M7 straps are the
# sources, as in sign-off. IR_DB names the database (default: the placement).
source flow/settings.tcl
source flow/timing.tcl

set build $::env(BUILD_DIR)
set db [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "$build/5_place.odb"}]
read_db $db
load_timing func

# The technology LEF gives the cuts no resistance: the platform's via values
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

set sram_power {fakeregfile_32x46 0.002 fakeram_256x64 0.003 fakeram7_256x32 0.0015}
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master]
    incr srams
  }
}
if {$srams != 19} {
  utl::error FLW 50 "$srams SRAMs found, 19 expected"
}
set_power_activity -input -activity 0.1

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage 0.63
  analyze_power_grid -net $net -corner slow -voltage_file $build/ir_estimate_$net.csv
}
