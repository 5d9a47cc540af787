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
