# the top's second ECO session: the tile's eco_route.tcl, with the whole top
# routed again and detailed_route retried on DRT-1231 (flow/eco_retry.tcl)
set eco_full_reroute 1
source flow/eco_retry.tcl
source flow/eco_route.tcl
