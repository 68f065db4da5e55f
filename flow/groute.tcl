# Global routing and repair on global routes
source flow/setup.tcl
set ::flow_scan_en_free 1
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# The scan inputs are timed from the mean clock arrival, and some chain heads are clocked 25 ps
# later. Global routes hid part of that, which left a chain head 5 ps short of hold after
# detailed routing, so the flow asks 30 ps more hold of these inputs than sign-off does.
proc tighten_scan_hold {} {
  set inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
    scan_in[13] scan_in[14]}]
  set_input_delay {*}[at_mean_arrival clk] -min -30 $inputs
}
tighten_scan_hold
set out $::env(STAGE_DIR)
set start [clock seconds]
set block [ord::get_db_block]
set tree_hold_buffers [llength [get_cells hold*]]

# Port budgets count from the clock arrivals on the current routes, so the SDC is read again
# whenever those may have changed, and the parasitics once more for its loads.
proc time_global_routes {} {
  estimate_parasitics -global_routing
  read_sdc $::env(SDC_FILE)
  tighten_scan_hold
  estimate_parasitics -global_routing
}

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
# The clock tree is built against M5 wire resistance, so clock nets between tree buffers are
# kept on M4 and above (M4 and M5 have about 20 ohm/um, M2 46). On M2 and M3 such a net took
# 66 ps and gave 200 ps of slew at global route. The router applies the clock range only to
# these nets, and nets that reach registers, clock gates or SRAMs keep the signal layers.
set_routing_layers -signal M2-M7 -clock M4-M7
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

# Timing on global routes
time_global_routes
report_timing_summary $out/global_route_timing.rpt

# The slew and load margins cover the step from global routes to extracted wires, where slew grew
# by 8% on the first run. Hold gets a small margin only: every hold buffer reroutes its nets here,
# and a 20 ps margin put over 10,000 endpoints (mostly scan inputs) into a repair of more than an
# hour, while the ECO stage repairs hold on extracted wires anyway.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
time_global_routes
report_timing_summary $out/global_route_first_round_timing.rpt
set first_round_hold_buffers [llength [get_cells hold*]]

# The hold buffers are legalised, and the router then rips up and reroutes the nets that cross
# the edges they crowd, clock nets among them, so hold falls again (from +20 to -34 ps on the
# fourth pass). A second round recovers setup and repairs hold again, and only new and resized
# cells move in its legalisation.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $out/congestion_final.rpt
check_placement -verbose
time_global_routes
report_timing_summary $out/global_route_repaired_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 > $out/hold_paths.rpt
set repair_time [expr {[clock seconds] - $start - $global_time}]

# Clocks, per corner
report_clock_skew -scenes slow > $out/clock.rpt
report_clock_skew -scenes fast -hold >> $out/clock.rpt
report_clock_latency -scenes slow >> $out/clock.rpt
report_clock_latency -scenes fast >> $out/clock.rpt

# Hold buffers and run time
set handle [open $out/groute.rpt w]
set hold_buffers [llength [get_cells hold*]]
puts $handle [format "%-21s%10d" "hold buffers, tree" $tree_hold_buffers]
puts $handle [format "%-21s%10d" "hold buffers, round 1" [expr {$first_round_hold_buffers - $tree_hold_buffers}]]
puts $handle [format "%-21s%10d" "hold buffers, round 2" [expr {$hold_buffers - $first_round_hold_buffers}]]
puts $handle [format "%-21s%10d" "hold buffers added" [expr {$hold_buffers - $tree_hold_buffers}]]
puts $handle [format "global route         %10d s on %d threads" $global_time $::env(THREADS)]
puts $handle [format "repair at global     %10d s on %d threads" $repair_time $::env(THREADS)]
close $handle
set hold [sta::worst_slack -scene fast -min]
if {$hold < 0} {
  utl::warn FLW 30 "hold misses by [format %.1f $hold] ps at the fast corner on global routes"
}

write_db $out/aqp.odb
