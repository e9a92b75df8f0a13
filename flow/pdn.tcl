# Power grid: M1/M2 rails, M5/M6 mesh, SRAM grids on their M4 straps, M7 supply pins
source flow/settings.tcl

set build $::env(BUILD_DIR)
read_db $build/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 carries the current from the M7 pins across each band: at a pitch of
# 5.4 um the east deskew SRAM read 4.55% of static drop at sign-off
# (signoff-2). With the pitch halved, OpenROAD's analysis of the placed
# database with the sign-off's SRAM powers and 10% input activity read 0.90%
# where the 5.4 um grid read 1.61% (runs/cts_3.rst).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# M7 straps stay in the block's two thirds of each band period, one VDD and one
# VSS strap centered 4.8 and 8.0 um into the period. Offsets count from the core edge.
set core_x0 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m7_width 0.544
set m7_offset [expr {fmod(4.8 - $m7_width / 2 - $core_x0 + $m7_band_period, $m7_band_period)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {3.2 - $m7_width}] \
  -pitch $m7_band_period -offset $m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 array breaks the via spacing rule, so the cut pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs
# Their supplies are horizontal M4 straps. M5 straps across each SRAM pick
# them up and meet the M6 mesh.
# The M5 pitch over the SRAMs is halved as well (1.61% against 1.70% in the
# same analysis).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/3_pdn_$net.rpt
}

write_db $build/3_pdn.odb
