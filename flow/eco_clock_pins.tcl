# ECO round on the routed top, tile clock pins: bring the clock arrivals at
# neighbouring tiles' clock pins within the skew that the tile's west-port
# hold budget assumes (10 ps at every corner, doc/integration.rst), by
# threshold swaps in the tiles' own clock tree (the clktile_* buffers of
# top_cts.tcl).
#
# top_cts.tcl builds that tree symmetric, and the placement estimate reads the
# pins within 2.4 ps; the routed wires are not symmetric. on rel-2 the branch
# from clktile_tcl_tile_1 to clktile_tcl_tile_1_0 took 37.6 ps of wire delay
# where its three twins took 25.8 to 28.3 ps (17 um of M4 on that net, 7 um on
# its western twin), and the detailed route put tiles 4 and 5 10.7 ps behind
# tile 3, the repair session's reroute 18.2 ps. a swap keeps every wire in
# place, as in eco_vt.tcl.
#
# a swap gains less at TT and FF than at SS while the wires' mismatch stays, so
# the steps are read at SS, TT and FF: rel-2's one swap chosen at SS alone
# left 6.7 ps at SS, 9.2 ps at TT and 11.4 ps at FF. each corner is timed in
# a session of its own (one corner's libraries loaded), which reads the swaps
# chosen so far, makes them, and lists the tile pins' late rising arrivals,
# as scripts/flat_timing.tcl reads them, with each remaining LVT buffer of
# the tree tried alone on its SLVT twin (and the setup slack at SS). this
# session then keeps the swap that lowers the steps' excess over the target,
# summed over neighbours and the three corners, most without taking setup at
# SS below its floor, and goes on until no step is over the target or no
# swap lowers the excess. hold, which a swap in the clock tree moves as well,
# is mended by eco_hold.tcl and judged by eco_check.tcl next.
#
# the parasitics come from eco_extract.tcl, run just before (one set of RC
# figures for every corner, as in eco_vt.tcl); the swaps are listed in
# eco_clock_swaps.txt and made by eco_apply.py on the routed database. the
# stage stops if the worst step is still over the limit.
set self [info script]
source flow/common.tcl
set spef $out/eco_vt.spef
if {![file exists $spef]} {
  error "eco_clock_pins: no $spef; eco_extract.tcl writes it"
}

proc twin {master_name} {
  if {[regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} twin]} {
    return $twin
  }
  return ""
}

# one corner's session
if {[info exists ::env(ECO_CLOCK_CORNER)]} {
  set corner $::env(ECO_CLOCK_CORNER)
  open_stage $out/route.odb $corner
  read_spef $spef
  set ::clock_tree_built 1
  read_flow_constraints
  set_propagated_clock [all_clocks]
  set db [ord::get_db]
  set block [ord::get_db_block]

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
      lappend values [format %.2f $arrival]
    }
    return $values
  }

  proc wns {} {
    if {$::corner ne "SS"} {
      return "-"
    }
    set worst ""
    foreach end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    return [format %.2f $worst]
  }

  # the swaps chosen so far
  set chosen {}
  set file [open $out/eco_clock_chosen.txt]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line name master
    set inst [$block findInst $name]
    set new_master [$db findMaster $master]
    if {$inst eq "NULL" || $new_master eq "NULL"} {
      error "eco_clock_pins: no instance $name or no master $master"
    }
    $inst swapMaster $new_master
    lappend chosen $name
  }
  close $file

  set result [open $out/eco_clock_$corner.txt w]
  puts $result "tiles [lmap entry $tile_pins {lindex $entry 2}]"
  puts $result "base [wns] [arrivals]"
  set tried 0
  foreach cell [lsort [lmap cell [get_cells -quiet clktile_*] {get_full_name $cell}]] {
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || $cell in $chosen} {
      continue
    }
    set old [[$inst getMaster] getName]
    set new [twin $old]
    if {$new eq ""} {
      continue
    }
    set new_master [$db findMaster $new]
    if {$new_master eq "NULL"} {
      error "eco_clock_pins: no twin $new of $cell"
    }
    $inst swapMaster $new_master
    puts $result "try $cell $new [wns] [arrivals]"
    $inst swapMaster [$db findMaster $old]
    incr tried
  }
  puts $result "tried $tried"
  close $result
  exit 0
}

# the limit between neighbours' clock pins and the target of the swaps, in ps:
# 3 ps inside the limit, the margin the round keeps on setup
# (ECO_CLOCK_STEP_LIMIT and ECO_CLOCK_STEP_TARGET serve trial runs only; the
# make file sets neither)
set step_limit_ps [expr {[info exists ::env(ECO_CLOCK_STEP_LIMIT)] ? $::env(ECO_CLOCK_STEP_LIMIT) : 10.0}]
set step_target_ps [expr {[info exists ::env(ECO_CLOCK_STEP_TARGET)] ? $::env(ECO_CLOCK_STEP_TARGET) : 7.0}]
set corners {SS TT FF}
set max_passes 10

# the worst step between neighbours of a list of arrivals, and where
proc worst_step {tiles values} {
  set worst 0.0
  set where ""
  for {set i 1} {$i < [llength $values]} {incr i} {
    set step [expr {abs([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
    if {$step > $worst} {
      set worst $step
      set where "[lindex $tiles [expr {$i - 1}]] to [lindex $tiles $i]"
    }
  }
  return [list $worst $where]
}

# every corner's session on the swaps chosen so far; returns a dict of
# corner -> {tiles, base {wns arrivals}, try {cell -> {master wns arrivals}}}
proc measure {chosen} {
  global out corners
  set file [open $out/eco_clock_chosen.txt w]
  foreach swap $chosen {
    puts $file [join $swap " "]
  }
  close $file
  set result [dict create]
  foreach corner $corners {
    file delete $out/eco_clock_$corner.txt
    set ::env(ECO_CLOCK_CORNER) $corner
    set failed [catch {exec openroad -no_splash -exit $::self > $out/eco_clock_$corner.log 2>@1}]
    unset ::env(ECO_CLOCK_CORNER)
    if {$failed} {
      error "eco_clock_pins: the $corner session failed, see $out/eco_clock_$corner.log"
    }
    set tries [dict create]
    set tiles {}
    set base {}
    set tried ""
    set file [open $out/eco_clock_$corner.txt]
    foreach line [split [string trim [read $file]] \n] {
      if {[regexp {^tiles (.+)$} $line -> names]} {
        set tiles $names
      } elseif {[regexp {^base (\S+) (.+)$} $line -> wns values]} {
        set base [list $wns $values]
      } elseif {[regexp {^try (\S+) (\S+) (\S+) (.+)$} $line -> cell master wns values]} {
        dict set tries $cell [list $master $wns $values]
      } elseif {[regexp {^tried (\d+)$} $line -> tried]} {
      } else {
        close $file
        error "eco_clock_pins: unparsed line in $out/eco_clock_$corner.txt: $line"
      }
    }
    close $file
    if {$tiles eq "" || $base eq "" || $tried ne [dict size $tries]} {
      error "eco_clock_pins: $out/eco_clock_$corner.txt is incomplete"
    }
    dict set result $corner [list $tiles $base $tries]
  }
  return $result
}

# the worst step over the corners, from each corner's arrivals
proc corner_worst {measured key} {
  set worst 0.0
  set where ""
  foreach corner $::corners {
    lassign [dict get $measured $corner] tiles base tries
    if {$key eq ""} {
      set values [lindex $base 1]
    } else {
      set values [lindex [dict get $tries $key] 2]
    }
    lassign [worst_step $tiles $values] step place
    if {$step > $worst} {
      set worst $step
      set where "$corner, $place"
    }
  }
  return [list $worst $where]
}

# the steps' excess over the target, summed over neighbours and corners
proc corner_excess {measured key} {
  set excess 0.0
  foreach corner $::corners {
    lassign [dict get $measured $corner] tiles base tries
    if {$key eq ""} {
      set values [lindex $base 1]
    } else {
      set values [lindex [dict get $tries $key] 2]
    }
    for {set i 1} {$i < [llength $values]} {incr i} {
      set step [expr {abs([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
      set excess [expr {$excess + max(0.0, $step - $::step_target_ps)}]
    }
  }
  return $excess
}

proc pins_lines {measured} {
  set lines {}
  foreach corner $::corners {
    lassign [dict get $measured $corner] tiles base tries
    set line "pins $corner"
    foreach tile $tiles value [lindex $base 1] {
      append line [format " %s %.1f" $tile $value]
    }
    lappend lines $line
  }
  return $lines
}

set report [open $out/reports/eco_clock_pins.txt w]
proc say {line} {
  puts $::report $line
  puts "eco_clock_pins: $line"
}

set chosen {}
set measured [measure $chosen]
lassign [corner_worst $measured ""] step where
set setup [lindex [dict get $measured SS] 1 0]
# setup may not fall below zero, or below its value before the stage if that
# was already negative
set setup_floor [expr {min(0.0, $setup)}]
say "before worst_step_ps [format %.1f $step] ($where) setup_wns_ps [format %.1f $setup]"
foreach line [pins_lines $measured] {
  say $line
}

# each pass keeps the swap that lowers the steps' excess over the target
# most, summed over neighbours and corners. a swap can narrow one step only
# by widening the next one: on top-r14, with tiles 0 and 1 about 13 ps ahead
# of tiles 2 and 3 and those 11 ps ahead of tiles 4 to 7 (FF), a swap on the
# branch of tiles 2 and 3 narrowed the worst step and widened the next to
# 14 ps, so a choice by the worst step alone stopped at 12.8 ps where a
# swap on the eastern branch first and then on that one narrows both
set excess [corner_excess $measured ""]
set pass 0
while {$excess > 0.0 && $pass < $max_passes} {
  incr pass
  set best ""
  set best_excess [expr {$excess - 0.05}]
  foreach cell [lsort [dict keys [lindex [dict get $measured SS] 2]]] {
    set trial [corner_excess $measured $cell]
    set slack [lindex [dict get [lindex [dict get $measured SS] 2] $cell] 1]
    if {$slack >= $setup_floor && $trial < $best_excess} {
      set best $cell
      set best_excess $trial
    }
  }
  if {$best eq ""} {
    say "pass $pass: no swap lowers the steps' excess over the target"
    break
  }
  set master [lindex [dict get [lindex [dict get $measured SS] 2] $best] 0]
  lappend chosen [list $best $master]
  set measured [measure $chosen]
  lassign [corner_worst $measured ""] step where
  set excess [corner_excess $measured ""]
  set setup [lindex [dict get $measured SS] 1 0]
  say "pass $pass: swap $best to $master, worst step [format %.1f $step] ps ($where), excess [format %.1f $excess] ps, setup [format %.1f $setup] ps"
}

say "after worst_step_ps [format %.1f $step] ($where) setup_wns_ps [format %.1f $setup] swaps [llength $chosen]"
foreach line [pins_lines $measured] {
  say $line
}
close $report

set list [open $out/eco_clock_swaps.txt w]
foreach swap $chosen {
  puts $list [join $swap " "]
}
close $list

if {$step > $step_limit_ps} {
  error "eco_clock_pins: neighbouring tiles' clock pins still [format %.1f $step] ps apart, over $step_limit_ps ps"
}
