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

# a clock's register clock pins, macros left out
proc own_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

# tiles' clock latency
# a view of a routed tile carries its clock-tree arcs: the early arc is its
# earliest register at the early derate, the late arc its latest at the late
# derate. their midpoint stands for the tile's registers, as sign-off takes the
# top's registers midway between early and late arrival. a view written with
# ideal clocks has no latency in its timing arcs, so its registers count at the pin.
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

set block_latency {}
foreach name $blocks {
  set lib_file build/$name/views/$name\_SS.lib
  set arcs [clock_tree_arcs $lib_file $clock_port]
  if {![dict exists $arcs min_clock_tree_path] || ![dict exists $arcs max_clock_tree_path]} {
    puts "$name $clock_port lacks the min and max clock-tree arcs in $lib_file"
    exit 1
  }
  set early [lindex [dict get $arcs min_clock_tree_path] 0]
  set late [lindex [dict get $arcs max_clock_tree_path] 0]
  set fastest [fastest_clock_to_output $lib_file]
  set in_arcs [expr {$fastest ne "" && $fastest > $late / 2}]
  set latency [expr {$in_arcs ? ($early + $late) / 2.0 : 0.0}]
  dict set block_latency $name $latency
  puts "$name: clock-tree arcs [format %.1f $early] to [format %.1f $late] ps, fastest clock to output [format %.1f $fastest] ps, latency used [format %.1f $latency] ps"
}

# SRAM and tile clock pins off the tree
# the tree builder puts SRAMs and tiles on one macro tree, clocked apart from
# the registers. they wait off the tree and get trees of their own afterwards,
# each tapped from the register tree by arrival.
set late_pins {}
foreach master [concat $cts_late_masters $blocks] {
  foreach pin [macro_clock_pins $master] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend late_pins $master [list $iterm [[$iterm getNet] getName] $pin]
    $iterm disconnect
  }
}

# register groups behind leaf drivers of their own, as in the tile
source flow/clock_groups.tcl
set root_nets {}
set leaf_drivers {}
foreach port $cts_root_ports {
  set root_net [[$block findBTerm $port] getNet]
  lappend root_nets [$root_net getName]
  dict set leaf_drivers $port [group_registers $root_net]
}
detailed_placement
estimate_parasitics -placement

# the enable and scan-enable nets now reach every copy of their gate, so they
# are repaired here, with the tile's margin for global route
repair_design -slew_margin 25
detailed_placement
estimate_parasitics -placement

# trunk to the leaf drivers
# only the root nets are listed, so the leaf nets keep their one driver and
# every register stays at the same depth
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
if {![info exists cts_extra_args]} {
  set cts_extra_args {}
}
clock_tree_synthesis -clk_nets $root_nets -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets {*}$cts_extra_args
report_cts -out_file $out/reports/cts_tree.rpt

# trunk buffers over a tile
# the trunk's buffers stand at the centre of their sinks, and a branch that
# takes registers from both ends of the row can put one over a tile, where
# legalising finds no row within reach. such a buffer goes just below the
# tile, into the strip.
set tiles [lmap cell [get_cells -filter "ref_name == [lindex $blocks 0]" *] {sta::sta_to_db_inst $cell}]
set halo [expr {round($tile_halo * $micron)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach tile $tiles {
    set box [$tile getBBox]
    if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
      set below [expr {[$box yMin] - $halo - [[$inst getMaster] getHeight] - $micron}]
      puts [format "%s over %s, moved from y %.1f to %.1f um" [$inst getName] [$tile getName] [expr {$y / double($micron)}] [expr {$below / double($micron)}]]
      $inst setLocation $x $below
      break
    }
  }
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
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# trunk balanced by delay
# over the 980 um strip the tree builder's trunk reached the leaf drivers from
# 459 to 649 ps at SS (top-c9): its branches differ by up to five buffer
# levels, and the early ones held the collector's capture registers 85 ps
# before the mean. every leaf driver is brought up to the latest one's input
# arrival: each trunk buffer gets, in front of its input, as many delay
# buffers as the earliest leaf below it can take, from the root down, so that
# a delay shared by a whole branch is placed once, at its top. a pass is timed
# again before the next one, which takes up what the estimate left.
# the first pass takes a delay buffer's step long (a BUFx4 in front of a trunk
# buffer adds 20 to 30 ps at SS; at 18 ps the first trial overshot the latest
# leaf by 76 ps), so that it never overshoots; each later pass uses the step
# that the pass before it measured, the median over the leaves below new
# buffers of their added arrival per buffer
set cts_balance_stage_ps 30
set cts_balance_passes 5

proc clock_input {inst} {
  set term [$inst findITerm CLK]
  return [expr {$term ne "NULL" ? $term : [$inst findITerm A]}]
}

proc term_pin {term} {
  return [get_pins [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]]
}

# the trunk buffer that drives an instance's clock input, or "" at the port
proc trunk_parent {inst} {
  set driver [[[clock_input $inst] getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

proc balance_trunk {port leaves} {
  global cts_delay_buffer cts_balance_stage_ps cts_balance_passes micron
  set inserted 0
  set step $cts_balance_stage_ps
  set stages_above {}
  unset -nocomplain arrival
  for {set pass 1} {$pass <= $cts_balance_passes} {incr pass} {
    estimate_parasitics -placement
    set previous [expr {[info exists arrival] ? $arrival : [dict create]}]
    set arrival {}
    foreach leaf $leaves {
      dict set arrival [$leaf getName] [get_property [term_pin [clock_input $leaf]] arrival_max_rise]
    }
    # the step that the last pass's buffers gave
    set steps {}
    dict for {name count} $stages_above {
      if {$count > 0} {
        lappend steps [expr {([dict get $arrival $name] - [dict get $previous $name]) / $count}]
      }
    }
    if {[llength $steps]} {
      set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
      puts [format "trunk balance %s, pass %d: measured step %.1f ps" $port $pass $step]
      if {$step < 5.0} {
        error "trunk balance $port: a delay buffer added only [format %.1f $step] ps"
      }
    }
    set stages_above {}
    set times [dict values $arrival]
    set target [tcl::mathfunc::max {*}$times]
    puts [format "trunk balance %s, pass %d: leaf inputs %.1f to %.1f ps, mean %.1f" $port $pass \
      [tcl::mathfunc::min {*}$times] $target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    # room of each trunk buffer: the least that any leaf below it is early; a leaf
    # driver's own room is its own, since a leaf whose siblings are late can
    # only be delayed in front of itself
    set room {}
    set children {}
    set roots {}
    foreach leaf $leaves {
      set early [expr {$target - [dict get $arrival [$leaf getName]]}]
      dict set room [$leaf getName] $early
      set child $leaf
      set node [trunk_parent $leaf]
      while {$node ne ""} {
        set name [$node getName]
        if {![dict exists $room $name] || $early < [dict get $room $name]} {
          dict set room $name $early
        }
        if {![dict exists $children $name] || [lsearch -exact [dict get $children $name] $child] < 0} {
          dict lappend children $name $child
        }
        set child $node
        set node [trunk_parent $node]
      }
      if {[lsearch -exact $roots $child] < 0} {
        lappend roots $child
      }
    }
    set stack [lmap root $roots {list $root 0.0}]
    set placed 0
    while {[llength $stack]} {
      lassign [lindex $stack end] node used
      set stack [lrange $stack 0 end-1]
      set name [$node getName]
      if {![dict exists $room $name]} {
        continue
      }
      set stages [expr {int(floor(([dict get $room $name] - $used) / $step))}]
      if {$stages > 0} {
        lassign [$node getLocation] x y
        for {set stage 0} {$stage < $stages} {incr stage} {
          insert_buffer -buffer_cell $cts_delay_buffer -load_pins [term_pin [clock_input $node]] \
            -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
            -buffer_name clkbal_$port\_$inserted -net_name clkbal_$port\_net_$inserted
          incr inserted
          incr placed
        }
        set used [expr {$used + $stages * $step}]
      }
      if {![dict exists $children $name]} {
        # a leaf driver: its own buffers count toward the measured step
        dict set stages_above $name [expr {int(round($used / $step))}]
        continue
      }
      foreach child [dict get $children $name] {
        lappend stack [list $child $used]
      }
    }
    puts "trunk balance $port, pass $pass: $placed delay buffers"
    if {!$placed} {
      break
    }
  }
  estimate_parasitics -placement
  set times [lmap leaf $leaves {get_property [term_pin [clock_input $leaf]] arrival_max_rise}]
  puts [format "trunk balance %s: %d delay buffers, leaf inputs %.1f to %.1f ps" $port $inserted \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

foreach port $cts_root_ports {
  balance_trunk $port [dict get $leaf_drivers $port]
}
detailed_placement
estimate_parasitics -placement

# leaf drivers sized toward each clock's mean, then long leaf nets split and
# the scan chains reordered along the tree, as in the tile. 45 ps of slew at
# the placement estimate keeps the 60 ps limit at TT.
set clock_slew_repair_ps 45
foreach port $cts_root_ports {
  size_leaf_drivers [dict get $leaf_drivers $port] [list own_register_pins $port]
}
source flow/clock_split.tcl
source flow/scan_reorder.tcl
detailed_placement
estimate_parasitics -placement

# own trees of the tiles and SRAMs
proc tree_buffer {name master x y} {
  global block micron
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc tree_net {name driver loads} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

# repeaters from one x to another along the row, no more than
# cts_block_segment um apart; returns the first one's input and the last one
proc tree_wire {from_x to_x y name} {
  global cts_block_segment cts_block_buffer
  set repeaters [expr {int(ceil(abs($to_x - $from_x) / $cts_block_segment)) - 1}]
  set first ""
  set driver ""
  for {set step 1} {$step <= $repeaters} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / ($repeaters + 1.0)}]
    set repeater [tree_buffer $name$step $cts_block_buffer $x $y]
    if {$driver eq ""} {
      set first [$repeater findITerm A]
    } else {
      tree_net [$driver getName]_net $driver [list [$repeater findITerm A]]
    }
    set driver $repeater
  }
  return [list $first $driver]
}

# balanced tree over pins given as {iterm x}, sorted west to east
# each pin has a leaf buffer below it, and each buffer above the leaves stands
# midway between its two children, so that every pin sees the same buffers
# and wire lengths; returns {buffer x}
proc subtree {pins name y} {
  global cts_block_buffer
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] iterm x
    set buffer [tree_buffer $name $cts_block_buffer $x $y]
    tree_net $name\_net $buffer [list $iterm]
    return [list $buffer $x]
  }
  set half [expr {[llength $pins] / 2}]
  set children [list [subtree [lrange $pins 0 [expr {$half - 1}]] $name\_0 $y] [subtree [lrange $pins $half end] $name\_1 $y]]
  set x [expr {([lindex $children 0 1] + [lindex $children 1 1]) / 2.0}]
  set buffer [tree_buffer $name $cts_block_buffer $x $y]
  set loads {}
  foreach child $children side {w e} {
    lassign $child child_buffer child_x
    lassign [tree_wire $x $child_x $y $name\_$side] first last
    if {$first eq ""} {
      lappend loads [$child_buffer findITerm A]
    } else {
      lappend loads $first
      tree_net [$last getName]_net $last [list [$child_buffer findITerm A]]
    }
  }
  tree_net $name\_net $buffer $loads
  return [list $buffer $x]
}

# the tile tree runs along the row just below the tiles
set tile_roots {}
foreach name $blocks {
  set pins {}
  set bottom {}
  foreach entry [dict get $late_pins $name] {
    set iterm [lindex $entry 0]
    lassign [$iterm getAvgXY] ok x y
    lappend pins [list $iterm [expr {$x / double($micron)}]]
    set edge [[[$iterm getInst] getBBox] yMin]
    set bottom [expr {$bottom eq "" ? $edge : min($bottom, $edge)}]
  }
  set y [expr {$bottom / double($micron) - $tile_halo - 1.0}]
  set root [lindex [subtree [lsort -real -index 1 $pins] clktile_$name $y] 0]
  dict set tile_roots $name $root
}

# each SRAM clock pin gets a leaf buffer beside it
proc beside_pin {iterm step} {
  global micron
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] ok x y
  set step [expr {$step * $micron}]
  if {$x - [$box xMin] < $step} {
    set x [expr {[$box xMin] - $step}]
  } elseif {[$box xMax] - $x < $step} {
    set x [expr {[$box xMax] + $step}]
  } elseif {$y - [$box yMin] < $step} {
    set y [expr {[$box yMin] - $step}]
  } else {
    set y [expr {[$box yMax] + $step}]
  }
  return [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

set macro_leaves {}
foreach master $cts_late_masters {
  foreach entry [dict get $late_pins $master] {
    set iterm [lindex $entry 0]
    set inst_name [string map {\\ {} [ _ ] _ . _} [[$iterm getInst] getName]]
    lassign [beside_pin $iterm [expr {$macro_halo + 1.0}]] x y
    set leaf [tree_buffer clksram_$inst_name\_[[$iterm getMTerm] getName] $cts_macro_buffer $x $y]
    tree_net [$leaf getName]_net $leaf [list $iterm]
    lappend macro_leaves [list $leaf [lindex $entry 2] [lindex $entry 1]]
  }
}
detailed_placement
estimate_parasitics -placement

# midpoint of early and late arrival at the slow corner
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc mean_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins {arrival $pin}]] / double([llength $pins])}
}

proc register_clock_pins {} {
  return [own_register_pins $::clock_port]
}

proc net_driver {net} {
  return [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
}

proc distance_um {iterm pin} {
  lassign [$iterm getAvgXY] ok x y
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok other_x other_y
  return [expr {(abs($x - $other_x) + abs($y - $other_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ungated nets of the register tree that drive only its buffers, kept until
# the register tree changes
set branch_cache {}
proc branch_nets {net_name} {
  global branch_cache
  if {[dict exists $branch_cache $net_name]} {
    return [dict get $branch_cache $net_name]
  }
  set nets {}
  set pending [list [get_nets $net_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set branch 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match clktile_* [get_full_name $cell]] || [string match clksram_* [get_full_name $cell]]} {
        continue
      } elseif {[get_property $cell is_buffer]} {
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        set branch 0
      }
    }
    if {$branch && [net_driver $net] ne ""} {
      lappend nets $net
    }
  }
  dict set branch_cache $net_name $nets
  return $nets
}

# tap by arrival
# the tree's input moves to the branch net within reach whose driver's arrival,
# plus the tree's own delay, brings its sinks nearest the target without
# passing it
proc tap_by_arrival {input sinks target net_name reach label} {
  global cts_delay_stage
  set candidates {}
  foreach net [branch_nets $net_name] {
    if {[distance_um $input [net_driver $net]] <= $reach} {
      lappend candidates $net
    }
  }
  if {![llength $candidates]} {
    puts "$label: no branch net of $net_name within $reach um"
    exit 1
  }
  set own ""
  set tap ""
  for {set round 0} {$round < 5} {incr round} {
    set best {}
    foreach net $candidates {
      set start [arrival [net_driver $net]]
      if {$own eq ""} {
        set key [distance_um $input [net_driver $net]]
      } else {
        set late [expr {$start + $own - $target}]
        set key [expr {$late > $cts_delay_stage / 4 ? 1e6 + $late : -$late}]
      }
      if {$best eq "" || $key < [lindex $best 0]} {
        set best [list $key $net]
      }
    }
    set next [lindex $best 1]
    if {$tap ne "" && [get_full_name $next] eq [get_full_name $tap]} {
      break
    }
    set tap $next
    $input disconnect
    $input connect [sta::sta_to_db_net $tap]
    estimate_parasitics -placement
    set own [expr {[mean_arrival $sinks] - [arrival [net_driver $tap]]}]
  }
  return $tap
}

# small buffers in front of the tree take up what the tap leaves early. the
# last one comes out again when it overshoots by more than it gained.
proc delay_to_target {input sinks target label} {
  global cts_delay_buffer cts_delay_stage cts_max_delay_stages micron
  set stages 0
  set early [expr {$target - [mean_arrival $sinks]}]
  while {$early > $cts_delay_stage / 2 && $stages < $cts_max_delay_stages} {
    set tap_net [$input getNet]
    lassign [$input getAvgXY] ok x y
    set load [get_pins [string map {\\ {}} [[$input getInst] getName]]/[[$input getMTerm] getName]]
    insert_buffer -buffer_cell $cts_delay_buffer -load_pins $load -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name $label\_delay$stages -net_name $label\_delay$stages\_net
    estimate_parasitics -placement
    set after [expr {$target - [mean_arrival $sinks]}]
    if {-$after > $early} {
      set net [$input getNet]
      set buffer [[$net getFirstOutput] getInst]
      [$buffer findITerm A] disconnect
      $input disconnect
      $input connect $tap_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    set early $after
    incr stages
  }
  puts [format "%s: %d delay buffers, %.1f ps from its target" $label $stages [expr {-$early}]]
}

# tiles first, from the registers' mean at the slow corner less the tile's own
# latency and an offset. the tile's tree is mostly wire and its own latency
# shrinks less than the register tree from SS to FF, so a tile balanced at SS
# clocks its registers about 60 ps after the top's load stages at FF. on routed
# top-r7 the paths into the tiles kept 59.8 ps of setup at SS and missed hold
# by 27.6 ps at FF, and the paths out of them kept 115.1 ps of setup and
# 31.4 ps of hold at FF: 30 ps earlier at SS leaves about 30 ps on each side.
set cts_block_offset_ps 30
set register_mean [mean_arrival [register_clock_pins]]
set root_net [get_nets -of_objects [get_pins -of_objects [get_cells clkbuf_pin_$clock_port*] -filter "direction == output"]]
dict for {name root} $tile_roots {
  set input [$root findITerm A]
  set pins [lmap entry [dict get $late_pins $name] {lindex $entry 2}]
  set latency [expr {[dict get $block_latency $name] + $cts_block_offset_ps}]
  set tap [tap_by_arrival $input $pins [expr {$register_mean - $latency}] [lindex [dict get $late_pins $name] 0 1] $cts_tap_reach clktile_$name]
  puts "clktile_$name tapped on [get_full_name $tap]"

  # register tree delayed
  # where even the earliest tap leaves the tiles late, the tiles move to the
  # net of the root buffer, and buffers go in front of the rest of the tree
  # there until the tiles are no longer late. at the root the delay reaches
  # every register; at a branch net below it (top-c10 tapped the east half's)
  # it would skew the balanced trunk.
  set stages 0
  if {[mean_arrival $pins] + $latency > $register_mean && [get_full_name $tap] ne [get_full_name $root_net]} {
    $input disconnect
    $input connect [sta::sta_to_db_net $root_net]
    set tap $root_net
    estimate_parasitics -placement
    puts "clktile_$name moved to the root net [get_full_name $root_net]"
  }
  while {[mean_arrival $pins] + $latency > $register_mean && $stages < $cts_max_delay_stages} {
    set loads {}
    foreach pin [get_pins -of_objects $tap -filter "direction == input"] {
      if {![string match clktile_* [get_full_name [get_cells -of_objects $pin]]]} {
        lappend loads $pin
      }
    }
    lassign [[sta::sta_to_db_pin [net_driver $tap]] getAvgXY] ok x y
    insert_buffer -buffer_cell $cts_block_buffer -load_pins $loads -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name clkbuf_register_delay$stages -net_name $clock_port\_register_delay$stages
    incr stages
    estimate_parasitics -placement
    set register_mean [mean_arrival [register_clock_pins]]
    set branch_cache {}
  }
  puts "register tree delayed by $stages buffers"
  delay_to_target $input $pins [expr {$register_mean - $latency}] clktile_$name
}

# each SRAM's clock pins aim at the earliest register that launches one of
# its worst hold paths, or at the registers' mean where none does. hold binds
# at the SRAM inputs, which keep about 30 ps of setup at SS. the SRAMs are
# first clocked at the registers' mean, since an unclocked SRAM has no paths.
# names are collected before any arrival is read, because a later timing
# query frees the paths (a crash in openroad otherwise).
proc launching_registers {cell} {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set names [lmap path [find_timing_paths -to $inputs -path_delay min -group_path_count 5000 -endpoint_path_count 50 -unique_paths_to_endpoint] {
    get_full_name [get_property $path startpoint]
  }]
  set pins {}
  foreach name [lsort -unique $names] {
    set start [get_cells -of_objects [get_pins $name]]
    if {![get_property $start is_macro]} {
      lappend pins {*}[get_pins -of_objects $start -filter "is_register_clock"]
    }
  }
  return $pins
}

foreach entry $macro_leaves {
  lassign $entry leaf pin net_name
  tap_by_arrival [$leaf findITerm A] [list $pin] $register_mean $net_name $cts_tap_reach [$leaf getName]
}

set macro_targets {}
foreach entry $macro_leaves {
  lassign $entry leaf pin net_name
  set launching [launching_registers [get_cells -of_objects $pin]]
  set target [expr {[llength $launching] ? [tcl::mathfunc::min {*}[lmap start $launching {arrival $start}]] : $register_mean}]
  dict set macro_targets [$leaf getName] $target
  set tap [tap_by_arrival [$leaf findITerm A] [list $pin] $target $net_name $cts_tap_reach [$leaf getName]]
  puts [format "%s tapped on %s, target %.1f ps, the earliest of %d launching registers" [$leaf getName] [get_full_name $tap] $target [llength $launching]]
  delay_to_target [$leaf findITerm A] [list $pin] $target [$leaf getName]
}
detailed_placement
estimate_parasitics -placement

# port budgets now count from the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# arrival at the slow corner: registers, tiles and SRAMs
proc balance_report {} {
  global blocks block_latency cts_late_masters cts_root_ports late_pins macro_leaves macro_targets
  set lines {}
  set times [lmap pin [register_clock_pins] {arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend lines [format "register_arrival_ps %.1f %.1f %.1f" [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  foreach port $cts_root_ports {
    if {$port ne $::clock_port} {
      set others [lmap pin [own_register_pins $port] {arrival $pin}]
      lappend lines [format "%s_register_arrival_ps %.1f %.1f %.1f" $port [tcl::mathfunc::min {*}$others] \
        [expr {[tcl::mathop::+ {*}$others] / [llength $others]}] [tcl::mathfunc::max {*}$others]]
    }
  }
  foreach name $blocks {
    set pins [lsort -real -index 0 [lmap entry [dict get $late_pins $name] {
      lassign [[lindex $entry 0] getAvgXY] ok x y
      list $x [arrival [lindex $entry 2]]
    }]]
    set times [lmap pin $pins {lindex $pin 1}]
    set step 0.0
    foreach west [lrange $times 0 end-1] east [lrange $times 1 end] {
      set step [expr {max($step, abs($east - $west))}]
    }
    set latency [dict get $block_latency $name]
    lappend lines [format "%s_latency_used_ps %.1f" $name $latency]
    lappend lines [format "%s_pin_arrival_ps %.1f %.1f" $name [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    lappend lines [format "%s_pin_skew_ps %.1f" $name [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    lappend lines [format "%s_neighbour_step_ps %.1f" $name $step]
    lappend lines [format "%s_offset_ps %.1f" $name [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $latency - $mean}]]
  }
  foreach master $cts_late_masters {
    set late {}
    foreach entry $macro_leaves {
      lassign $entry leaf pin
      if {[get_property [get_cells -of_objects $pin] ref_name] eq $master} {
        lappend late [expr {[arrival $pin] - [dict get $macro_targets [$leaf getName]]}]
      }
    }
    lappend lines [format "%s_from_target_ps %.1f %.1f" $master [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
  }
  return $lines
}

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
puts $summary "late_clock_pins [llength [concat {*}[dict values $late_pins]]]"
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
