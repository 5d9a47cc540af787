# kva_slice power grid: M1 and M2 rails, M5 and M6 straps, pins on M6 outside the spine band

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro supply pins run on M4 and join the M5 straps above them.
# The tag macro stands mostly under the spine band, where no M6 strap passes, so it gets M5
# straps of its own at a fifth of the core pitch. They take its current down to the M6 straps
# that cross its lower edge below the band.
define_pdn_grid -name tag_macro -macro -cells fakeram7_128x64 -orient {R0 MY MX R180} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid tag_macro -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid tag_macro -layers {M4 M5}
add_pdn_connect -grid tag_macro -layers {M5 M6}

define_pdn_grid -name macros -macro -default -orient {R0 MY MX R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "the $net grid is not connected"
  }
}
