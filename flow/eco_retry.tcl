# detailed routing of an ECO on a routed database, with a retry on DRT-1231.
#
# on top-r8 the router stopped in its second iteration with DRT-1231 on a
# pin without an access point (g_result[0].u_stage.answer[38]_reg/SE), a net
# that the repair had not touched. the error carries only its code, so the
# pin is read from the session's log (flow/stage.sh writes it). the wires of
# every net on that pin's cell go, and the router runs again, up to three
# times in all; any other error, a pin that the log does not name or a cell
# that the database does not hold stops the session.
proc access_point_pin {} {
  set log $::out/logs/$::env(STAGE).log
  if {![file exists $log]} {
    return ""
  }
  set file [open $log]
  set text [read $file]
  close $file
  set found ""
  foreach line [split $text \n] {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> found
  }
  return $found
}

# the router throws DRT-1231 when a worker's box cuts a pin whose every
# access point lies outside it (FlexDRWorker::initNet_term), so a pin that
# pin access gave points (#stdCellPinNoAp was 0 on top-r8) can still stop it
# when a later iteration's workers, at another offset, rip up its net. on
# top-r8 routing only the changed nets stopped so in the router's second
# iteration three times running, each time on another untouched pin
# (result-stage SE pins twice, a load-stage SI pin), and six access points a
# pin in place of the router's three stopped on the first of them again.
# with eco_full_reroute set, every signal wire therefore goes before the
# first attempt and the router lays the whole top again on the global
# route's guides, which the database keeps for every net, as the route stage
# did; the retry stays for a stop all the same.
if {![info exists ::eco_full_reroute]} {
  set ::eco_full_reroute 0
}

# detailed_route itself takes the retry, so that the tile's eco_route.tcl
# serves the top unchanged (flow/top_eco_route.tcl sources this file first)
if {[info commands detailed_route_once] eq ""} {
  rename detailed_route detailed_route_once
}
proc detailed_route {args} {
  set attempts 3
  set block [ord::get_db_block]
  if {$::eco_full_reroute} {
    set destroyed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "$::env(STAGE): wires of $destroyed nets destroyed, the whole design is routed again"
  }
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route_once {*}$args} message]} {
      puts "$::env(STAGE): detailed route done at attempt $attempt"
      return
    }
    set pin_name [access_point_pin]
    if {$attempt >= $attempts || ![string match *DRT-1231* $message] || $pin_name eq ""} {
      error $message
    }
    set cell_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $cell_name]]
    }
    if {$inst eq "NULL"} {
      error "$::env(STAGE): no cell for $pin_name after $message"
    }
    set cleared 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "$::env(STAGE): DRT-1231 on $pin_name, wires of $cleared nets destroyed, routing again"
  }
}
