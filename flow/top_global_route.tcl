# the top's global route stage; the tile's is flow/global_route.tcl
source flow/common.tcl
# hold is repaired at FF as well as SS: with SS alone, top-r6 routed with
# -69.8 ps of hold at FF on 1,125 endpoints, mostly load-stage registers into
# the tiles, whose clock pins lead those registers by 80 ps at SS but 24 ps at FF
open_stage $out/cts.odb {SS FF}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# hold repair, with delay cells where the settings free them
proc repair_hold {} {
  if {[info exists ::hold_delay_cells]} {
    unset_dont_use [get_lib_cells $::hold_delay_cells]
  }
  set percent [expr {[info exists ::hold_buffer_percent] ? $::hold_buffer_percent : 20}]
  # a 20 ps margin at both corners put 12,928 endpoints under it, and its
  # repair had not ended after an hour; at 10 ps, 2,009 took 1,378 buffers
  repair_timing -hold -hold_margin 10 -max_buffer_percent $percent
}

# layers and the platform's capacity derating
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
if {![info exists groute_adjustment]} {
  set groute_adjustment 0.25
}
set_global_routing_layer_adjustment [join $routing_layers -] $groute_adjustment

# long nets buffered by distance before routing
# routed wires detour around the tiles and the SRAMs, so nets that met the
# slew limit by the placement estimate missed it once routed (227 pins in
# top-r1, 79 in top-r2). repeaters every 120 um and a 20% slew margin leave
# room for the detours.
estimate_parasitics -placement
repair_design -max_wire_length 120 -slew_margin 20 -cap_margin 20
detailed_placement
global_connect

# the router puts nets on layers by their resistance as well as congestion.
# without it the row-long nets took M2 to M4 at up to 100 ps per 100 um, and
# top-g5's tree database read -174.1 ps before repair; with it -19.3 ps
set prefix $out/reports/groute
global_route -resistance_aware -congestion_report_file $prefix\_congestion.rpt -verbose
estimate_parasitics -global_routing
set unrepaired [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]]

# repair on route parasitics
# routed wires cost about 60 ps over the placement estimate, so slew, setup
# and hold are repaired again and the moved cells rerouted. the nets that
# run along the tile row reach 800 ps of slew on the lower layers, which only
# repair_design mends, since repair_timing leaves slew alone. incremental
# rerouting stops on GRT-0229 with a usage of 65535 on one edge, an unsigned
# underflow in the router's usage update, so the top reroutes in full.
if {![info exists groute_incremental] || $groute_incremental} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_last_gasp
  set cells_before [llength [[ord::get_db_block] getInsts]]
  repair_hold
  set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file $prefix\_congestion.rpt
} else {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -skip_last_gasp
  set cells_before [llength [[ord::get_db_block] getInsts]]
  repair_hold
  set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
  detailed_placement
  global_connect
  global_route -resistance_aware -congestion_report_file $prefix\_congestion.rpt -verbose
}
estimate_parasitics -global_routing

# standard cells only, taps and fill left out
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}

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
puts $summary "hold_buffers $hold_buffers"
puts $summary "cell_area_um2 [format %.0f $area]"
close $summary
report_clock_skew -setup -digits 1 > $prefix\_skew.rpt
report_clock_skew -hold -digits 1 >> $prefix\_skew.rpt
report_clock_latency -digits 1 > $prefix\_latency.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix\_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $prefix\_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix\_electrical.rpt

write_db $out/groute.odb
write_guides $out/groute.guide
