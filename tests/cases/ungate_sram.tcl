# Bad SRAM clocking for scripts/clock_report: lane 5's deskew write clock
# taken off its gate and put on the net that feeds the gate
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set sram [$block findInst {u_pclk_core/u_deskew_lane\[5\].u_buffer/u_ram}]
set gate [$block findInst {u_pclk_core/u_deskew_lane\[5\].u_buffer/u_write_gate/u_icg}]
if {$sram == "NULL" || $gate == "NULL"} {
  puts "ERROR lane 5's deskew SRAM or write gate is missing"
  exit 1
}
set pin [$sram findITerm wclk]
set feed [[$gate findITerm CLK] getNet]
$pin disconnect
$pin connect $feed
write_db $::env(BAD_DB)
