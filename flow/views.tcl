# Hand-off views of the finished block: abstract, netlist, constraints of each mode and one timing
# model per corner. Each view runs in a session of its own with one corner loaded, because with
# both corners loaded a fast model can take the slow clock-to-output delays.
set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
set out $::env(STAGE_DIR)
set view $::env(VIEW)

# One corner
set corner [expr {$view eq "fast" ? "fast" : "slow"}]
set tag [expr {$corner eq "fast" ? "FF" : "SS"}]
define_corners $corner
foreach vt {LVT SLVT} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1

# Timing models. The port drivers in the block's own SDC stand for the encoder's logic outside,
# and a model would count them into every arc, so they are left out here.
if {$view in {slow fast}} {
  rename set_driving_cell flow_set_driving_cell
  proc set_driving_cell {args} {}
  read_spef $::env(FINAL_DIR)/aqp.spef
  read_sdc constraints/aqp_func.sdc
  write_timing_model -library_name aqp_$view $out/aqp_$view.lib
}

# Abstract and netlist, without fill
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/aqp.lef
  write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $out/aqp.v
}

# Constraints of each mode, as one file with the tree built
if {$view in {func shift}} {
  read_sdc constraints/aqp_$view.sdc
  write_sdc -no_timestamp $out/aqp_$view.sdc
}
