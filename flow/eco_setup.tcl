# ECO round on the routed top, repair session: repair setup and hold on the
# extracted wires of the routed database, legalise only the cells that
# the repair made or resized, and route their nets again incrementally.
#
# on routed top-r7 the extracted wires cost the long strip paths about 35 ps
# against global route (link_ready into the collector: -13.9 ps at the tree,
# -49.3 ps routed), and the threshold session found every cell on that path
# already SLVT. this session resizes such paths on the routed wires;
# on top-r7's swapped database it resized 9 cells, and the changed nets'
# estimate read +5.2 ps. hold at FF missed by 27.6 ps on 859 endpoints there.
# drivers of pins near the slew limit step up in size; what is left goes to
# the round after it (eco.tcl). the session runs after the threshold swaps
# (eco_apply.py) and has no stop of its own on slack: the slew and hold round
# after it (eco.tcl) stops on negative setup, and eco_check.tcl on any miss.
#
# the parasitics of the unchanged nets are those of eco_extract.tcl (the
# swaps change no wire); the resizer estimates the nets that it changes.
source flow/common.tcl
set spef [file dirname $out]/eco_vt.spef
if {![file exists $spef]} {
  error "eco_setup: no $spef; eco_extract.tcl writes it"
}
# the extracted wires are read before the constraints, as in eco_vt.tcl: read
# after them, the same database timed +3.2 ps where sign-off read -48.7 ps
open_stage $out/route.odb {SS FF}
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
set block [ord::get_db_block]

# setup slack that the repair aims at, in ps: routing the changed nets again
# moves them a little against the resizer's estimate
set setup_margin_ps 5.0

proc summary {tag} {
  set line "$tag setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  append line " setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  append line " hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  append line " setup_violations [sta::endpoint_violation_count max]"
  puts "eco_setup: $line"
  return $line
}

set report [open $out/reports/eco_setup.txt w]
puts $report [summary before]

# cells and masters before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# hold: delay buffers in front of each endpoint short of the margin, in
# passes, each timed again, since the tile's round gives an endpoint one
# buffer a round and each round costs a detailed route of the whole top.
# an endpoint whose setup slack is below the reserve gets none and is
# listed. in this session the resizer can resize but not buffer (RSZ-0075:
# it builds changed nets from global routes, which a routed database lacks,
# and repair_design stopped on RSZ-0074), so the buffers are placed here.
# the margin covers the whole reroute below, which took the worst hold at FF
# from +5.0 ps (estimated, margin 5) to +2.3 ps on top-e8c, and leaves more
# than the 3 ps under which the round after it (eco.tcl) buffers again at
# the cost of another reroute (margin 8 ran on top-e8e: +6.2 ps at sign-off).
# passes: one buffer of about 10 ps at FF for each endpoint a pass. with the
# tile's views derated (view_derate.tcl) the top started at -38.5 ps and four
# passes left 238 endpoints and -2.2 ps (top-e9, stopped before its reroute),
# which the next round would buffer at the cost of a second reroute; six
# passes cover 46 ps
set hold_margin_ps 8.0
set hold_setup_reserve_ps 30.0
set hold_cell BUFx2_ASAP7_75t_L
set hold_passes 6

global_route -start_incremental
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin_ps} {
  repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal -skip_gate_cloning -max_passes 20
}

proc short_hold_endpoints {margin} {
  sta::redirect_string_begin
  report_checks -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1 \
    -format end -digits 2
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {![regexp {\((VIOLATED|MET)\)$} $line]} {
      continue
    }
    if {![regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((VIOLATED|MET)\)$} $line -> name hold]} {
      error "eco_setup: unparsed line: $line"
    }
    lappend found [list $name $hold]
  }
  return $found
}

# a buffer in front of a load pin, made in the database: insert_buffer
# legalised the whole top after each buffer (about 20 s each), so the new
# cells are legalised once, below. it stands at the pin itself, since a
# tile's pins lie on its south edge, far from its origin.
proc delay_pin {iterm name} {
  global block hold_cell
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $hold_cell] $name]
  set out_net [odb::dbNet_create $block $name\_net]
  lassign [$iterm getAvgXY] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $iterm connect $out_net
}

# the load pins of an endpoint's worst hold path, from the launch on, read
# from the timer's report
proc short_path_pin {endpoint} {
  sta::redirect_string_begin
  report_checks -path_delay min -to $endpoint -format full -fields {input_pins} -digits 2
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {![regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)\s+\(} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      set pin [get_pins -quiet $name]
    }
    if {$pin eq "" || [get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
      continue
    }
    if {[get_property $pin slack_max] >= $::hold_setup_reserve_ps} {
      return $pin
    }
  }
  return ""
}

set hold_buffers 0
set skipped {}
for {set pass 1} {$pass <= $hold_passes} {incr pass} {
  set endpoints {}
  foreach entry [short_hold_endpoints $hold_margin_ps] {
    lassign $entry name hold
    if {![dict exists $skipped $name]} {
      lappend endpoints $entry
    }
  }
  if {![llength $endpoints]} {
    break
  }
  set placed 0
  foreach entry $endpoints {
    lassign $entry name hold
    # a cell's name keeps its brackets escaped; a tile's bus pin is named
    # as a bus bit
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      set pin [get_pins $name]
    }
    # the property is in ps already. an endpoint that cannot spare the setup
    # (the collector's gather register, whose short and long paths come from
    # different tiles through one OR) takes the buffer on its short path
    # instead, at the first load pin after the launch that can spare it
    set setup [get_property $pin slack_max]
    if {$setup < $hold_setup_reserve_ps} {
      set pin [short_path_pin $pin]
      if {$pin eq ""} {
        dict set skipped $name $setup
        continue
      }
    }
    delay_pin [sta::sta_to_db_pin $pin] eco_hold_$hold_buffers
    incr hold_buffers
    incr placed
  }
  puts "eco_setup: hold pass $pass, [llength $endpoints] endpoints under $hold_margin_ps ps, $placed buffers"
  if {!$placed} {
    break
  }
}
dict for {name setup} $skipped {
  puts "eco_setup: $name short of hold, only [format %.1f $setup] ps of setup, no buffer"
}

# setup again, by resizing, for what the hold buffers took (on top-r7, with
# the reserve misread, they took the worst setup from +5.2 to -16.2 ps)
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin_ps} {
  repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal -skip_gate_cloning -max_passes 20
}

# slew: on top-r8 (partial sign-off run top-s8) the pins over the 320 ps
# limit sat on long two-pin nets with weak drivers (a BUFx2 over 110 um into
# an OR5's C pin, INVx1 drivers of the result bus over 75 um into tile 0).
# the driver of each pin within slew_margin_ps of the limit steps up one
# drive strength of its own function and threshold (by name; the platform's
# excluded sizes stay excluded) until the pin passes or no larger size is
# left. resizing keeps the net and its extracted wire, so the timer's slew
# after a step is read on the routed wire. a pin left over the limit is
# listed; eco.tcl plans a buffer for it after routing.
set slew_margin_ps 10.0
set slew_steps 4
proc drive_of {name} {
  if {![regexp {^(.+?)x(p?[0-9]+(p[0-9]+)?)(f?)_(ASAP7_75t_\S+)$} $name -> func drive - fast vt]} {
    return ""
  }
  set value [string map {p .} $drive]
  if {[string index $value 0] eq "."} {
    set value 0$value
  }
  return [list $func $value [expr {$fast eq "f"}] $vt]
}
proc larger_master {master} {
  set own [drive_of [$master getName]]
  if {$own eq ""} {
    return ""
  }
  lassign $own func value fast vt
  set signals {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      lappend signals [$mterm getName]
    }
  }
  set best ""
  set best_key {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set other [drive_of [$candidate getName]]
      if {$other eq ""} {
        continue
      }
      lassign $other cfunc cvalue cfast cvt
      if {$cfunc ne $func || $cvt ne $vt} {
        continue
      }
      set key [list $cvalue $cfast]
      if {$cvalue < $value || ($cvalue == $value && $cfast <= $fast)} {
        continue
      }
      set excluded [expr {[get_lib_cells -quiet */[$candidate getName]] eq ""}]
      foreach pattern $::dont_use_cells {
        if {[string match $pattern [$candidate getName]]} {
          set excluded 1
        }
      }
      if {$excluded} {
        continue
      }
      set csignals {}
      foreach mterm [$candidate getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
          lappend csignals [$mterm getName]
        }
      }
      if {[lsort $csignals] ne [lsort $signals]} {
        continue
      }
      if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
          ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
        set best $candidate
        set best_key $key
      }
    }
  }
  return $best
}
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco_setup: unparsed line: $line"
    }
  }
  return [lsort -unique $pins]
}
# the margin: the limit is tightened for this session only (the database
# keeps no constraint)
set_max_transition [expr {320.0 - $slew_margin_ps}] [current_design]
set slew_resized 0
for {set step 1} {$step <= $slew_steps} {incr step} {
  set drivers {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      set pin [get_pins -quiet $name]
    }
    if {$pin eq ""} {
      # a port over the limit has no cell to resize
      puts "eco_setup: slew at $name, not a cell pin, left"
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  if {![dict size $drivers]} {
    break
  }
  set made 0
  dict for {name inst} $drivers {
    set larger [larger_master [$inst getMaster]]
    if {$larger eq ""} {
      puts "eco_setup: slew driver $name ([[$inst getMaster] getName]) has no larger size"
      continue
    }
    # the timer follows a swap made in the database
    $inst swapMaster $larger
    incr made
  }
  puts "eco_setup: slew step $step, [dict size $drivers] drivers, $made resized"
  incr slew_resized $made
  if {!$made} {
    break
  }
}
# a pin still within the margin: its net's far loads (at or beyond
# far_share of the farthest load's distance from the driver) move to a new
# buffer at their centre, as eco.tcl plans it for the round after routing. on
# top-r8 this is the scan-enable net of the configuration's clock gates, whose
# BUFx24 driver has no larger size.
set far_share 0.6
set split_cell BUFx6f_ASAP7_75t_L
set slew_splits 0
proc point_um {dbpoint} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([lindex $dbpoint 0]) / $dbu}] [expr {double([lindex $dbpoint 1]) / $dbu}]]
}
set split_nets {}
foreach name [slew_violators] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    puts "eco_setup: slew at $name, not a cell pin, left"
    continue
  }
  set sta_net [get_nets -of_objects $pin]
  dict set split_nets [[sta::sta_to_db_net $sta_net] getName] $sta_net
}
dict for {net_name sta_net} $split_nets {
  set net [sta::sta_to_db_net $sta_net]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      set driver [point_um [list $x $y]]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      set driver [point_um [list $x $y]]
    }
  }
  if {$driver eq "" || [llength $loads] < 1} {
    error "eco_setup: net $net_name near the slew limit has no driver or no load"
  }
  lassign $driver dx dy
  set far 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lassign [point_um [list $x $y]] x y
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  set moved {}
  set sx 0.0
  set sy 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lassign [point_um [list $x $y]] x y
    if {abs($x - $dx) + abs($y - $dy) >= $far_share * $far} {
      lappend moved $iterm
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  set n [llength $moved]
  if {!$n} {
    error "eco_setup: no far load found on $net_name"
  }
  # made in the database, as the delay buffers are: insert_buffer sent the
  # global router over every changed net at once, and was still in it after
  # 15 minutes when it was stopped
  set name eco_split_$slew_splits
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $split_cell] $name]
  set out_net [odb::dbNet_create $block $name\_net]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $buffer setLocation [expr {round($sx / $n * $dbu)}] [expr {round($sy / $n * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $out_net
  }
  set made $name
  puts "eco_setup: slew split of $net_name: [llength $loads] loads, far [format %.1f $far] um, $n moved to $made"
  incr slew_splits
}
set slew_left [slew_violators]
foreach name $slew_left {
  puts "eco_setup: slew at $name still within $slew_margin_ps ps of the limit (estimated)"
}

# the new and resized cells; every other cell is locked around legalising
set changed {}
set new 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set changed $name $inst
    incr new
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
    incr resized
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net on a changed cell go; the router lays them again
set touched {}
foreach inst [dict values $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental
set line "edits new_cells $new resized_cells $resized hold_buffers $hold_buffers hold_skipped [dict size $skipped] slew_splits $slew_splits rerouted_nets [dict size $touched]"
puts "eco_setup: $line"
puts $report $line
puts $report [summary "after repair (changed nets estimated)"]
close $report

# the repaired, legalised database before routing, to restart the router from
write_db $out/repair.odb

# the whole top is routed again on its guides (flow/eco_retry.tcl)
set eco_full_reroute 1
source flow/eco_retry.tcl
detailed_route -output_drc $out/reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $out/reports/eco_antenna.rpt
write_db $out/eco.odb
