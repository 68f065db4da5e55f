# SRAMs along the north edge
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Banks by lane
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {u_lane(\d+)\.u_bank(\d+)\.} [$inst getName] -> lane bank]} {
    error "no lane and bank in SRAM instance [$inst getName]"
  }
  dict set banks $lane $bank $inst
}

# Each lane takes half the width with two facing pairs of banks, (0, 1) and (2, 3). The first
# bank of a pair is mirrored, so both pin edges face the pair's channel, where its
# read-modify-write logic is placed. The pairs and the five gaps beside them share the width evenly.
set site 0.054
set sram_width 16.72
set sram_height 84.0
set channel 14.04
set pair_width [expr {2 * $sram_width + $channel}]
set gap [expr {($core_width - 4 * $pair_width) / 5}]
set y [expr {$core_top - $sram_height}]
dict for {lane lane_banks} $banks {
  foreach {first second} {0 1 2 3} {
    set pair [expr {2 * $lane + $first / 2}]
    set x [expr {$core_left + $gap + $pair * ($pair_width + $gap)}]
    set x [expr {$core_left + round(($x - $core_left) / $site) * $site}]
    set x_second [expr {$x + $sram_width + $channel}]
    set x_second [expr {$core_left + round(($x_second - $core_left) / $site) * $site}]
    place_macro -macro_name [[dict get $lane_banks $first] getName] \
      -location [list $x $y] -orientation MY
    place_macro -macro_name [[dict get $lane_banks $second] getName] \
      -location [list $x_second $y] -orientation R0
  }
}

# Rows are cut around the SRAMs with a halo, and placement blockages cover the same area.
set halo 1.08
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
    [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu}]]
}

# Report
set report [open $::env(STAGE_DIR)/macros.rpt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-36s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

write_db $::env(STAGE_DIR)/aqp.odb
