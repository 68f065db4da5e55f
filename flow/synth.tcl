# Synthesis of aqp to ASAP7 at the slow corner
yosys -import

set out $::env(STAGE_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lanes $::env(LANES)

# Slow-corner libraries
set vts $::env(SYNTH_VT)
set libs {}
foreach vt $vts {
  lappend libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $vts 0]_SS_nldm_220123.lib
set macro_lib $lib_dir/fakeram_256x128.lib

# DFFHQx4 is barred so that every flop maps to DFFHQN, which has a scan twin.
# Scan and gate cells stay out of mapping, and only the RTL's own ICG instances remain.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

# Cells as black boxes
foreach lib [concat $libs [list $macro_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaboration
read_slang --top aqp --keep-hierarchy -G LANES=$lanes -D SYNTHESIS --ignore-assertions \
  {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top aqp

# Generic synthesis. Flops are named after their registers before flattening, so every name
# keeps its instance path even where a register drives a port of its module.
synth -top aqp -run :fine
synth -top aqp -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
splitnets
yosys rename -wire {t:$_*DFF*}
flatten
opt -purge
yosys rename -wire {t:$_*DFF*}

# Flop mapping, then logic mapping for delay. ABC's own liberty script recovers area along any
# path that meets its target and left the banks' saturating adders as ripple chains, so
# flow/abc.script maps for delay with choices and then sizes and buffers the result.
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
abc -script flow/abc.script -constr $constraints {*}$lib_args {*}$dont_use_args

# Netlist clean-up
# The RTL's keep on the part multiplier registers has done its job once the flops are named, so we
# drop it after abc. Left on, it holds the inverter that abc builds to drive such a name in true
# polarity behind a QN-only flop, even where no cell reads that net.
setattr -unset keep w:*
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Netlist and reports
tee -o $out/check.rpt check
tee -o $out/stat.rpt stat {*}$lib_args -liberty $macro_lib
write_verilog -noattr -noexpr -nohex -nodec $out/aqp.v
