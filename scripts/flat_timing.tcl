# flat timing of the top with every tile copy expanded, for one mode and corner
# env: MODE (func, shift), CORNER (SS, TT, FF), OUT (report folder)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# libraries
foreach flavour {L SL} {
  set vt ${flavour}VT
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# both levels' netlists and parasitics
read_verilog build/tcl_tile/final.v
read_verilog build/tcl_top/final.v
link_design tcl_top
read_spef build/tcl_top/final.spef
set tiles [get_cells [lmap index {0 1 2 3 4 5 6 7} {string cat u_tile $index}]]
if {[llength $tiles] != 8} {
  error "expected eight tile copies, found [llength $tiles]"
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] build/tcl_tile/final.spef
}
report_parasitic_annotation > $out/annotation.rpt

set ::clock_tree_built 1
read_sdc constraints/tcl_top_$mode.sdc
set_propagated_clock [all_clocks]

# slack
set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "setup_violations [sta::endpoint_violation_count max]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $summary "hold_violations [sta::endpoint_violation_count min]"
flush $summary

# worst paths
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold.rpt

# clock arrival at the registers of each tile and of the top
proc arrival_range {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  if {$values eq ""} {
    error "no register clock pins"
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
set clock_pins [all_registers -clock_pins -clock core_clk]
set groups [dict create]
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set group [expr {[regexp {^(u_tile\d)/} $name -> tile] ? $tile : "top"}]
  dict lappend groups $group $pin
}
foreach group [lsort [dict keys $groups]] {
  lassign [arrival_range [dict get $groups $group]] count low mean high
  puts $summary [format "arrival_ps %s registers %d min %.1f mean %.1f max %.1f" $group $count $low $mean $high]
}

close $summary

# a miss fails the run once the reports are written
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  puts "flat timing misses in $mode at $corner"
  exit 1
}
