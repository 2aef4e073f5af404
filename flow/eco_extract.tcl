# parasitics of the routed database for the threshold session of the ECO
# round. the extraction runs in a session of its own, since threshold swaps
# made after an extraction in the same session were timed wrongly (top-r6:
# -748 ps after 44 swaps, -10.0 ps with the same swaps on the SPEF read back)
source flow/common.tcl
source flow/extract.tcl
open_stage $out/route.odb
extract_routed $out/eco_vt.spef
