# kva_top power grid: rails and M5/M6 straps for the top's own cells, M7 to M9 over the whole die

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# The M6-M7 and M8-M9 cut pitches are wider than the defaults, whose via arrays break the
# kit's via spacing rules above M6.
# The M9 straps are the top's supply pins, where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 10.8 -offset 2.0
# Two M9 straps of each rail pass under every 16 um bump pad.
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 8.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# The top reaches each slice's M6 straps through M7 vias only.
define_pdn_grid -name slices -macro -cells kva_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# FIFO macros, supply pins on M4
define_pdn_grid -name fifos -macro -cells fakeregfile_128x64 -voltage_domains CORE
add_pdn_connect -grid fifos -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "the $net grid is not connected"
  }
}
