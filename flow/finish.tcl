# Fill, views and timing on extracted wires
source flow/setup.tcl
set out $::env(STAGE_DIR)
set start [clock seconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill every row. Filler cells carry only the supply rails, where decap cells could break
# spacing to routed M1.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect

# Views, written before extraction, which drops the router's patches
write_db $out/aqp.odb
write_def $out/aqp.def

# Extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/aqp.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/aqp.spef
}

# Functional mode, scan_en held low, port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Setup at the slow corner, hold at the fast one
set handle [open $out/timing.rpt w]
puts $handle [format "setup WNS slow  %8.1f ps" [sta::worst_slack -scene slow -max]]
puts $handle [format "setup TNS slow  %8.1f ps" [sta::total_negative_slack -scene slow -max]]
puts $handle [format "setup WNS fast  %8.1f ps" [sta::worst_slack -scene fast -max]]
puts $handle [format "hold WNS fast   %8.1f ps" [sta::worst_slack -scene fast -min]]
puts $handle [format "hold TNS fast   %8.1f ps" [sta::total_negative_slack -scene fast -min]]
puts $handle [format "hold WNS slow   %8.1f ps" [sta::worst_slack -scene slow -min]]
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 > $out/hold_paths.rpt

# Area, cells and threshold voltages. Fill and taps are left out of the cell count.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set area 0.0
set cells 0
set slvt 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    incr fill
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set handle [open $out/area.rpt w]
puts $handle [format "core area            %10.1f um2" $core_area]
puts $handle [format "cells, taps, SRAMs   %10.1f um2" $area]
puts $handle [format "utilisation          %10.1f %%" [expr {100 * $area / $core_area}]]
puts $handle [format "standard cells       %10d" $cells]
puts $handle [format "SLVT cells           %10d (%.1f %%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $handle [format "filler cells         %10d" $fill]
puts $handle [format "run time             %10d s on %d threads" [expr {[clock seconds] - $start}] \
  $::env(THREADS)]
close $handle
report_design_area
