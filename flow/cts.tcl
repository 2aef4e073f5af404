source flow/common.tcl
open_stage $out/place.odb
read_flow_constraints
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

# the platform's clock wire is 51 ohm/um; the trunk is meant for M5, which has 19
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm $clock_port] getNet]

# register groups
# each group is driven by one cell of its own near its registers, so every
# register sits behind the same structure: trunk, leaf driver, leaf net.
# groups are halved along their longer side until they are small enough.
set group_sinks 12
set group_span [expr {30 * $micron}]

proc split_group {terms} {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $terms] <= $::group_sinks && $width + $height <= $::group_span} {
    return [list $terms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] < [lindex [$b getAvgXY] $axis] ? -1 : 1}
  }} $axis] $terms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}

proc centre_of {terms} {
  set x 0
  set y 0
  foreach term $terms {
    lassign [$term getAvgXY] found term_x term_y
    incr x $term_x
    incr y $term_y
  }
  return [list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]]
}

# first size of each leaf driver, by the number of registers it drives
# the DC gates are left out until the trunk is built, because their clock pin
# takes 5.7 fF against 2.1 and the tree builder then ran their branches 25 ps short
proc leaf_master {family count} {
  if {$family eq "ICG"} {
    set name [expr {$count <= 4 ? "ICGx2" : $count <= 8 ? "ICGx4" : "ICGx5"}]
  } else {
    set name [expr {$count <= 6 ? "BUFx3" : "BUFx6f"}]
  }
  return [[ord::get_db] findMaster $name\_ASAP7_75t_L]
}

proc move_to_net {terms net} {
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
}

# clock gates copied into each group of their registers
# a gate's registers lie across much of the tile, so the gate is copied into
# every group, with the same enable, and each copy sits with its group
set gates {}
set free_terms {}
foreach term [$root_net getITerms] {
  set inst [$term getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } elseif {[$term isInputSignal] || ![$term isOutputSignal]} {
    lappend free_terms $term
  }
}
set leaf_drivers {}
set gate_copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach term [$gated_net getITerms] {
    if {![$term isOutputSignal]} {
      lappend sinks $term
    }
  }
  set groups [split_group $sinks]
  set index 0
  foreach group $groups {
    set master [leaf_master ICG [llength $group]]
    if {$index == 0} {
      set inst $gate
      $inst swapMaster $master
    } else {
      set inst [odb::dbInst_create $block $master [$gate getName]_$index]
      foreach pin {CLK ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_$index]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      move_to_net $group $net
      incr gate_copies
    }
    $inst setLocation {*}[centre_of $group]
    $inst setPlacementStatus PLACED
    lappend leaf_drivers $inst
    incr index
  }
}

# ungated registers behind a buffer of their own for each group
set free_groups 0
foreach group [split_group $free_terms] {
  set inst [odb::dbInst_create $block [leaf_master BUF [llength $group]] clkleaf_$free_groups]
  set net [odb::dbNet_create $block clkleaf_net_$free_groups]
  $net setSigType CLOCK
  [$inst findITerm A] connect $root_net
  [$inst findITerm Y] connect $net
  move_to_net $group $net
  $inst setLocation {*}[centre_of $group]
  $inst setPlacementStatus PLACED
  lappend leaf_drivers $inst
  incr free_groups
}
puts "clock groups: [llength $gates] gates, $gate_copies gate copies, $free_groups ungated groups"
detailed_placement
estimate_parasitics -placement

# the enable and scan-enable nets now reach every copy of their gate across
# the tile, up to 5 ns of slew unbuffered, so they are repaired here. the
# margin is for global route, where such nets read up to 23% slower.
repair_design -slew_margin 25
detailed_placement
estimate_parasitics -placement

# trunk to the leaf drivers
# only the root net is listed, so the leaf nets keep their one driver and every
# register stays at the same depth
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [$root_net getName] -buf_list $clock_buffers \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets
report_cts -out_file $out/reports/cts_tree.rpt

# root buffer at the clock pin
# the tree builder puts its root at the sinks' centre, which leaves the port's
# own driver on a 60 um wire, so a buffer is added at the pin to take that wire
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
set pin_y [expr {[$pin_box yMax] / double($micron) + 1.0}]
set port_net [[[$block findBTerm $clock_port] getNet] getName]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $port_net -location [list $pin_x $pin_y] \
  -buffer_name clkbuf_pin_$clock_port -net_name $clock_port\_pin
detailed_placement

# port budgets now count from the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the placement estimate reads about 15% under the extracted clock slew, so
# 45 ps here keeps the 60 ps limit at TT with margin
set clock_slew_repair_ps 45

# leaf drivers sized toward the mean arrival
# the trunk's branches end up to 20 ps apart, so each leaf driver takes the
# size whose registers arrive nearest the mean, within the slew limit. two
# passes, since the mean moves with the first.
proc leaf_sinks {inst} {
  set pins {}
  foreach term [[[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]] getNet] getITerms] {
    if {![$term isOutputSignal]} {
      lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    }
  }
  return $pins
}

proc leaf_timing {pins} {
  set sum 0.0
  set slew 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  return [list [expr {$sum / [llength $pins]}] $slew]
}

set leaf_sizes(ICG) {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx4DC ICGx5p33DC ICGx6p67DC ICGx8DC}
set leaf_sizes(BUF) {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f}
foreach pass {1 2} {
  set arrivals [lmap pin [all_registers -clock_pins] {get_property $pin arrival_max_rise}]
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set resized 0
  foreach inst $leaf_drivers {
    set pins [leaf_sinks $inst]
    set current [$inst getMaster]
    set best $current
    set best_error [expr {abs([lindex [leaf_timing $pins] 0] - $target)}]
    set family [expr {[string match ICG* [$current getName]] ? "ICG" : "BUF"}]
    foreach size $leaf_sizes($family) {
      set master [[ord::get_db] findMaster $size\_ASAP7_75t_L]
      $inst swapMaster $master
      lassign [leaf_timing $pins] arrival slew
      if {$slew <= $clock_slew_repair_ps && abs($arrival - $target) < $best_error} {
        set best $master
        set best_error [expr {abs($arrival - $target)}]
      }
    }
    $inst swapMaster $best
    if {$best ne $current} {
      incr resized
    }
  }
  puts [format "leaf sizing, pass %d: mean %.1f ps, %d drivers resized" $pass $target $resized]
}
source flow/clock_split.tcl
source flow/scan_reorder.tcl
detailed_placement
estimate_parasitics -placement

set prefix $out/reports/cts
report_clock_skew -setup -digits 1 > $prefix\_skew.rpt
report_clock_skew -hold -digits 1 >> $prefix\_skew.rpt
report_clock_latency -digits 1 > $prefix\_latency.rpt
set unrepaired [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]]

# setup, then hold at the slow corner
repair_timing -setup -skip_last_gasp
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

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
close $summary
report_clock_skew -setup -digits 1 >> $prefix\_skew.rpt
report_clock_skew -hold -digits 1 >> $prefix\_skew.rpt
report_clock_latency -digits 1 >> $prefix\_latency.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix\_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $prefix\_hold.rpt
report_design_area

write_db $out/cts.odb
