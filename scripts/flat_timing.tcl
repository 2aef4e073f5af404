# flat timing of the top with every tile copy expanded, for one mode and corner
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
sta::set_thread_count $::env(THREADS)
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
set tiles [lmap index {0 1 2 3 4 5 6 7} {string cat u_tile $index}]
if {[llength [get_cells $tiles]] != 8} {
  error "expected eight tile copies, found [llength [get_cells $tiles]]"
}
foreach tile $tiles {
  read_spef -path $tile build/tcl_tile/final.spef
}

set ::clock_tree_built 1
read_sdc constraints/tcl_top_$mode.sdc
set_propagated_clock [all_clocks]

set summary [open $out/summary.txt w]
set failures {}
proc record {line} {
  puts $::summary $line
  puts $line
  flush $::summary
}
record "mode $mode"
record "corner $corner"

# parasitic annotation
# the clock tree's dummy loads (clkload*) have an open output, so their
# drivers have no net to annotate; any other unannotated driver fails
if {[catch {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set report [open $out/annotation.rpt w]
  puts -nonewline $report $annotation
  close $report
  set lists [dict create unannotated {} partial {}]
  set counts [dict create]
  set list ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set list unannotated
      dict set counts $list $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set list partial
      dict set counts $list $count
    } elseif {[string trim $line] eq ""} {
      continue
    } elseif {$list ne "" && [regexp {^\s+(\S+)} $line -> name]} {
      dict lappend lists $list $name
    } else {
      error "unparsed line in the annotation report: $line"
    }
  }
  foreach list {unannotated partial} {
    if {![dict exists $counts $list] || [dict get $counts $list] != [llength [dict get $lists $list]]} {
      error "the annotation report does not list its $list drivers"
    }
  }
  set open 0
  set unexpected {}
  foreach name [dict get $lists unannotated] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
      incr open
    } else {
      lappend unexpected $name
    }
  }
  set partial [llength [dict get $lists partial]]
  record "unannotated_drivers [llength [dict get $lists unannotated]] open_outputs $open unexpected [llength $unexpected] partial $partial"
  foreach name [lrange $unexpected 0 9] {
    record "unannotated $name"
  }
  if {[llength $unexpected] > 0 || $partial > 0} {
    lappend failures "annotation: [llength $unexpected] unannotated and $partial partially annotated drivers with a net"
  }
} message]} {
  lappend failures "annotation: could not run: $message"
}

# slack
record "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
record "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
record "setup_violations [sta::endpoint_violation_count max]"
record "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
record "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
record "hold_violations [sta::endpoint_violation_count min]"
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  lappend failures "slack: negative setup or hold slack"
}

# worst paths
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold.rpt

# clock arrival at the registers of each tile and of the top
# in shift, sta passes no clock edge through a clock gate whose enable is held
# high, so registers behind one have no arrival. they are counted apart.
proc arrival_range {pins} {
  set values {}
  set unclocked 0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {abs($late) < 1e9 && abs($early) < 1e9} {
      lappend values $late
    } else {
      incr unclocked
    }
  }
  if {$values eq ""} {
    error "no clocked registers among [llength $pins]"
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] $unclocked]
}
set means [dict create]
if {[catch {
  set groups [dict create]
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set name [get_full_name $pin]
    set group [expr {[regexp {^(u_tile\d)/} $name -> tile] ? $tile : "top"}]
    dict lappend groups $group $pin
  }
  foreach group [concat top $tiles] {
    if {![dict exists $groups $group]} {
      error "no core_clk registers in $group"
    }
    lassign [arrival_range [dict get $groups $group]] count low mean high unclocked
    dict set means $group $mean
    record [format "arrival_ps %s registers %d min %.1f mean %.1f max %.1f unclocked %d" $group $count $low $mean $high $unclocked]
  }
} message]} {
  lappend failures "register arrival: could not run: $message"
}

# neighbouring tiles
# a tile's clock pin is read at the leaf loads of its core_clk net inside the
# copy, since a hierarchical pin has no arrival of its own; the wire to them
# is the same in every copy, so the difference between copies is that of the pins
set skew_limit $::env(TILE_SKEW_PS)
proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {$paths eq ""} {
    error "no path for $args"
  }
  set worst ""
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}
proc miss_count {args} {
  set count 0
  foreach path [find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    if {[$path slack] < 0} {
      incr count
    }
  }
  return $count
}
if {[catch {
  set pin_arrival [dict create]
  foreach tile $tiles {
    set values {}
    set slews {}
    foreach pin [get_pins -of_objects [get_nets $tile/core_clk]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend values [get_property $pin arrival_max_rise]
        lappend slews [get_property $pin slew_max_rise]
      }
    }
    if {$values eq ""} {
      error "no clock load behind $tile/core_clk"
    }
    dict set pin_arrival $tile [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    record [format "clock_pin_ps %s %.1f slew %.1f loads %d" $tile [dict get $pin_arrival $tile] [tcl::mathfunc::max {*}$slews] [llength $values]]
  }
  set clock_pins [dict create]
  set data_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^(u_tile\d)/} [get_full_name $pin] -> tile]} {
      dict lappend clock_pins $tile $pin
    }
  }
  foreach pin [all_registers -data_pins] {
    if {[regexp {^(u_tile\d)/} [get_full_name $pin] -> tile]} {
      dict lappend data_pins $tile $pin
    }
  }
  for {set index 0} {$index < 7} {incr index} {
    set tile [lindex $tiles $index]
    set next [lindex $tiles $index+1]
    set line "neighbours $tile $next"
    foreach delay {max min} check {setup hold} {
      set span [list -from [dict get $clock_pins $tile] -to [dict get $data_pins $next] -path_delay $delay]
      lassign [worst_path {*}$span] slack start end
      set misses [miss_count {*}$span]
      append line [format " %s_ps %.1f %s_misses %d" $check $slack $check $misses]
      if {$slack < 0} {
        lappend failures [format "neighbours: %s slack %.1f ps from %s to %s" $check $slack $start $end]
      }
    }
    set skew [expr {[dict get $pin_arrival $next] - [dict get $pin_arrival $tile]}]
    append line [format " pin_skew_ps %.1f" $skew]
    if {[dict exists $means $tile] && [dict exists $means $next]} {
      append line [format " register_skew_ps %.1f" [expr {[dict get $means $next] - [dict get $means $tile]}]]
    }
    record $line
    if {abs($skew) > $skew_limit} {
      lappend failures [format "neighbours: clock pin skew %.1f ps from %s to %s, limit %s ps either way" $skew $tile $next $skew_limit]
    }
  }
} message]} {
  lappend failures "neighbours: could not run: $message"
}

# registers on the top's port paths
# the first register after a data input and the last before an output are
# held to the sign-off's bar, 5% of the period from the mean of the clock's
# registers and never less than 30 ps. each latency is taken midway between
# early and late, as the sign-off's mean is. the resets are left out because
# their bound ignores clock latency.
proc latency_range {pins} {
  set values {}
  set unclocked 0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {abs($late) < 1e9 && abs($early) < 1e9} {
      lappend values [expr {($early + $late) / 2.0}]
    } else {
      incr unclocked
    }
  }
  if {$values eq ""} {
    error "no clocked registers among [llength $pins]"
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] $unclocked]
}
if {[catch {
  set register_clock [dict create]
  set clock_mean [dict create]
  foreach clock [all_clocks] {
    set pins [all_registers -clock_pins -clock $clock]
    dict set clock_mean [get_name $clock] [lindex [latency_range $pins] 2]
    foreach pin $pins {
      regsub {/[^/]+$} [get_full_name $pin] {} cell
      dict set register_clock $cell [list [get_name $clock] $pin]
    }
  }
  set skipped [concat core_rst_n rx_rst_n [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $skipped [get_full_name $port]] < 0} {
      lappend data_inputs $port
    }
  }
  set cells [dict create]
  foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    regsub {/[^/]+$} [get_full_name [get_property $path endpoint]] {} cell
    dict set cells $cell 1
  }
  set starts [dict create]
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    regsub {/[^/]+$} [get_full_name [get_property $path startpoint]] {} cell
    dict set cells $cell 1
    dict incr starts [get_full_name [get_property $path endpoint]]
  }
  if {[tcl::mathfunc::max 0 {*}[dict values $starts]] >= 1000} {
    error "an output has 1000 or more startpoints, more than were listed"
  }
  set groups [dict create]
  foreach cell [dict keys $cells] {
    if {[dict exists $register_clock $cell]} {
      lassign [dict get $register_clock $cell] clock pin
      set group [expr {[string match u_tile* $cell] ? "tiles" : "top"}]
      dict lappend groups "$clock $group" $pin
    }
  }
  if {[dict size $groups] == 0} {
    error "no registers on port paths"
  }
  foreach key [lsort [dict keys $groups]] {
    lassign $key clock group
    lassign [latency_range [dict get $groups $key]] count low mean high unclocked
    set centre [dict get $clock_mean $clock]
    set offset [expr {max($high - $centre, $centre - $low)}]
    set bar [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
    record [format "port_registers %s %s registers %d min %.1f mean %.1f max %.1f clock_mean %.1f offset %.1f limit %.1f unclocked %d" $clock $group $count $low $mean $high $centre $offset $bar $unclocked]
    if {$offset > $bar} {
      lappend failures [format "port registers: %s %s registers up to %.1f ps from the mean, limit %.1f ps" $clock $group $offset $bar]
    }
  }
} message]} {
  lappend failures "port registers: could not run: $message"
}

# verdict, once every report is written
foreach failure $failures {
  record "FAIL $failure"
}
close $summary
if {$failures ne ""} {
  puts "flat timing fails in $mode at $corner"
  exit 1
}
puts "flat timing passes in $mode at $corner"
