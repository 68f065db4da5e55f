# Synthesis of the trial top, with aqp as a black box
yosys -import

set out $::env(OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_lib $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz

read_liberty -overwrite -setattr liberty_cell -lib $flop_lib
read_liberty -overwrite -setattr liberty_cell -lib $logic_lib
read_slang --top aqp_top_trial --empty-blackboxes $out/aqp_stub.sv $out/aqp_top_trial.sv
hierarchy -check -top aqp_top_trial

# Flops keep their register names, as in the block's synthesis
synth -top aqp_top_trial -run :fine
synth -top aqp_top_trial -run fine:check
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $flop_lib -dont_use DFFHQx4* -dont_use *x1p* -dont_use *xp*
# The only logic left is the inverter behind each flop's QN, mapped here without ABC
set handle [open $out/inverter_map.v w]
puts $handle {module \$_NOT_ (input A, output Y);
  INVx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .Y(Y));
endmodule}
close $handle
techmap -map $out/inverter_map.v
splitnets
opt_clean -purge
check -assert -mapped

tee -o $out/stat.rpt stat -liberty $flop_lib -liberty $logic_lib
write_verilog -noattr -noexpr -nohex -nodec $out/aqp_top_trial.v
