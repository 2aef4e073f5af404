# the top's clock tree stage; the tile's is flow/cts.tcl
source flow/common.tcl
open_stage $out/place.odb
read_flow_constraints
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

# the platform's clock wire is 51 ohm/um; the tree is meant for M5, which has 19
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# hold repair, with delay cells where the settings free them
proc repair_hold {} {
  if {[info exists ::hold_delay_cells]} {
    unset_dont_use [get_lib_cells $::hold_delay_cells]
  }
  set percent [expr {[info exists ::hold_buffer_percent] ? $::hold_buffer_percent : 20}]
  repair_timing -hold -hold_margin 10 -max_buffer_percent $percent
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
if {![info exists cts_late_masters]} {
  set cts_late_masters {}
}
if {![info exists cts_root_ports]} {
  set cts_root_ports [list $clock_port]
}

# clock pins of a macro: inputs whose Liberty pin is a clock
proc macro_clock_pins {master} {
  set pins {}
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property [get_lib_pins */$master/[get_property $pin lib_pin_name]] is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# hardened blocks' clock latency
# the tree builder takes the mean of the late rise and fall of the view's
# clock-tree arcs as the block's insertion delay. a view written with ideal
# clocks has those arcs but no latency in its timing arcs, so sign-off sees
# the block's registers at its pin: the tree then balances the pin itself.
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc clock_tree_arcs {lib_file pin} {
  set text [read_text $lib_file]
  set start [string first "pin(\"$pin\")" $text]
  set body [string range $text $start [string first "\n    \}\n" $text $start]]
  set found {}
  if {[regexp {capacitance : ([0-9.]+);} $body -> capacitance]} {
    dict set found capacitance $capacitance
  }
  foreach {all type rise fall} [regexp -all -inline {timing_type : (\w+_clock_tree_path);\s+cell_rise\(scalar\) \{\s+values\("([-0-9.]+)"\);\s+\}\s+cell_fall\(scalar\) \{\s+values\("([-0-9.]+)"\);} $body] {
    dict set found $type [list $rise $fall]
  }
  return $found
}

proc fastest_clock_to_output {lib_file} {
  set fastest {}
  foreach {all type body} [regexp -all -inline {timing_type : (rising_edge|falling_edge);\s+cell_rise\([^)]*\) \{\s+index_1\([^)]*\);\s+values\("([^"]+)"\)} [read_text $lib_file]] {
    foreach value [split [string map {" " ""} $body] ,] {
      if {$fastest eq "" || $value < $fastest} {
        set fastest $value
      }
    }
  }
  return $fastest
}

set insertion_args {}
set block_latency {}
foreach name $blocks {
  set lib_file build/$name/views/$name\_SS.lib
  set arcs [clock_tree_arcs $lib_file $clock_port]
  if {![dict exists $arcs max_clock_tree_path]} {
    puts "$name $clock_port has no clock-tree arcs in $lib_file"
    exit 1
  }
  lassign [dict get $arcs max_clock_tree_path] rise fall
  set latency [expr {($rise + $fall) / 2.0}]
  set fastest [fastest_clock_to_output $lib_file]
  set in_arcs [expr {$fastest ne "" && $fastest > $latency / 2}]
  if {!$in_arcs} {
    set insertion_args -no_insertion_delay
  }
  dict set block_latency $name [list $latency $fastest $in_arcs]
  puts "$name: clock-tree latency [format %.1f $latency] ps, fastest clock to output [format %.1f $fastest] ps, latency in the timing arcs: [expr {$in_arcs ? yes : no}]"
}

# blocks' clock pins that no leaf buffer can drive
# a view of a block with no tree of its own shows its whole clock net at the
# pin (691 fF for the placed tile, against 369 fF allowed for a BUFx12f). such
# a pin gets a BUFx24 beside it, and one root buffer drives those, so that the
# tree builder balances them on a tree of their own.
set block_drivers {}
foreach name $blocks {
  set capacitance [dict get [clock_tree_arcs build/$name/views/$name\_SS.lib $clock_port] capacitance]
  if {$capacitance <= $cts_block_pin_cap_max} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $name" *] -filter "lib_pin_name == $clock_port"] {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] ok x y
    set step [expr {1.5 * $micron}]
    if {$y - [$box yMin] < $step} {
      set y [expr {[$box yMin] - $step}]
    } elseif {[$box yMax] - $y < $step} {
      set y [expr {[$box yMax] + $step}]
    } elseif {$x - [$box xMin] < $step} {
      set x [expr {[$box xMin] - $step}]
    } else {
      set x [expr {[$box xMax] + $step}]
    }
    set inst_name [string map {\\ {} [ _ ] _ . _} [[$iterm getInst] getName]]
    insert_buffer -buffer_cell $cts_block_pin_driver -load_pins $pin -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name clkbuf_block_$inst_name -net_name $inst_name\_$clock_port
    lappend block_drivers [[[$iterm getNet] getFirstOutput] getInst]
  }
}

set block_root {}
if {[llength $block_drivers]} {
  set inputs {}
  set x 0
  set y 0
  foreach driver $block_drivers {
    lassign [[$driver getFirstOutput] getAvgXY] ok driver_x driver_y
    set x [expr {$x + $driver_x / double($micron) / [llength $block_drivers]}]
    set y [expr {$y + $driver_y / double($micron) / [llength $block_drivers]}]
    lappend inputs [get_pins [string map {\\ {}} [$driver getName]]/A]
  }
  insert_buffer -buffer_cell $cts_block_pin_driver -load_pins $inputs -location [list $x $y] \
    -buffer_name clkbuf_blocks -net_name block_$clock_port
  set block_root [[[[[lindex $block_drivers 0] findITerm A] getNet] getFirstOutput] getInst]
}

# SRAM clock pins off the tree
# the tree builder puts SRAMs on the hardened blocks' macro tree, which clocks
# them ahead of their registers, so they wait off the tree and join the
# register tree's nearest leaf afterwards
set late_pins {}
foreach master $cts_late_masters {
  foreach pin [macro_clock_pins $master] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend late_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
if {![info exists cts_extra_args]} {
  set cts_extra_args {}
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets {*}$insertion_args {*}$cts_extra_args
report_cts -out_file $out/reports/cts_tree.rpt

# clock nets below a net, through buffers other than skip, and whether each clocks registers
proc tree_nets {net_name {skip {}}} {
  set nets {}
  set pending [list [get_nets $net_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_full_name $cell] eq $skip} {
        continue
      } elseif {[get_property $cell is_buffer]} {
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {![get_property $cell is_macro] && [get_property $pin is_register_clock]} {
        set registers 1
      }
    }
    lappend nets [list $net $registers]
  }
  return $nets
}

proc net_driver {net} {
  return [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
}

proc distance_um {iterm pin} {
  lassign [$iterm getAvgXY] ok x y
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok other_x other_y
  return [expr {(abs($x - $other_x) + abs($y - $other_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# SRAM clock pins onto the register tree
foreach entry $late_pins {
  lassign $entry iterm net_name
  set best {}
  foreach item [tree_nets $net_name] {
    lassign $item net registers
    if {!$registers || [net_driver $net] eq ""} {
      continue
    }
    set distance [distance_um $iterm [net_driver $net]]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    puts "no register leaf below $net_name for [[$iterm getInst] getName]"
    exit 1
  }
  $iterm connect [sta::sta_to_db_net [lindex $best 1]]
}

# root buffer at each clock pin
# the tree builder puts its root at the sinks' centre, which leaves the port's
# own driver on a long wire, so a buffer is added at the pin to take that wire
set die [$block getDieArea]
foreach port $cts_root_ports {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]
  if {[$pin_box yMin] <= [$die yMin]} {
    set pin_y [expr {[$pin_box yMax] / double($micron) + 1.0}]
  } elseif {[$pin_box yMax] >= [$die yMax]} {
    set pin_y [expr {[$pin_box yMin] / double($micron) - 1.0}]
  } elseif {[$pin_box xMin] <= [$die xMin]} {
    set pin_x [expr {[$pin_box xMax] / double($micron) + 1.0}]
  } else {
    set pin_x [expr {[$pin_box xMin] / double($micron) - 1.0}]
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [[$bterm getNet] getName] -location [list $pin_x $pin_y] \
    -buffer_name clkbuf_pin_$port -net_name $port\_pin
}
detailed_placement

# port budgets now count from the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# block root tapped by arrival
# the root buffer moves to the clock net within reach whose driver's arrival,
# plus the delay from the root's input to the blocks' pins, comes nearest the
# registers' mean arrival less the blocks' own latency
proc register_mean {} {
  global clock_port
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock_port -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

if {$block_root ne ""} {
  set root_input [$block_root findITerm A]
  set root_net [get_nets [[$root_input getNet] getName]]
  set block_pins [get_pins -of_objects [get_cells -filter "ref_name == [lindex $blocks 0]" *] -filter "lib_pin_name == $clock_port"]
  lassign [dict get $block_latency [lindex $blocks 0]] latency fastest in_arcs
  set block_mean [expr {[tcl::mathop::+ {*}[lmap pin $block_pins {get_property $pin arrival_max_rise}]] / [llength $block_pins]}]
  set beyond [expr {$block_mean - [get_property [net_driver $root_net] arrival_max_rise]}]
  set target [expr {[register_mean] - ($in_arcs ? $latency : 0.0) - $beyond}]
  set best {}
  foreach item [tree_nets [[[$block findBTerm $clock_port] getNet] getName] [$block_root getName]] {
    set driver [net_driver [lindex $item 0]]
    if {$driver eq "" || [distance_um $root_input $driver] > $cts_tap_reach} {
      continue
    }
    set error [expr {abs([get_property $driver arrival_max_rise] - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error [lindex $item 0]]
    }
  }
  if {$best eq ""} {
    puts "no clock net within $cts_tap_reach um of the block root"
    exit 1
  }
  $root_input disconnect
  $root_input connect [sta::sta_to_db_net [lindex $best 1]]
  puts "block root tapped on [get_full_name [lindex $best 1]], [format %.1f [lindex $best 0]] ps from its target"
  estimate_parasitics -placement

  # register tree delayed to the blocks
  # where even the earliest tap leaves the blocks late, buffers go in front of
  # the rest of the tree at the tap, one at a time, until the blocks' pins
  # (with their own latency) meet the registers' mean
  set tap_net [lindex $best 1]
  set delay_stages 0
  while {$delay_stages < $cts_max_delay_stages} {
    set block_mean [expr {[tcl::mathop::+ {*}[lmap pin $block_pins {get_property $pin arrival_max_rise}]] / [llength $block_pins]}]
    set late [expr {$block_mean + ($in_arcs ? $latency : 0.0) - [register_mean]}]
    if {$late < $cts_delay_stage / 2} {
      break
    }
    set loads {}
    foreach pin [get_pins -of_objects $tap_net -filter "direction == input"] {
      if {[get_full_name [get_cells -of_objects $pin]] ne [$block_root getName]} {
        lappend loads $pin
      }
    }
    lassign [[sta::sta_to_db_pin [lindex $loads 0]] getAvgXY] ok x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name clkbuf_delay_$delay_stages -net_name $clock_port\_delay_$delay_stages
    set tap_net [get_nets -of_objects [lindex $loads 0]]
    incr delay_stages
    estimate_parasitics -placement
  }
  puts "register tree delayed by $delay_stages buffers, blocks [format %.1f $late] ps from the registers' mean"
  detailed_placement
  estimate_parasitics -placement
}

# late rising arrival at the SS corner: registers, blocks and late macros
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    lappend times [get_property $pin arrival_max_rise]
  }
  return $times
}

proc balance_report {} {
  global blocks block_latency cts_late_masters clock_port
  set lines {}
  set registers {}
  foreach pin [all_registers -clock $clock_port -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend registers $pin
    }
  }
  set times [arrivals $registers]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend lines [format "register_arrival_ps %.1f %.1f %.1f" [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  foreach name $blocks {
    lassign [dict get $block_latency $name] latency fastest in_arcs
    set times [arrivals [get_pins -of_objects [get_cells -filter "ref_name == $name" *] -filter "lib_pin_name == $clock_port"]]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set inside [expr {$in_arcs ? $latency : 0.0}]
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $inside - $mean}]
    lappend lines [format "%s_view_latency_ps %.1f" $name $latency]
    lappend lines [format "%s_latency_used_ps %.1f" $name $inside]
    lappend lines [format "%s_pin_arrival_ps %.1f %.1f" $name $low $high]
    lappend lines [format "%s_pin_skew_ps %.1f" $name [expr {$high - $low}]]
    lappend lines [format "%s_offset_ps %.1f" $name $offset]
  }
  foreach master $cts_late_masters {
    set times [arrivals [macro_clock_pins $master]]
    lappend lines [format "%s_arrival_ps %.1f %.1f" $master [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $lines
}

# long clock leaf nets split as in the tile, 45 ps at the placement estimate
# for the 60 ps limit at TT
set clock_slew_repair_ps 45
source flow/clock_split.tcl
detailed_placement
estimate_parasitics -placement

set prefix $out/reports/cts
report_clock_skew -setup -digits 1 > $prefix\_skew.rpt
report_clock_skew -hold -digits 1 >> $prefix\_skew.rpt
report_clock_latency -digits 1 > $prefix\_latency.rpt
set unrepaired [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]]
set tree_balance [balance_report]

# slew and wire length on the long top nets, then setup, then hold at the slow corner
repair_design
repair_timing -setup -skip_last_gasp
set cells_before [llength [$block getInsts]]
repair_hold
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# standard cells only, taps and fill left out
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  return $area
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
puts $summary "cell_area_um2 [format %.0f [standard_cell_area]]"
puts $summary "late_clock_pins [llength $late_pins]"
foreach line $tree_balance {
  puts $summary $line
}
close $summary
report_clock_skew -setup -digits 1 >> $prefix\_skew.rpt
report_clock_skew -hold -digits 1 >> $prefix\_skew.rpt
report_clock_latency -digits 1 >> $prefix\_latency.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix\_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $prefix\_hold.rpt
report_design_area

write_db $out/cts.odb
