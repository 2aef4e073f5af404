source flow/common.tcl
open_stage $out/global_place.odb
read_flow_constraints
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout
buffer_ports
repair_design

# setup repair ahead of the clock tree, slow corner only
repair_timing -setup -skip_last_gasp
report_design_area

# timing-driven placement and repair add buffers with no supply
global_connect

write_db $out/repair.odb
