source flow/common.tcl

# typical corner, the routed parasitics and the tool's default activity
read_db $out/final.odb
read_libraries TT
set ::clock_tree_built 1
read_sdc constraints/$design\_func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $out/final.spef

# the platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021), so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# drop from the bumps' feed points, which make top-bumps writes
set prefix $out/reports/final_ir
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/bumps_$net.loc -error_file $prefix\_$net\_errors.rpt \
    -voltage_file $prefix\_$net\_voltage.csv
}
