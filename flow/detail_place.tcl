source flow/common.tcl
open_stage $out/repair.odb
read_flow_constraints

detailed_placement
optimize_mirroring
check_placement -verbose

# every cell and macro on the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/place.odb
write_def $out/place.def
