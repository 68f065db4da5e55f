# Hand-off views of the finished block, one view for each session
set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
set out $::env(STAGE_DIR)
set view $::env(VIEW)

# The mode constraints take both corners, so that the register chosen for the port budgets lies
# near the mean arrival at either corner.
set corners [dict get {func {slow fast} shift {slow fast} netlist {}} $view]
if {[llength $corners]} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {LVT SLVT RVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

# Constraints of each mode as plain SDC, with every port budget resolved to its reference
# register, so that they read without the project's scripts
if {$view in {func shift}} {
  read_sdc constraints/aqp_$view.sdc
  write_sdc -no_timestamp $out/aqp_$view.sdc
}

# Abstract and netlists. Fill stays out of both. Taps go into the netlist with supply pins,
# which layout versus schematic compares, and stay out of the one for simulation and timing.
if {$view eq "netlist"} {
  write_abstract_lef -bloat_occupied_layers $out/aqp.lef
  set fill {}
  set taps {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      switch [$master getType] {
        CORE_SPACER {lappend fill [$master getName]}
        CORE_WELLTAP {lappend taps [$master getName]}
      }
    }
  }
  write_verilog -remove_cells [concat $fill $taps] $out/aqp.v
  write_verilog -include_pwr_gnd -remove_cells $fill $out/aqp_pg.v
}
