source flow/common.tcl

# typical corner and the tool's default activity, on the routed top with its
# parasitics or, for a stage named place*, on the placed top with estimated ones
set placed [string match place* $::env(STAGE)]
read_db $out/[expr {$placed ? "place" : "final"}].odb
read_libraries TT
set ::clock_tree_built [expr {!$placed}]
read_sdc constraints/$design\_func.sdc
source $platform_dir/setRC.tcl
if {$placed} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef $out/final.spef
}

# sheet resistances as the sign-off command takes them. the platform gives M8
# and M9 none, which stops the analysis (PSM-0021), so they take M7's value
set tech [ord::get_db_tech]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}

# macro power as the sign-off command counts it: each tile draws its own run's
# workload power, and each SRAM 4 mW over its Liberty power
set tile_mw {}
set record [open runs/signoff.csv]
foreach line [split [read $record] \n] {
  if {[regexp {^tcl_tile,power_mw,([0-9.]+)$} $line -> tile_mw]} { break }
}
close $record
if {$tile_mw eq {}} { error "top_ir: runs/signoff.csv has no tcl_tile power_mw" }
set scene [sta::cmd_scene]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $blocks} {
    psm::set_inst_power $inst $scene [expr {$tile_mw * 1e-3}]
  } elseif {$master in $macros} {
    set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    psm::set_inst_power $inst $scene [expr {$watts + 4e-3}]
  }
}
report_power

# drop from the bumps' feed points, which top-bumps writes
set prefix $out/reports/[expr {$placed ? "place" : "final"}]_ir
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/bumps_$net.loc -error_file $prefix\_$net\_errors.rpt \
    -voltage_file $prefix\_$net\_voltage.csv
}
