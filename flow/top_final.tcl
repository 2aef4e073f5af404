source flow/common.tcl
source flow/extract.tcl
open_stage $out/final.odb {SS FF}

# parasitics from the routed wires, read back for both corners, ahead of the
# SDC since its port budgets follow the tree's mean arrival
extract_routed $out/final.spef {SS FF}

# the sign-off SDC as written, with port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/$design\_func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]


set prefix $out/reports/final
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $prefix\_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $prefix\_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix\_electrical.rpt
report_clock_skew -setup -digits 1 > $prefix\_skew.rpt
report_clock_skew -hold -digits 1 >> $prefix\_skew.rpt
report_clock_latency -digits 1 > $prefix\_latency.rpt

set summary [open $prefix\_summary.txt w]
puts $summary "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $summary "setup_violations [sta::endpoint_violation_count max]"
puts $summary "hold_violations [sta::endpoint_violation_count min]"
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary "capacitance_violations [sta::max_capacitance_violation_count]"
close $summary
report_design_area
