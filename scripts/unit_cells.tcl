yosys -import

set root [pwd]
source flow/platform.tcl
source flow/settings/$::env(DESIGN)_synth.tcl
set out $::env(OUT)
set flat [expr {$::env(HIERARCHY) eq "flat"}]
file mkdir $out

# libraries
set ss_libs [corner_libs SS $synth_flavours]
foreach lib $ss_libs {
  read_liberty -lib -overwrite $lib
}
set lib_args {}
foreach lib $ss_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell [concat $dont_use_cells SDF* ICG*] {
  lappend dont_use_args -dont_use $cell
}

# the tile enters the top as a black box from its RTL, so that no tile view is needed
set slang_args [expr {$flat ? {} : {--keep-hierarchy}}]
if {[info exists blackbox_libs]} {
  foreach lib [lsearch -all -inline -not -glob $blackbox_libs build/tcl_tile/*] {
    read_liberty -lib -overwrite $lib
  }
  lappend rtl_files {*}[lsort [glob rtl/tcl_tile*.sv]]
  lappend slang_args --blackboxed-module tcl_tile
}

# elaboration
read_slang --top $design --ignore-assertions -D SYNTHESIS {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# the flow's synthesis, flat or with the hierarchy kept
if {$flat} {
  synth -flatten -top $design -noabc
} else {
  synth -top $design -noabc
}
opt_clean -purge
splitnets
# the renaming changes no logic but orders the netlist that ABC reads, so it
# is kept to give the flow's flat count exactly
yosys rename -wire -suffix _reg {t:$_*DFF*}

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

# cells of every module
check -assert -mapped
tee -q -o $out/stat.json stat -json
