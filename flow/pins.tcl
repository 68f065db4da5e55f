# Pins by interface and edge
source flow/setup.tcl
suppress_message PPL 70
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

# Ports of a pattern, buses in bit order
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lmap port [get_ports $pattern] {get_name $port}]
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Pins in a row along one edge, from a start point in steps of pitch
proc place_row {names layer edge start pitch} {
  global die_width
  set position $start
  foreach name $names {
    switch $edge {
      south {
        place_pin -pin_name $name -layer $layer -location [list $position 0] \
          -pin_size {0.024 0.192} -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer $layer -location [list $die_width $position] \
          -pin_size {0.192 0.024} -force_to_die_boundary
      }
      west {
        place_pin -pin_name $name -layer $layer -location [list 0 $position] \
          -pin_size {0.192 0.024} -force_to_die_boundary
      }
    }
    set position [expr {$position + $pitch}]
  }
  return $position
}

# South edge, on M5, listed west to east. The clock and reset sit at the centre with the
# statistics handshake beside them, slot 0 of the beat runs west and slot 1 east. The propagate
# stream lies west of the statistics pins with its handshake at the end nearest the centre,
# because prop_ready feeds the output FIFO's control.
set centre [expr {$die_width / 2}]
set pitch 0.432
set slot0 [concat [lreverse [lrange [ports {stat_data[*]}] 0 87]] {stat_valid stat_ready}]
set slot1 [lrange [ports {stat_data[*]}] 88 end]
set west [expr {$centre - $pitch - [llength $slot0] * $pitch}]
place_row $slot0 M5 south $west $pitch
place_row {clk rst_n} M5 south [expr {$centre - $pitch / 2}] $pitch
place_row $slot1 M5 south [expr {$centre + 1.5 * $pitch}] $pitch
set prop [concat [lreverse [ports {prop_data[*]}]] {prop_last prop_row_odd prop_lane prop_valid prop_ready}]
place_row $prop M5 south [expr {$west - 4.32 - [llength $prop] * $pitch}] $pitch

# East edge, on M4, low beside the mapper
set pitch 0.48
place_row [ports {qp_valid qp_ready qp_last qp_data[*]}] M4 east 4.32 $pitch

# West edge, on M4: the ring low beside its node, then scan
set next [place_row [ports {ring_clk ring_rst_n ring_in_strobe ring_in_data[*] ring_out_strobe ring_out_data[*]}] \
  M4 west 4.32 $pitch]
place_row [ports {scan_en scan_in[*] scan_out[*]}] M4 west [expr {$next + 2.4}] $pitch

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "unplaced pins: $unplaced"
}

write_db $::env(STAGE_DIR)/aqp.odb
