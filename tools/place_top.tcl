# laypnr settings for the top's placement, sourced by flow/kva_top/place.tcl before global placement

# Long wires on the upper layers
# The request buses and flush lines run along the spine to the far slices, and the raw engine
# reset crosses the die to each column's synchronizer. They go on M6 and M7, whose resistance
# is about a third of the average that the estimate otherwise takes, and the repeaters that
# repair puts on them inherit the layers.
set bus_nets [get_nets -of_objects [get_pins -of_objects [get_cells u_slice*] -filter "name =~ req_*"]]
set reset_net [get_nets -of_objects [get_ports rst_eng_n]]
set_net_routing -layers M6-M7 [concat $bus_nets $reset_net]
puts "upper layers for [llength [lsort -unique [lmap net $bus_nets {get_full_name $net}]]] request nets and the engine reset"

# The release of a column reaches its stop's pointer flops through a repeater chain of some
# 700 um wherever the placer draws the stop away from its column, and missed recovery by
# 18 ps on the lower layers. The column resets go on M6 and M7 as well.
set column_resets [get_nets -of_objects [get_pins -hierarchical *g_column*u_reset_sync*u_bypass_mux/Y]]
if {[llength $column_resets] != 4} {
  error "expected four column reset nets, found [llength $column_resets]"
}
set_net_routing -layers M6-M7 $column_resets

# No noise cures
# Without set_signoff_aim, repair still sharpens the edges of nets into the slices and over them
# against switching neighbours, which no limit of the sign-off asks for. On the global routes that
# took 27,433 buffers on 14,611 nets, most of them request bus bits, and left the far bus 1.8 ns
# short. The setting is kept in the database, so it holds for every later stage.
set_signoff_parts -noise_cures 0
