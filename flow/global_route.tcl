source flow/common.tcl
open_stage $out/cts.odb {SS FF}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# layers and the platform's capacity derating
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25

set prefix $out/reports/groute
global_route -congestion_report_file $prefix\_congestion.rpt -verbose
estimate_parasitics -global_routing
set unrepaired [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]]

# repair on route parasitics
# routed wires cost about 60 ps over the placement estimate, so setup and
# hold are repaired again and the moved cells rerouted incrementally. the
# extracted routed tile read 12 ps worse in setup than this estimate, hence
# the setup margin.
# slew is repaired with a margin too, since tile-r3's routed nets read up to
# 59 pins over the limit where global route had left 8
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 15 -skip_last_gasp
repair_timing -hold -hold_margin 12
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $prefix\_congestion.rpt
estimate_parasitics -global_routing

set summary [open $prefix\_summary.txt w]
foreach name {wns tns hold_wns hold_tns} value $unrepaired {
  puts $summary "unrepaired_$name\_ps [format %.1f [sta::time_sta_ui $value]]"
}
puts $summary "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $summary "setup_violations [sta::endpoint_violation_count max]"
puts $summary "hold_violations [sta::endpoint_violation_count min]"
close $summary
report_clock_skew -setup -digits 1 > $prefix\_skew.rpt
report_clock_skew -hold -digits 1 >> $prefix\_skew.rpt
report_clock_latency -digits 1 > $prefix\_latency.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix\_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $prefix\_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix\_electrical.rpt

write_db $out/groute.odb
write_guides $out/groute.guide
