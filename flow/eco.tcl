# metal-free ECO on the routed database: each driver of a net with a data pin
# over the slew limit at SS takes the SLVT twin of its own master. the flavours
# of a cell share one layout apart from the threshold implant, so no cell moves
# and no wire changes; the stage stops if a driver has no such twin, if a pin is
# still over its limit after the swap, or if setup or hold go negative.
#
# extraction drops the router's patches from the session's database, so this
# session only finds and checks the swaps and lists them; eco_apply.py makes
# them on the routed database as written by the router.
source flow/common.tcl
source flow/extract.tcl
open_stage $out/route.odb {SS FF}
extract_routed $out/eco.spef {SS FF}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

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

set report [open $out/reports/eco.txt w]
puts $report [summary before]

set drivers {}
set swaps {}
foreach name [slew_violators] {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    lappend drivers [get_full_name [get_cells -of_objects $driver]]
  }
}
foreach name [lsort -unique $drivers] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
    error "eco: $name ($master) is already SLVT or has no flavour suffix"
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "eco: no master $twin for $name"
  }
  $inst swapMaster $twin_master
  puts $report "swap $name $master $twin"
  lappend swaps [list $name $twin]
  puts "eco: swap $name $master -> $twin"
}

# the wires are unchanged, so the extracted parasitics still hold; the timer
# follows the swap through the database callbacks
puts $report [summary after]
close $report

if {[llength [slew_violators]] > 0} {
  error "eco: pins still over the slew limit: [slew_violators]"
}
foreach min_max {max min} {
  if {[sta::worst_slack_cmd $min_max] < 0} {
    error "eco: negative $min_max slack after the swap"
  }
}
set list [open $out/eco_swaps.txt w]
foreach swap $swaps {
  puts $list [join $swap " "]
}
close $list
