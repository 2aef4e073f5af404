source flow/common.tcl
source flow/extract.tcl
open_stage $out/eco.odb {SS FF}

# fill and decap in the gaps left by placement, in both flavours since a gap
# takes the implant of its neighbours
set fill_cells {}
foreach flavour $corner_flavours {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_power.v

# extracted timing, both corners
extract_routed $out/final.spef {SS FF}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

set prefix $out/reports/final
set summary [open $prefix\_summary.txt w]
puts $summary "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $summary "setup_violations [sta::endpoint_violation_count max]"
puts $summary "hold_violations [sta::endpoint_violation_count min]"
close $summary
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix\_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $prefix\_hold.rpt
report_clock_skew -setup -digits 1 > $prefix\_skew.rpt
report_clock_latency -digits 1 > $prefix\_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix\_electrical.rpt
report_design_area
