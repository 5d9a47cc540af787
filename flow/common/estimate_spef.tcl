# Parasitics estimated from placement, one SPEF for each corner

source $::env(FLOW_ROOT)/flow/common/libraries.tcl
if {[info exists ::env(SPEF_BLOCK_LIBS)]} {
  lassign $::env(SPEF_BLOCK_LIBS) slow_view fast_view
  read_liberty -corner slow $slow_view
  read_liberty -corner fast $fast_view
}
read_db $::env(SPEF_DB)
source $::env(FLOW_ROOT)/flow/common/parasitics.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_PREFIX).spef
