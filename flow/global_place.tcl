source flow/common.tcl
open_stage $out/grid.odb
read_flow_constraints

set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
global_placement -timing_driven -density $place_density

# timing-driven placement and repair add buffers with no supply
global_connect

write_db $out/global_place.odb
