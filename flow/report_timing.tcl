source flow/common.tcl
set stage [string map {report_ {}} $::env(STAGE)]
open_stage $out/$stage.odb
read_sdc constraints/$design\_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
estimate_parasitics -placement

set prefix $out/reports/$stage
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $prefix\_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix\_hold.rpt
set summary [open $prefix\_summary.txt w]
puts $summary "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "setup_violations [sta::endpoint_violation_count max]"

# cell mix, taps and fill left out
set counts [dict create cells 0 flops 0 slvt 0 area 0.0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
    continue
  }
  dict incr counts cells
  if {[regexp {^(SDF|DFF)} $name]} {
    dict incr counts flops
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts $summary "cells [dict get $counts cells]"
puts $summary "flops [dict get $counts flops]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]"
puts $summary "cell_area_um2 [format %.0f [dict get $counts area]]"
close $summary
# failing paths grouped by start and end register, bus indices dropped, for the RTL owners
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key [regsub -all {\\?\[[0-9]+\\?\]} "$start -> $end" {}]
  set cells {}
  set logic 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [get_name [get_cells -of_objects $pin]]
    if {$inst ne "" && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
      if {![regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr logic
      }
    }
  }
  set slack [get_property $path slack]
  if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
    set count [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 1] + 1 : 1}]
    dict set groups $key [list $slack $count [llength $cells] $logic]
  } else {
    dict set groups $key [lreplace [dict get $groups $key] 1 1 [expr {[lindex [dict get $groups $key] 1] + 1}]]
  }
}
set paths [open $prefix\_paths.txt w]
puts $paths [format "%9s %9s %6s %6s  %s" slack_ps endpoints cells logic "start -> end"]
foreach {key value} [lsort -stride 2 -index {1 0} -real $groups] {
  lassign $value slack count cells logic
  puts $paths [format "%9.1f %9d %6d %6d  %s" $slack $count $cells $logic $key]
}
close $paths

report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix\_electrical.rpt
check_setup -verbose > $prefix\_check_setup.rpt
report_design_area
