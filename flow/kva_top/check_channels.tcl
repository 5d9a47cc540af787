# kva_top channel widths alone, for the physical checks

set targets [dict create \
  checks {channels} \
  block_master kva_slice \
  channel_max_um 12.0]

read_db $::env(CHECK_DB)

source $::env(FLOW_ROOT)/flow/common/check_floorplan.tcl
