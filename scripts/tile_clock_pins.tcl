# clock arrival at the tiles' clock pins of the top, one session a corner
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/tcl_top/cts.odb"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/tcl_top/reports"}]
if {![file exists $database]} {
  puts "tile_clock_pins: no database $database"
  exit 1
}
file mkdir $out

# the view's clock-tree arcs for a pin, as {min max} of the rising edge
proc clock_tree_rise {lib_file pin} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$lib_file has no pin $pin"
  }
  set body [string range $text $start [string first "\n    \}\n" $text $start]]
  set found {}
  foreach {all side value} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([-0-9.]+)"\)} $body] {
    dict set found $side $value
  }
  if {[dict size $found] != 2} {
    error "$lib_file lacks the min and max clock-tree arcs on $pin"
  }
  return [list [dict get $found min] [dict get $found max]]
}

# one corner
# the tile's registers are taken at the midpoint of the view's early and late
# clock-tree arcs, as sign-off takes the top's registers midway between their
# early and late arrival
if {[info exists ::env(TILE_CLOCK_CORNER)]} {
  set corner $::env(TILE_CLOCK_CORNER)
  source flow/platform.tcl
  set blocks {}
  source flow/settings/tcl_top.tcl
  foreach lib [corner_libs $corner $corner_flavours] {
    read_liberty $lib
  }
  foreach macro $macros {
    read_liberty [macro_lib $macro]
  }
  foreach name $blocks {
    read_liberty build/$name/views/$name\_$corner.lib
  }
  read_db $database
  source $platform_dir/setRC.tcl
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc constraints/$design\_func.sdc
  set_propagated_clock [all_clocks]

  set result [open $out/tile_clock_pins_$corner.txt w]
  puts $result "mean [mean_clock_arrival $clock_port]"
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach name $blocks {
    lassign [clock_tree_rise build/$name/views/$name\_$corner.lib $clock_port] early late
    foreach cell [get_cells -quiet -filter "ref_name == $name" *] {
      set pin [get_pins [get_full_name $cell]/$clock_port]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      if {abs($arrival) > 1e6} {
        puts "tile_clock_pins: no clock reaches [get_full_name $pin]"
        exit 1
      }
      puts $result [format "tile %s %.3f %.3f %.2f %.2f" [get_full_name $cell] [expr {$x / double($micron)}] [expr {$y / double($micron)}] \
        $arrival [expr {($early + $late) / 2.0}]]
      incr count
    }
  }
  close $result
  if {!$count} {
    puts "tile_clock_pins: no instance of $blocks in $database"
    exit 1
  }
  exit 0
}

# every corner, then the judgement
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}]
set neighbour_limit [expr {[info exists ::env(NEIGHBOUR_LIMIT_PS)] ? $::env(NEIGHBOUR_LIMIT_PS) : 10.0}]
set offset_limit [expr {[info exists ::env(OFFSET_LIMIT_PS)] ? $::env(OFFSET_LIMIT_PS) : 50.0}]
set failures 0
set report [open $out/tile_clock_pins.rpt w]
proc say {line} {
  puts $line
  puts $::report $line
}
say "database $database, [expr {[info exists ::env(SPEF)] ? "parasitics $::env(SPEF)" : "placement estimate"}]"
say "limits: $neighbour_limit ps between neighbours, $offset_limit ps from the top registers' mean"

foreach corner $corners {
  set ::env(TILE_CLOCK_CORNER) $corner
  file delete $out/tile_clock_pins_$corner.txt
  if {[catch {exec openroad -no_splash -exit [info script] > $out/tile_clock_pins_$corner.log 2>@1}]} {
    unset ::env(TILE_CLOCK_CORNER)
    say "$corner: session failed, see $out/tile_clock_pins_$corner.log"
    close $report
    exit 1
  }
  unset ::env(TILE_CLOCK_CORNER)

  set mean ""
  set tiles {}
  set file [open $out/tile_clock_pins_$corner.txt]
  foreach line [split [string trim [read $file]] \n] {
    if {[regexp {^mean ([-0-9.eE]+)$} $line -> value]} {
      set mean $value
    } elseif {[regexp {^tile (\S+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$} $line -> name x y arrival latency]} {
      lappend tiles [list $name $x $y $arrival $latency]
    } else {
      close $file
      say "$corner: unparsed line '$line'"
      close $report
      exit 1
    }
  }
  close $file
  if {$mean eq "" || $mean == 0.0 || [llength $tiles] < 2} {
    say "$corner: no propagated mean or fewer than two tiles"
    close $report
    exit 1
  }

  # neighbours in the row, west to east
  set tiles [lsort -real -index 1 $tiles]
  say ""
  say [format "%s, top registers' mean %.1f ps" $corner $mean]
  say [format "%-10s %9s %9s %10s %10s %10s %10s" tile x_um y_um pin_ps latency_ps offset_ps neighbour_ps]
  set previous ""
  set arrivals {}
  set worst_neighbour 0.0
  set worst_offset 0.0
  foreach tile $tiles {
    lassign $tile name x y arrival latency
    set offset [expr {$arrival + $latency - $mean}]
    set step [expr {$previous eq "" ? 0.0 : abs($arrival - $previous)}]
    say [format "%-10s %9.3f %9.3f %10.1f %10.1f %10.1f %10s" $name $x $y $arrival $latency $offset \
      [expr {$previous eq "" ? "-" : [format %.1f $step]}]]
    set worst_neighbour [expr {max($worst_neighbour, $step)}]
    set worst_offset [expr {max($worst_offset, abs($offset))}]
    set previous $arrival
    lappend arrivals $arrival
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  say [format "%s spread %.1f ps, worst neighbour step %.1f ps, worst offset %.1f ps" $corner $spread $worst_neighbour $worst_offset]
  if {$worst_neighbour > $neighbour_limit} {
    say [format "FAIL %s: neighbouring clock pins %.1f ps apart, over %.1f" $corner $worst_neighbour $neighbour_limit]
    incr failures
  }
  if {$worst_offset > $offset_limit} {
    say [format "FAIL %s: tile registers %.1f ps from the top registers' mean, over %.1f" $corner $worst_offset $offset_limit]
    incr failures
  }
}

say [expr {$failures ? "tile clock pins FAIL" : "tile clock pins PASS"}]
close $report
exit [expr {$failures ? 1 : 0}]
