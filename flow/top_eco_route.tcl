# the top's second ECO session: the tile's eco_route.tcl, with detailed_route
# retried on DRT-1231 (flow/eco_retry.tcl)
source flow/eco_retry.tcl
source flow/eco_route.tcl
