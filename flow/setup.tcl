# OpenROAD session settings common to every stage
set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# Slow and fast corners, LVT, SLVT and RVT
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT RVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # fakeram_256x128 has one view, which serves both corners
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

# Previous stage, or the synthesized netlist
if {[info exists ::env(INPUT_ODB)]} {
  read_db $::env(INPUT_ODB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_verilog $::env(BUILD_DIR)/synth/aqp.v
  link_design aqp
}

# Cells the flow never picks. Scan flops and clock gates stay free, so that repairs can size them.
# RVT cells are taken only by the hold repair and the leakage recovery, which free them by name.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}

# Wire parasitics from the platform's correlation
source $platform/setRC.tcl
# M8 and M9 carry only supply straps, and the platform leaves them without resistance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
