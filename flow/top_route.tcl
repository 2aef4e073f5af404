source flow/common.tcl
open_stage $out/groute.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set prefix $out/reports/route

# detailed route on the global route's guides
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set route_args [list -droute_end_iter $route_end_iterations -drc_report_iter_step 5 -verbose 1]
detailed_route -output_drc $prefix\_drc.rpt {*}$route_args

# antennas
# repair_antennas needs a diode cell, and the stage stops if a violation
# appears on a kit without one rather than go on with it
set antenna_rounds 0
set antenna_violations [check_antennas -report_file $prefix\_antenna.rpt]
while {$antenna_violations > 0 && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $prefix\_drc.rpt {*}$route_args
  set antenna_violations [check_antennas -report_file $prefix\_antenna.rpt]
  incr antenna_rounds
}

# router markers left in its last report
set markers 0
if {[file exists $prefix\_drc.rpt]} {
  set report [open $prefix\_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
}

write_db $out/route.odb

set summary [open $prefix\_summary.txt w]
puts $summary "drc_markers $markers"
puts $summary "antenna_violations $antenna_violations"
puts $summary "antenna_rounds $antenna_rounds"
close $summary
