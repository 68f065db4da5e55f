# Outline, rows, tracks and routing layers
source flow/setup.tcl
set ::flow_scan_en_free 1
read_sdc constraints/aqp_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline, fixed at RTL freeze. The synthesized cells (7,944.1 um2) and SRAMs (11,235.8 um2)
# at 53% give 36,188 um2 of core in a 2:1 outline. The core height is rounded to a multiple of
# 2.16 um (eight rows), so that SRAMs flush with the core's top keep their M4 pins on track.
set margin 2.16
set width 272.16
set height 133.92
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Reports
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set report [open $::env(STAGE_DIR)/floorplan.rpt w]
puts $report [format "cell area        %10.1f um2" $cell_area]
puts $report [format "SRAM area        %10.1f um2" $macro_area]
puts $report [format "core             %10.2f x %.2f um" $width $height]
puts $report [format "die              %10.2f x %.2f um" $die_width $die_height]
puts $report [format "utilisation      %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
close $report
report_design_area
check_setup

write_db $::env(STAGE_DIR)/aqp.odb
