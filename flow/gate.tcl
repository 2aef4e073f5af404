source flow/common.tcl
open_stage $out/global_place.odb

# the sign-off SDC as written, since the flow's own copy frees scan_en
read_sdc constraints/$::env(DESIGN)_func.sdc
set block [ord::get_db_block]
set problems {}

# timing constraints
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  lappend problems "check_setup found unconstrained or unclocked points"
}

# supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$floating > 0} {
  lappend problems "$floating supply pins are unconnected"
}

# macros: fixed, inside the core, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED"} {
    lappend problems "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

foreach problem $problems {
  puts "gate: $problem"
}
if {[llength $problems] > 0} {
  exit 1
}
puts "gate: constraints, supplies and [llength $macros] macros clean"
