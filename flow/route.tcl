# Global and detailed routing
source flow/setup.tcl
set ::flow_scan_en_free 1
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# The scan inputs are timed from the mean clock arrival, and some chain heads are clocked 25 ps
# later. Global routes hid part of that, which left a chain head 5 ps short of hold after
# detailed routing, so the flow asks 30 ps more hold of these inputs than sign-off does.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
  scan_in[13] scan_in[14]}]
set_input_delay {*}[at_mean_arrival clk] -min -30 $scan_core_inputs
set out $::env(STAGE_DIR)
set start [clock seconds]
set block [ord::get_db_block]

# Setup at the slow corner, hold at the fast one
proc report_timing_summary {file_name} {
  set handle [open $file_name w]
  puts $handle [format "setup WNS slow  %8.1f ps" [sta::worst_slack -scene slow -max]]
  puts $handle [format "setup TNS slow  %8.1f ps" [sta::total_negative_slack -scene slow -max]]
  puts $handle [format "hold WNS fast   %8.1f ps" [sta::worst_slack -scene fast -min]]
  puts $handle [format "hold TNS fast   %8.1f ps" [sta::total_negative_slack -scene fast -min]]
  puts $handle [format "hold WNS slow   %8.1f ps" [sta::worst_slack -scene slow -min]]
  close $handle
}

# Layers. M2 and M3 carry most of the load at placement while M4 and M5 are nearly idle, so
# M2 and M3 keep more room free for pin access and the rest is lifted.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

# Global route
pin_access
global_route -congestion_report_file $out/congestion.rpt -verbose
set global_time [expr {[clock seconds] - $start}]

# Antennas
repair_antennas
check_antennas -report_file $out/global_route_antennas.rpt

# Timing on global routes, repaired where needed
estimate_parasitics -global_routing
report_timing_summary $out/global_route_timing.rpt
# Margins cover the step from global routes to extracted wires, where slew grew by 8% and hold
# fell by up to 17 ps on the first run.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt

# Hold buffers and their legalisation cost some setup, which a second, smaller round recovers.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_final.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_timing_summary $out/global_route_repaired_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 > $out/hold_paths.rpt
write_db $out/global_route.odb
set repair_time [expr {[clock seconds] - $start - $global_time}]

# Detailed route
detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -verbose 1
set detailed_time [expr {[clock seconds] - $start - $global_time - $repair_time}]
check_antennas -report_file $out/antennas.rpt

# Router's markers
set markers 0
set handle [open $out/drc.rpt r]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $handle
set handle [open $out/route.rpt w]
puts $handle [format "router markers       %10d" $markers]
puts $handle [format "global route         %10d s on %d threads" $global_time $::env(THREADS)]
puts $handle [format "repair at global     %10d s on %d threads" $repair_time $::env(THREADS)]
puts $handle [format "detailed route       %10d s on %d threads" $detailed_time $::env(THREADS)]
close $handle

write_db $out/aqp.odb
