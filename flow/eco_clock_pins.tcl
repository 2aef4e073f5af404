# ECO round on the routed top, tile clock pins: bring the clock arrivals at
# neighbouring tiles' clock pins within the skew that the tile's west-port
# hold budget assumes (10 ps at SS, doc/integration.rst), by threshold swaps
# in the tiles' own clock tree (the clktile_* buffers of top_cts.tcl).
#
# top_cts.tcl builds that tree symmetric, and the placement estimate reads the
# pins within 2.4 ps; the routed wires are not symmetric. on rel-2 the branch
# from clktile_tcl_tile_1 to clktile_tcl_tile_1_0 took 37.6 ps of wire delay
# where its three twins took 25.8 to 28.3 ps (17 um of M4 on that net, 7 um on
# its western twin), and the detailed route put tiles 4 and 5 10.7 ps behind
# tile 3, the repair session's reroute 18.2 ps. a swap keeps every wire in
# place, as in eco_vt.tcl.
#
# each pass tries every LVT buffer of the tree on its SLVT twin, keeps the one
# swap that narrows the worst step between neighbours most without taking the
# setup slack at SS below its floor, and stops when the worst step is within
# the target or no swap narrows it. the step is read on the late rising
# arrival at SS, as scripts/flat_timing.tcl reads it. hold at FF, which a
# swap in the clock tree moves as well, is judged by eco_check.tcl next.
#
# the parasitics come from eco_extract.tcl, run just before; the swaps are
# listed in eco_clock_swaps.txt and made by eco_apply.py on the routed
# database. the session stops if the worst step is still over the limit.
source flow/common.tcl
set spef $out/eco_vt.spef
if {![file exists $spef]} {
  error "eco_clock_pins: no $spef; eco_extract.tcl writes it"
}
open_stage $out/route.odb SS
read_spef $spef
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# the limit between neighbours' clock pins and the target of the swaps, in ps:
# 3 ps inside the limit, the margin the round keeps on setup
# (ECO_CLOCK_STEP_LIMIT and ECO_CLOCK_STEP_TARGET serve trial runs only; the
# make file sets neither)
set step_limit_ps [expr {[info exists ::env(ECO_CLOCK_STEP_LIMIT)] ? $::env(ECO_CLOCK_STEP_LIMIT) : 10.0}]
set step_target_ps [expr {[info exists ::env(ECO_CLOCK_STEP_TARGET)] ? $::env(ECO_CLOCK_STEP_TARGET) : 7.0}]

# tiles' clock pins, west to east
set tile_pins {}
foreach name $blocks {
  foreach cell [get_cells -quiet -filter "ref_name == $name" *] {
    set pin [get_pins [get_full_name $cell]/$clock_port]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    lappend tile_pins [list $x $pin [get_full_name $cell]]
  }
}
set tile_pins [lsort -integer -index 0 $tile_pins]
if {[llength $tile_pins] < 2} {
  error "eco_clock_pins: fewer than two tiles"
}

proc arrivals {} {
  set values {}
  foreach entry $::tile_pins {
    set arrival [get_property [lindex $entry 1] arrival_max_rise]
    if {abs($arrival) > 1e6} {
      error "eco_clock_pins: no clock reaches [get_full_name [lindex $entry 1]]"
    }
    lappend values $arrival
  }
  return $values
}

# the worst step between neighbours, and where it is
proc worst_step {} {
  set values [arrivals]
  set worst 0.0
  set where ""
  for {set i 1} {$i < [llength $values]} {incr i} {
    set step [expr {abs([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
    if {$step > $worst} {
      set worst $step
      set where "[lindex $::tile_pins [expr {$i - 1}] 2] to [lindex $::tile_pins $i 2]"
    }
  }
  return [list $worst $where]
}

proc wns {} {
  set worst ""
  foreach end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc twin {master_name} {
  if {[regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} twin]} {
    return $twin
  }
  return ""
}

proc pin_line {} {
  set line ""
  foreach entry $::tile_pins value [arrivals] {
    append line [format " %s %.1f" [lindex $entry 2] $value]
  }
  return [string trim $line]
}

# the tree's buffers that can still be swapped
set candidates {}
foreach cell [lsort [lmap cell [get_cells -quiet clktile_*] {get_full_name $cell}]] {
  set inst [$::block findInst $cell]
  if {$inst ne "NULL" && [twin [[$inst getMaster] getName]] ne ""} {
    lappend candidates $inst
  }
}
if {[llength $candidates] == 0} {
  error "eco_clock_pins: no buffer of the tiles' tree found (clktile_*)"
}

# setup may not fall below zero, or below its value before the round if that
# was already negative
set setup_floor_ps [expr {min(0.0, [wns])}]

set report [open $out/reports/eco_clock_pins.txt w]
lassign [worst_step] step where
set line "before worst_step_ps [format %.1f $step] ($where) setup_wns_ps [format %.1f [wns]]"
puts $report $line
puts $report "pins [pin_line]"
puts "eco_clock_pins: $line"

set swaps {}
set pass 0
while {$step > $step_target_ps} {
  incr pass
  set best ""
  set best_step $step
  foreach inst $candidates {
    set old [[$inst getMaster] getName]
    set new [twin $old]
    if {$new eq ""} {
      continue
    }
    $inst swapMaster [$db findMaster $new]
    set trial [lindex [worst_step] 0]
    set slack [wns]
    $inst swapMaster [$db findMaster $old]
    if {$slack >= $setup_floor_ps && $trial < $best_step - 0.05} {
      set best $inst
      set best_step $trial
    }
  }
  if {$best eq ""} {
    puts $report "pass $pass: no swap narrows the worst step"
    break
  }
  set old [[$best getMaster] getName]
  set new [twin $old]
  set new_master [$db findMaster $new]
  if {$new_master eq "NULL"} {
    error "eco_clock_pins: no twin $new of [$best getName]"
  }
  $best swapMaster $new_master
  lappend swaps [list [$best getName] $new]
  lassign [worst_step] step where
  set line "pass $pass: swap [$best getName] $old $new, worst step [format %.1f $step] ps ($where)"
  puts $report $line
  puts "eco_clock_pins: $line"
}

set line "after worst_step_ps [format %.1f $step] ($where) setup_wns_ps [format %.1f [wns]] swaps [llength $swaps]"
puts $report $line
puts $report "pins [pin_line]"
close $report
puts "eco_clock_pins: $line"

set list [open $out/eco_clock_swaps.txt w]
foreach swap $swaps {
  puts $list [join $swap " "]
}
close $list

if {$step > $step_limit_ps} {
  error "eco_clock_pins: neighbouring tiles' clock pins still [format %.1f $step] ps apart, over $step_limit_ps ps"
}
