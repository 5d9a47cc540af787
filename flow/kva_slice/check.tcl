# kva_slice floorplan and scan targets

set targets [dict create \
  width_um 177.0 \
  width_tolerance_um 2.0 \
  utilization_max_pct 62.0 \
  macro_keepout_um 1.0 \
  spine_band_um 16.0 \
  spine_band_layer M6 \
  pin_edges {
    clk_eng north rst_eng_n north req_* north rsp_* north idle_* north scan_* north
    clk_mc south rst_mc_n south mc_* south
  } \
  pin_layers {M5} \
  supply_pin_layer M6 \
  data_macro fakeram_256x128 \
  tag_macro fakeram7_128x64 \
  tag_from_inner_edge_um 32.0 \
  top_routing_layer M6 \
  scan_enable scan_en \
  plain_flop_masters {^(DFFHQN|DFFLQN|DFFHQ|DFFLQ)x} \
  plain_flop_names {sync_stage|reset_stage} \
  scan_flop_masters {^SDF[HL]x}]

source $::env(FLOW_ROOT)/flow/common/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_db $::env(CHECK_DB)

source $::env(FLOW_ROOT)/flow/common/check_floorplan.tcl
