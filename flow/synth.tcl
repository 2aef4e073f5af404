yosys -import

set root [pwd]
source flow/platform.tcl
source flow/settings/$::env(DESIGN)_synth.tcl
set out $::env(OUT)
file mkdir $out/reports

# libraries
set ss_libs [corner_libs SS $synth_flavours]
foreach lib $ss_libs {
  read_liberty -lib -overwrite $lib
}
if {[info exists blackbox_libs]} {
  foreach lib $blackbox_libs {
    read_liberty -lib -overwrite $lib
  }
}
set lib_args {}
foreach lib $ss_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell [concat $dont_use_cells SDF* ICG*] {
  lappend dont_use_args -dont_use $cell
}

# elaboration
read_slang --top $design --ignore-assertions -D SYNTHESIS {*}$rtl_files
hierarchy -check -top $design

# generic synthesis, no adder map
synth -flatten -top $design -noabc
opt_clean -purge
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops and logic
dfflibmap -liberty [lindex [corner_libs SS L] end] {*}$dont_use_args
opt
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $root/flow/abc_delay.script -D $synth_period -constr $out/abc.constr {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# reports and netlist
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
