# Trial, not part of the flow: the ECO stage with the clock gate groups balanced again on the
# routed tree. It stands in for flow/eco.tcl in the ECO stage of a build of commit b3dcd40
# (INPUT_ODB=build/aqp/route/aqp.odb), and writes to STAGE_DIR like that stage; run record
# runs/release_1_3.rst, section "A second ECO, balanced on the routed tree".
# Hold repair on the routed block, timed on extracted wires
source flow/setup.tcl
set ::flow_scan_en_free 1
set ::clock_tree_built 1
set out $::env(STAGE_DIR)
set start [clock seconds]
set block [ord::get_db_block]

proc report_timing_summary {file_name} {
  set handle [open $file_name w]
  puts $handle [format "setup WNS slow  %8.1f ps" [sta::worst_slack -scene slow -max]]
  puts $handle [format "setup TNS slow  %8.1f ps" [sta::total_negative_slack -scene slow -max]]
  puts $handle [format "hold WNS fast   %8.1f ps" [sta::worst_slack -scene fast -min]]
  puts $handle [format "hold TNS fast   %8.1f ps" [sta::total_negative_slack -scene fast -min]]
  puts $handle [format "hold WNS slow   %8.1f ps" [sta::worst_slack -scene slow -min]]
  close $handle
}

# Extracted parasitics for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/routed.spef
}
read_sdc $::env(SDC_FILE)
report_timing_summary $out/before.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 > $out/hold_before.rpt

# Masters before the repair, to find new and resized cells
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Clock gate groups on the routed tree. The tree stage balances the groups on placement
# estimates of its wires, and routing moved their arrivals by 5 to 38 ps against those, the
# most where a group's tree wires are longest. On the extracted wires, the groups whose earliest
# registers open the spread of the clk registers each get a BUFx12 ahead of their clock gate
# (about 22 ps at the slow corner), earliest first, as long as none of their registers then
# passes the latest register; of those prefixes the one that leaves the smallest spread is taken.
proc rising_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    return NaN
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend nets {*}[tree_nets $output]
    }
  }
  return $nets
}

set group_list {}
foreach iterm [[$block findNet clk_regs] getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend group_list [list free [[$iterm getInst] findITerm A] [[$iterm getInst] findITerm Y]]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend group_list [list [$inst getName] [$inst findITerm CLK] [$inst findITerm GCLK]]
  }
}
sta::worst_slack_cmd max
set spans {}
foreach group $group_list {
  lassign $group name input output
  set times {}
  foreach net [tree_nets [$output getNet]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend times [rising_arrival [sta::find_pin [$inst getName]/CLK] max]
      }
    }
  }
  if {![llength $times] || "NaN" in $times} {
    utl::error FLW 40 "no slow-corner clock arrival at every register of $name"
  }
  lappend spans [list $name $input [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set spans [lsort -real -index 2 $spans]
set latest [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 3}]]
set step 22.0
set best_count 0
set best_spread [expr {$latest - [lindex $spans 0 2]}]
set spread_before $best_spread
for {set count 1} {$count <= [llength $spans]} {incr count} {
  lassign [lindex $spans [expr {$count - 1}]] name input first last
  if {$last + $step > $latest} break
  set earliest 1e9
  foreach span [lrange $spans 0 [expr {$count - 1}]] {
    set earliest [expr {min($earliest, [lindex $span 2] + $step)}]
  }
  foreach span [lrange $spans $count end] {
    set earliest [expr {min($earliest, [lindex $span 2])}]
  }
  if {$latest - $earliest < $best_spread - 0.05} {
    set best_spread [expr {$latest - $earliest}]
    set best_count $count
  }
}
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach span [lrange $spans 0 [expr {$best_count - 1}]] {
  lassign $span name input first last
  lassign [$input getAvgXY] found x y
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
    -load_pins [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name routed_clock_delay_$index -net_name routed_clock_delay_net_$index
  utl::info FLW 41 "routed_clock_delay_$index ahead of $name: clk registers [format %.1f $first] to [format %.1f $last] ps"
  incr index
}
utl::info FLW 39 "$best_count clock gate groups delayed on the routed tree, clk spread\
  [format %.1f $spread_before] ps, expected [format %.1f $best_spread] ps"

# Layers and capacities as in global routing
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

# Hold buffers. The margin covers the small difference between this extraction and sign-off's,
# which was under 1 ps on the third pass.
global_route -start_incremental
if {[sta::worst_slack -scene slow -max] < 0} {
  repair_timing -setup -repair_tns 100
}
repair_timing -hold -hold_margin 5 -setup_margin 0

# Only new and resized cells move in legalisation, so that the rest keeps its timed places.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Detailed routing of the patch. On a reloaded routed block the router took the old wires as
# obstacles beside fresh guides and began with about a million markers, so every signal wire
# is removed and the block is routed again from its guides.
set rerouted 0
if {[llength $changed]} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
if {[llength $changed]} {
  detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -verbose 1
} else {
  close [open $out/drc.rpt w]
}
check_antennas -report_file $out/antennas.rpt

# The database is written ahead of extraction, which drops the router's patches.
write_db $out/aqp.odb

# Timing after the patch, extracted again
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/aqp.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/aqp.spef
}
report_timing_summary $out/after.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 > $out/hold_after.rpt

# Router's markers and the size of the patch
set markers 0
set handle [open $out/drc.rpt r]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $handle
set handle [open $out/eco.rpt w]
puts $handle [format "cells added or resized %8d" [llength $changed]]
puts $handle [format "nets routed again      %8d" $rerouted]
puts $handle [format "router markers         %8d" $markers]
puts $handle [format "run time               %8d s on %d threads" [expr {[clock seconds] - $start}] \
  $::env(THREADS)]
close $handle
