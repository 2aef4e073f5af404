# ECO round on the routed database, first session: extract the routed wires,
# time them at SS and FF, and plan the edits that the second session
# (eco_route.tcl) makes and routes incrementally.
#
#   split NET X Y PIN...  a net with a load pin over the slew limit: its far
#                         loads move to a new buffer at their centre (um)
#   delay PIN             an endpoint short of the hold margin at FF: a delay
#                         buffer goes in front of its data pin (a block's pin
#                         takes a split with that pin alone, at the pin)
#
# the stage stops on a line of the checker's report that it cannot read, on a
# violating pin that has no driver in the block, on a hold endpoint whose
# setup slack cannot pay for a buffer, and on negative setup slack, which this
# round does not repair. extraction drops the router's patches from the
# session's database, so no edit is made here.
source flow/common.tcl
source flow/extract.tcl
open_stage $out/route.odb {SS FF}
extract_routed $out/eco.spef {SS FF}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the round's figures: hold endpoints within this margin at FF get a buffer,
# and such an endpoint must keep this much setup slack for it at SS
set hold_margin_ps 3.0
set hold_setup_reserve_ps 40.0
# a load is far when it lies beyond this share of the net's farthest load
set far_share 0.6

# pins over their slew limit, read from the checker's report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco: unparsed line: $line"
    }
  }
  return [lsort -unique $pins]
}

proc summary {tag} {
  set line "$tag setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  append line " hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  append line " slew_violators [llength [slew_violators]]"
  puts "eco: $line"
  return $line
}

# location of an instance's origin in um
proc inst_um {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set report [open $out/reports/eco.txt w]
puts $report [summary before]
if {[sta::worst_slack_cmd max] < 0} {
  error "eco: negative setup slack on the routed tile; this round repairs only slew and hold"
}

set plan {}

# slew: the far loads of each violating net move to a buffer at their centre
set nets [dict create]
foreach name [slew_violators] {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
  dict set nets [$net getName] $net
}
dict for {net_name net} $nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    error "eco: net $net_name over the slew limit has no driving cell in the block"
  }
  lassign [inst_um $driver] dx dy
  set far 0.0
  foreach iterm $loads {
    lassign [inst_um [$iterm getInst]] x y
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  set pins {}
  set sx 0.0
  set sy 0.0
  foreach iterm $loads {
    lassign [inst_um [$iterm getInst]] x y
    if {abs($x - $dx) + abs($y - $dy) >= $far_share * $far} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  set n [llength $pins]
  set line [list split $net_name [format %.2f [expr {$sx / $n}]] [format %.2f [expr {$sy / $n}]] {*}$pins]
  lappend plan $line
  puts $report "split $net_name: [llength $loads] loads, far $far um, $n moved"
}

# hold (FF is the corner that binds): a delay buffer in front of each short endpoint
sta::redirect_string_begin
report_checks -path_delay min -slack_max $hold_margin_ps -group_path_count 10000 -endpoint_path_count 1 \
  -format end -digits 2
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if {![regexp {\((VIOLATED|MET)\)$} $line]} {
    continue
  }
  if {![regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((VIOLATED|MET)\)$} $line -> name hold]} {
    error "eco: unparsed line: $line"
  }
  # a register's pin is found with the brackets of its instance name escaped;
  # a block's bus pin (a tile's input at the top) by the name as printed
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "eco: no single pin named $name"
  }
  set setup [get_property $pin slack_max]
  if {$setup < $hold_setup_reserve_ps} {
    error "eco: $name is short of hold but has only $setup ps of setup slack"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[[[$iterm getInst] getMaster] isBlock]} {
    # a block's origin lies far from its pin, where eco_route.tcl would put
    # a delay buffer; the pin takes the split edit instead, one buffer at the
    # pin that drives that pin alone
    set box [$iterm getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend plan [list split [[$iterm getNet] getName] [format %.2f $x] [format %.2f $y] $pin_name]
    puts $report "delay $name (a block's pin, a one-load split at [format %.2f $x] [format %.2f $y] um): hold $hold ps, setup [format %.1f $setup] ps"
  } else {
    lappend plan [list delay $pin_name]
    puts $report "delay $name: hold $hold ps, setup [format %.1f $setup] ps"
  }
}
close $report

set file [open $out/eco_plan.txt w]
foreach line $plan {
  puts $file [join $line " "]
}
close $file
puts "eco: [llength $plan] edits planned"
