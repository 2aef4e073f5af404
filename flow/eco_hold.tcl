# ECO round on the routed top, hold session: bring each endpoint short of the
# hold margin at FF up to it by threshold swaps in the clock tree of its
# capturing cell, so that no wire changes and nothing is routed again.
#
# every cell on a data path that is short of hold is LVT already after the
# repair session (top-r13: two HB4xp67, INVx1, BUFx2 and a delay buffer in
# front of an SRAM's write data, an inverter and a delay buffer in front of a
# tile's load bus), and the flow reads no slower flavour, so the data path
# cannot be slowed without a new cell and a route. the clock tree is built of
# LVT buffers (top_cts.tcl), so the capture clock can come earlier instead:
# each clock cell on the capture clock's path that the launch clock's path
# does not share is tried alone on its SLVT twin. that moves the capture edge
# of every cell below it, so a swap also costs setup on the paths into those
# cells and hold on the paths out of them; each trial is therefore timed on
# the whole design, and the one kept, per endpoint and pass, is the trial
# that lowers the round's hold shortfall (the sum over endpoints of what each
# lacks of the margin) most while setup at SS stays at or above its floor and
# no endpoint's hold falls below the lower of zero and the worst before the
# trial.
#
# the session reads route.odb in its folder and the parasitics of
# eco_extract.tcl (run just before, as for eco_vt.tcl); ECO_HOLD_SWAPS names
# swap lists already made on that database's copy downstream (eco_apply.py),
# which are made here first; ECO_HOLD_KEEP lists globs of cells that stay as
# they are (the tiles' own clock tree, which eco_clock_pins.tcl balances).
# the swaps go to eco_hold_swaps.txt for eco_apply.py, the figures to
# reports/eco_hold.txt. the session has no stop for a miss that it cannot
# mend: eco_check.tcl, next, stops on any negative slack.
source flow/common.tcl
set spef $out/eco_vt.spef
if {![file exists $spef]} {
  error "eco_hold: no $spef; eco_extract.tcl writes it"
}
open_stage $out/route.odb {SS FF}
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1

# the port budgets refer to the register nearest the clock's mean arrival
# (at_mean_arrival in the SDC), which the SDC chooses when it is read, so a
# swap in the clock tree is timed right only with the constraints read again:
# timed without, 29 trial swaps on tile-r8's routed tile read setup +12.8 ps
# and hold +5.1 ps in the session against +17.3 ps and +2.8 ps in a new
# session on the swapped database, and +17.3 ps and +2.8 ps once read again.
# reading them took about a minute there, so each trial is timed without it,
# which is right for the paths between registers and macros, and the chosen
# swap is timed again with them read
proc retime {} {
  read_flow_constraints
  set_propagated_clock [all_clocks]
}
retime
set block [ord::get_db_block]
set db [ord::get_db]

# hold margin at FF, as the plan's (eco.tcl), and the floor of setup at SS,
# as the threshold session's margin (eco_vt.tcl), in ps
# (ECO_HOLD_MARGIN serves trial runs only; the make file sets none)
set hold_margin_ps [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3.0}]
set setup_floor_ps 3.0
set max_passes 30
set keep [expr {[info exists ::env(ECO_HOLD_KEEP)] ? $::env(ECO_HOLD_KEEP) : ""}]

proc twin {master_name} {
  if {[regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} twin]} {
    return $twin
  }
  return ""
}

# swaps made downstream already
set made_before 0
if {[info exists ::env(ECO_HOLD_SWAPS)]} {
  foreach path $::env(ECO_HOLD_SWAPS) {
    if {![file exists $path]} {
      error "eco_hold: no swap list $path"
    }
    foreach line [split [string trim [read [open $path]]] \n] {
      if {$line eq ""} {
        continue
      }
      if {[llength $line] != 2} {
        error "eco_hold: unparsed line in $path: $line"
      }
      lassign $line name master
      set inst [$block findInst $name]
      set new_master [$db findMaster $master]
      if {$inst eq "NULL" || $new_master eq "NULL"} {
        error "eco_hold: no instance $name or no master $master ($path)"
      }
      $inst swapMaster $new_master
      incr made_before
    }
  }
  retime
}

# worst slack from the path search (the timer's cached figure went stale
# after swaps on top-r6, eco_vt.tcl)
proc wns {min_max} {
  set worst ""
  foreach end [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# endpoints short of the hold margin: a list of {pin slack path}, worst
# first. a path object serves only until the next swap, which retimes the
# design; the pass reads its endpoint's path from it before any trial, so
# that no pin is looked up by a name whose brackets a pattern would read
proc short_ends {} {
  set ends {}
  foreach end [find_timing_paths -path_delay min -slack_max $::hold_margin_ps \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack] $end]
  }
  return $ends
}

proc shortfall {ends} {
  set total 0.0
  foreach entry $ends {
    set total [expr {$total + $::hold_margin_ps - [lindex $entry 1]}]
  }
  return $total
}

# the cells that drive a clock pin, from the pin up to the clock's source:
# through a buffer's or inverter's input, or a clock gate's CLK
proc clock_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [lsearch -exact $cells $inst] >= 0} {
      break
    }
    lappend cells $inst
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set inputs {}
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend inputs $term
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
  }
  return $cells
}

proc db_pin {pin} {
  return [sta::sta_to_db_pin $pin]
}

# the capture clock's own cells for an endpoint: those on the capture clock's
# path that the launch clock's path does not share
proc candidates {end} {
  set capture_pin [get_property $end endpoint_clock_pin]
  if {$capture_pin eq ""} {
    return {}
  }
  set capture [clock_cells [db_pin $capture_pin]]
  set launch {}
  set start [get_property $end startpoint]
  set start_iterm [db_pin $start]
  if {$start_iterm ne "NULL"} {
    set start_inst [$start_iterm getInst]
    set clock_term [$start_inst findITerm CLK]
    if {$clock_term ne "NULL"} {
      set launch [clock_cells $clock_term]
    } elseif {[[$start_inst getMaster] isBlock]} {
      # a block's output: launched from the block's clock pin
      foreach term [$start_inst getITerms] {
        set lib_pin [get_lib_pins -quiet */[[$start_inst getMaster] getName]/[[$term getMTerm] getName]]
        if {[llength $lib_pin] == 1 && [get_property $lib_pin is_clock]} {
          set launch [clock_cells $term]
        }
      }
    } elseif {[$start_iterm isOutputSignal] == 0} {
      set launch [clock_cells $start_iterm]
    }
  }
  set own {}
  foreach inst $capture {
    if {[lsearch -exact $launch $inst] < 0} {
      lappend own $inst
    }
  }
  return $own
}

set report [open $out/reports/eco_hold.txt w]
set ends [short_ends]
set setup_before [wns max]
set hold_before [wns min]
set line "before setup_wns_ps [format %.1f $setup_before] hold_wns_ps [format %.1f $hold_before] short_endpoints [llength $ends] shortfall_ps [format %.1f [shortfall $ends]] swaps_read $made_before"
puts $report $line
puts "eco_hold: $line"
set setup_floor [expr {min($setup_floor_ps, $setup_before)}]

set swaps {}
set given_up [dict create]
set refused [dict create]
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set ends [short_ends]
  set target ""
  foreach entry $ends {
    if {![dict exists $given_up [lindex $entry 0]]} {
      set target $entry
      break
    }
  }
  if {$target eq ""} {
    break
  }
  lassign $target pin_name slack end
  set cells [candidates $end]
  set base_shortfall [shortfall $ends]
  set base_worst [wns min]
  set hold_floor [expr {min(0.0, $base_worst)}]
  set best ""
  set best_shortfall $base_shortfall
  foreach inst $cells {
    set kept 0
    foreach pattern $keep {
      if {[string match $pattern [$inst getName]]} {
        set kept 1
      }
    }
    if {$kept || [dict exists $refused [$inst getName]]} {
      continue
    }
    set old [[$inst getMaster] getName]
    set new [twin $old]
    if {$new eq ""} {
      continue
    }
    set new_master [$db findMaster $new]
    if {$new_master eq "NULL"} {
      error "eco_hold: no twin $new of [$inst getName]"
    }
    $inst swapMaster $new_master
    set trial_ends [short_ends]
    set trial_shortfall [shortfall $trial_ends]
    set trial_worst [expr {[llength $trial_ends] ? [lindex $trial_ends 0 1] : $::hold_margin_ps}]
    set trial_setup [wns max]
    $inst swapMaster [$db findMaster $old]
    set verdict ""
    if {$trial_setup < $setup_floor} {
      set verdict "setup [format %.2f $trial_setup] ps"
    } elseif {$trial_worst < $hold_floor} {
      set verdict "hold [format %.2f $trial_worst] ps"
    } elseif {$trial_shortfall < $best_shortfall - 0.05} {
      set best $inst
      set best_new $new
      set best_shortfall $trial_shortfall
    }
    puts $report "  try [$inst getName] $new: shortfall [format %.2f $trial_shortfall] ps, worst hold [format %.2f $trial_worst] ps, setup [format %.2f $trial_setup] ps $verdict"
  }
  if {$best eq ""} {
    dict set given_up $pin_name 1
    puts $report "pass $pass $pin_name hold [format %.2f $slack] ps: no swap of [llength $cells] clock cells helps"
    continue
  }
  # the chosen swap, timed with the constraints read again, is kept only if
  # it still meets the floors and lowers the shortfall
  set old [[$best getMaster] getName]
  $best swapMaster [$db findMaster $best_new]
  retime
  set kept_ends [short_ends]
  set kept_shortfall [shortfall $kept_ends]
  set kept_worst [expr {[llength $kept_ends] ? [lindex $kept_ends 0 1] : $::hold_margin_ps}]
  set kept_setup [wns max]
  set figures "shortfall [format %.2f $base_shortfall] to [format %.2f $kept_shortfall] ps (trial [format %.2f $best_shortfall]), worst hold [format %.2f $kept_worst] ps, setup [format %.2f $kept_setup] ps"
  if {$kept_setup < $setup_floor || $kept_worst < $hold_floor || $kept_shortfall >= $base_shortfall - 0.05} {
    $best swapMaster [$db findMaster $old]
    retime
    dict set refused [$best getName] 1
    puts $report "pass $pass $pin_name hold [format %.2f $slack] ps: swap [$best getName] $old $best_new undone on the constraints read again, $figures"
    continue
  }
  lappend swaps [list [$best getName] $best_new]
  puts $report "pass $pass $pin_name hold [format %.2f $slack] ps: swap [$best getName] $old $best_new, $figures"
  puts "eco_hold: pass $pass, $pin_name at [format %.2f $slack] ps, swap [$best getName]"
}

set ends [short_ends]
set line "after setup_wns_ps [format %.1f [wns max]] hold_wns_ps [format %.1f [wns min]] short_endpoints [llength $ends] shortfall_ps [format %.1f [shortfall $ends]] swaps [llength $swaps]"
puts $report $line
foreach entry $ends {
  puts $report "short [lindex $entry 0] [format %.2f [lindex $entry 1]]"
}
close $report
puts "eco_hold: $line"

set list [open $out/eco_hold_swaps.txt w]
foreach swap $swaps {
  puts $list [join $swap " "]
}
close $list
