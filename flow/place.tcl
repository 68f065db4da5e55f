# Placement
source flow/setup.tcl
set ::flow_scan_en_free 1
read_sdc constraints/aqp_func.sdc
set_routing_layers -signal M2-M7 -clock M2-M7
set out $::env(STAGE_DIR)
set start [clock seconds]

# Synthesis buffers out, port buffers in
remove_buffers
buffer_ports -inputs -outputs

# Global placement, timed at both corners
global_placement -timing_driven -density 0.6

# Scan ties by location. Before placement the SI ties were grouped in name order, which can span
# the die, so each tie now serves the next 32 flops along a 10 um band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set ties [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match scan_tie_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set group [expr {int(ceil(double([llength $flops]) / [llength $ties]))}]
foreach tie_name $ties {
  set members [lrange $flops 0 [expr {$group - 1}]]
  set flops [lrange $flops $group end]
  set tie [$block findInst $tie_name]
  set net [[$tie findITerm L] getNet]
  set x 0
  set y 0
  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $net
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  if {[llength $members]} {
    $tie setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  }
}

# Electrical repair
estimate_parasitics -placement
report_worst_slack -max > $out/global_placement_slack.rpt
repair_design

# Register cloning
source flow/clone.tcl

# Legal placement, then repair of the nets that legalization stretched
detailed_placement
estimate_parasitics -placement
repair_design

# Setup repair by threshold voltage and size only. This is where SLVT cells enter, on failing
# paths alone, and their share is held under 35% below.
repair_timing -setup -sequence "vt_swap,sizeup,swap" -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Clone record, from legal placement
write_clone_record $out/clone_record.csv

# Timing. Setup is worst at the slow corner and hold at the fast one.
report_worst_slack -max > $out/timing.rpt
report_tns -max >> $out/timing.rpt
report_worst_slack -min >> $out/timing.rpt
report_check_types -scenes slow -max_slew -max_capacitance -violators >> $out/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 \
  -format end > $out/endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 > $out/paths.rpt

# Worst setup slack at each register's D by unit and pipeline stage (lane registers end in _eN)
set worst {}
set failing {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  set unit aqp
  regexp {^(lane1\.u_lane1|[^.]+)\.} $name -> unit
  set stage [expr {[regexp {_e(\d+)(\[|\$)} $name -> number] ? "E$number" : "-"}]
  set slack [get_property [sta::find_pin [$inst getName]/D] slack_max]
  set key [list $unit $stage]
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
  if {$slack < 0} {
    dict incr failing $key
  }
}
set report [open $out/stage_slack.rpt w]
puts $report [format "%-16s %-6s %12s %10s" unit stage "worst (ps)" failing]
foreach key [lsort -dictionary [dict keys $worst]] {
  puts $report [format "%-16s %-6s %12.1f %10d" {*}$key [dict get $worst $key] \
    [expr {[dict exists $failing $key] ? [dict get $failing $key] : 0}]]
}
close $report

# Area, utilisation and threshold voltages
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set report [open $out/area.rpt w]
puts $report [format "core area            %10.1f um2" $core_area]
puts $report [format "cells, taps, SRAMs   %10.1f um2" $area]
puts $report [format "utilisation          %10.1f %%" [expr {100 * $area / $core_area}]]
puts $report [format "standard cells       %10d" $cells]
puts $report [format "SLVT cells           %10d (%.1f %%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "run time             %10d s on %d threads" [expr {[clock seconds] - $start}] \
  $::env(THREADS)]
close $report
report_design_area
if {$slvt > 0.35 * $cells} {
  utl::error FLW 2 "SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]]% of all, above 35%"
}

# Supplies of the buffers that repair added
global_connect

write_db $out/aqp.odb
