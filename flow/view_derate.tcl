# timing checks of a block's input ports, measured by the timer, for
# views.tcl. write_timing_model leaves out set_timing_derate: a view written
# with the functional SDC's derates (cell and net delays 0.95 early, 1.05
# late) and one written after unset_timing_derate are the same file, byte for
# byte (tile-r4, FF). its setup and hold constraints are therefore those of
# nominal delays, while the block's own timing and flat timing derate the
# clock tree and the data path inside the block. the top derates the view's
# clock-to-output arcs as cell delays, but a check arc's constraint is not a
# delay and is taken as written: the load-bus hold at FF read +6.5 ps through
# the view and -5.9 ps flat (runs/flat_timing.rst).
#
# view_check_constraints writes, for every data input with check arcs in the
# written model and the clock port that the arcs name, the worst setup and
# hold constraint of the paths from that input into the block's registers, for a rising and a falling input, as
#   PORT CLOCK_PORT setup|hold rise|fall VALUE_PS
# with the input arriving at 0 after the clock's edge at its port and no
# uncertainty: hold = -(worst hold slack), setup = period - (worst setup
# slack). paths to output ports are left out (their output delays are
# unset). view_derate.py compares the figures without derates against the
# written model, which proves the method on that model, and then writes the
# figures with derates into the view.
proc view_check_constraints {lib file} {
  # the clock port of each input's check arcs, read from the model, since
  # an input delay with a reference pin (the SDC's at_mean_arrival) can only
  # be replaced by one of the same clock
  set related {}
  set clock_port ""
  set in [open $lib]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      continue
    }
    if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock_port]} {
      continue
    }
    if {[regexp {timing_type\s*:\s*(setup|hold)_rising} $line]} {
      if {![dict exists $related $clock_port] || [lsearch -exact [dict get $related $clock_port] $pin] < 0} {
        dict lappend related $clock_port $pin
      }
    }
  }
  close $in
  unset_output_delay [all_outputs]
  set f [open $file w]
  set measured 0
  foreach clk [all_clocks] {
    set sources [get_property $clk sources]
    if {[llength $sources] != 1} {
      continue
    }
    set source [get_full_name [lindex $sources 0]]
    if {[get_ports -quiet $source] eq "" || ![dict exists $related $source]} {
      continue
    }
    set inputs {}
    foreach name [dict get $related $source] {
      lappend inputs [get_ports $name]
    }
    set period [get_property $clk period]
    set_clock_uncertainty -setup 0 $clk
    set_clock_uncertainty -hold 0 $clk
    # a port whose SDC delay has a reference pin of another clock keeps it,
    # and takes this clock's delay beside it; its paths are searched one by
    # one and only those that this clock captures count
    set searched {}
    foreach port $inputs {
      if {[catch {set_input_delay 0 -clock $clk $port}]} {
        set_input_delay 0 -clock $clk -add_delay $port
        dict set searched $port 1
      }
    }
    # a port with check arcs to more than one clock port feeds registers of
    # several clocks: its port slack is the worst over every capturing clock
    # (the top's scan_en into rx_clk read the rx_clk-to-core_clk paths into
    # the tiles, bounded by a set_max_delay, 2,213 ps from the model's arc),
    # so its paths are searched one by one too
    foreach port $inputs {
      set name [get_full_name $port]
      set clock_ports 0
      dict for {other names} $related {
        if {[lsearch -exact $names $name] >= 0} {
          incr clock_ports
        }
      }
      if {$clock_ports > 1} {
        dict set searched $port 1
      }
    }
    # the slack of an input port is the worst of the paths from it, from
    # one timing update: a search from each port (find_timing_paths) gave
    # the same figures on tile-r4 in 11 minutes at FF
    foreach port $inputs {
      set name [get_full_name $port]
      foreach tr {rise fall} {
        foreach {delay kind} {min hold max setup} {
          if {[dict exists $searched $port]} {
            set worst ""
            foreach path [find_timing_paths -${tr}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
              if {[get_property $path endpoint_clock] ne $clk} {
                continue
              }
              set slack [get_property $path slack]
              if {$worst eq "" || $slack < $worst} {
                set worst $slack
              }
            }
          } else {
            set worst [get_property $port slack_${delay}_$tr]
          }
          if {$worst eq "" || abs($worst) > 1e20} {
            continue
          }
          if {$kind eq "hold"} {
            set value [expr {-$worst}]
          } else {
            set value [expr {$period - $worst}]
          }
          puts $f [format "%s %s %s %s %.5f" $name $source $kind $tr $value]
          incr measured
        }
      }
    }
  }
  close $f
  return $measured
}
