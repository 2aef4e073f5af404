# ECO round on the routed database, threshold session: time the extracted
# wires at SS and FF and, on each path short of the setup margin at SS, give
# the slowest LVT cell its SLVT twin, one cell a path a pass, until every path
# meets the margin or no path has a cell left to swap. the flavours of a cell
# share one layout apart from the threshold implant, so no cell moves and no
# wire changes. a swap that takes the cell's output below the hold floor at FF
# is undone, and the cell is not tried again.
#
# the parasitics come from eco_extract.tcl, run just before. extraction drops
# the router's patches from the session's database, so this session only
# finds and checks the swaps and lists them (eco_swaps.txt); eco_apply.py
# makes them on the routed database as the router wrote it.
#
# the session has no stop of its own: the next session of the round (eco.tcl)
# reads the swapped database and stops on negative setup slack, and the last
# (eco_check.tcl) on negative setup or hold slack.
source flow/common.tcl
set spef $out/eco_vt.spef
if {![file exists $spef]} {
  error "eco_vt: no $spef; eco_extract.tcl writes it"
}
open_stage $out/route.odb {SS FF}
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# setup slack that every path is brought to at SS, in ps (ECO_SETUP_MARGIN
# serves trial runs only; the make file sets none), and the most paths read
# in one pass
set setup_margin_ps [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 3.0}]
set paths_per_pass 300
set max_passes 60

# figures from the path search: after a swap, the timer's cached worst slack
# read -683 ps on top-r6 where its worst path had -36.8 ps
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

proc tns {} {
  set total 0.0
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $end slack]}]
  }
  return $total
}

# hold may not fall below zero, or below its value before the round if that
# was already negative (the later hold stage of the round mends it)
set hold_floor_ps [expr {min(0.0, [wns min])}]

set report [open $out/reports/eco_vt.txt w]
set line "before setup_wns_ps [format %.1f [wns max]] setup_tns_ps [format %.1f [tns]] hold_wns_ps [format %.1f [wns min]]"
puts $report $line
puts "eco_vt: $line"

# the name of a master's SLVT twin, or nothing for an SLVT master
proc twin {master_name} {
  if {[regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} twin]} {
    return $twin
  }
  return ""
}

set tried [dict create]
set swaps {}
set pass 0
while {$pass < $max_passes} {
  incr pass
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin_ps \
    -group_path_count $paths_per_pass -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  # the points of every short path are read before the first swap, since a
  # swap retimes the design and leaves the path objects stale
  set candidates {}
  foreach end $ends {
    # the slowest cell of the path that can still be swapped: a stage's delay
    # is the arrival at its output less the arrival at the point before it
    set cells {}
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set iterm [sta::sta_to_db_pin $pin]
      if {$previous ne "" && $iterm ne "NULL" && [$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE"} {
          lappend cells [list $inst $pin [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
    lappend candidates $cells
  }
  set made 0
  foreach cells $candidates {
    set best ""
    set best_delay -1.0
    foreach cell $cells {
      lassign $cell inst pin delay
      if {![dict exists $tried [$inst getName]] && $delay > $best_delay} {
        set best $inst
        set best_pin $pin
        set best_delay $delay
      }
    }
    if {$best eq ""} {
      continue
    }
    set name [$best getName]
    dict set tried $name 1
    set old [[$best getMaster] getName]
    set new [twin $old]
    if {$new eq ""} {
      # already SLVT: nothing to swap on this cell
      continue
    }
    set new_master [$db findMaster $new]
    if {$new_master eq "NULL"} {
      puts $report "no twin $name $old"
      continue
    }
    $best swapMaster $new_master
    # undo a swap that takes a path through the cell below the hold floor
    set hold_paths [find_timing_paths -path_delay min -through $best_pin -group_path_count 1]
    set slack [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : "INF"}]
    if {$slack ne "INF" && $slack < $hold_floor_ps} {
      $best swapMaster [$db findMaster $old]
      puts $report "undone $name $old $new: hold below [format %.1f $hold_floor_ps] ps"
      continue
    }
    lappend swaps [list $name $new]
    puts $report "swap $name $old $new"
    incr made
  }
  puts "eco_vt: pass $pass, [llength $ends] paths under the margin, $made swaps, setup [format %.1f [wns max]] ps"
  if {$made == 0} {
    # every cell of every short path has been tried
    set all_tried 1
    foreach cells $candidates {
      foreach cell $cells {
        if {![dict exists $tried [[lindex $cell 0] getName]]} {
          set all_tried 0
        }
      }
    }
    if {$all_tried} {
      break
    }
  }
}

set line "after setup_wns_ps [format %.1f [wns max]] setup_tns_ps [format %.1f [tns]] hold_wns_ps [format %.1f [wns min]] swaps [llength $swaps] passes $pass"
puts $report $line
close $report
puts "eco_vt: $line"

set list [open $out/eco_swaps.txt w]
foreach swap $swaps {
  puts $list [join $swap " "]
}
close $list
