# Scan chains by location
source flow/setup.tcl
set ::flow_scan_en_free 1
read_sdc $::env(SDC_FILE)
set out $::env(STAGE_DIR)
set start [clock seconds]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port that a flop's clock pin comes from, through the clock gates
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "clock net [$net getName] is driven by [$gate getName], which is no clock gate"
    }
    return [clock_root [[$gate findITerm CLK] getNet]]
  }
  error "clock net [$net getName] has no driver"
}

# Scan flops by clock
set domains {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  dict lappend domains $clock [list $x $y $inst]
}

# Order along a band: east in the lower half and back west in the upper half, so that a chain
# starts and ends at the west edge where its ports are. Each half is read in columns 2 um wide,
# up one column and down the next.
proc band_order {flops} {
  global dbu
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set column [expr {2 * $dbu}]
  set ordered {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] \
    direction {1 -1} {
    set keyed {}
    foreach flop $part {
      lassign $flop x y
      set index [expr {$x / $column}]
      set upward [expr {$index % 2 == 0}]
      lappend keyed [list [expr {$direction * $index}] [expr {$upward == ($direction > 0) ? $y : -$y}] \
        $flop]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lappend ordered {*}[lmap item $keyed {lindex $item 2}]
  }
  return $ordered
}

# The core clock's flops are cut by height into 15 bands of equal count, one chain each, and the
# ring clock's flops form chain 15.
set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set core_chains 15
set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [list $chain clk [band_order [lrange $core_flops $first $last]]]
}
lappend chains [list 15 ring_clk [band_order [dict get $domains ring_clk]]]

# Scan ties from placement and the ties on the scan outputs go
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL"} continue
  set tied_scan_out [expr {[llength [$net getBTerms]] && [string match scan_out* [[lindex [$net getBTerms] 0] getName]]}]
  if {![string match scan_tie_* $name] && !$tied_scan_out} continue
  odb::dbInst_destroy $inst
  if {!$tied_scan_out} {
    odb::dbNet_destroy $net
  }
  incr removed
}

# Port buffers, placed at their pins
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {port name} {
  global block buffer_master
  set bterm [$block findBTerm $port]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch each chain, scan_in through the flops' SI and QN to scan_out
set report [open $out/chains.rpt w]
puts $report [format "%-6s %-9s %7s %11s %12s" chain clock length inversions "wire (um)"]
foreach entry $chains {
  lassign $entry chain clock flops
  set in_buffer [port_buffer scan_in\[$chain\] scan_in_buffer_$chain]
  [$in_buffer findITerm A] connect [[$block findBTerm scan_in\[$chain\]] getNet]
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm Y] connect $net
  set wire 0
  lassign [$in_buffer getLocation] previous_x previous_y
  foreach flop $flops {
    lassign $flop x y inst
    [$inst findITerm SI] connect $net
    set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous_x $x
    set previous_y $y
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
  }
  set out_buffer [port_buffer scan_out\[$chain\] scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect $net
  [$out_buffer findITerm Y] connect [[$block findBTerm scan_out\[$chain\]] getNet]
  lassign [$out_buffer getLocation] x y
  set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
  # Every SDFH stage inverts, and the chain holds no other inverter.
  set length [llength $flops]
  puts $report [format "%-6d %-9s %7d %11s %12.0f" $chain $clock $length \
    [expr {$length % 2 ? "odd" : "even"}] [expr {double($wire) / $dbu}]]
}
close $report
global_connect

# Register cloning names each copy's output net after the copy itself, which Verilog readers
# refuse, so such nets are renamed.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_q
    incr renamed
  }
}

# Every scan flop in exactly one chain
set unstitched 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || [string match scan_tie_* [$net getName]]} {
    incr unstitched
  }
}
if {$unstitched} {
  utl::error FLW 3 "$unstitched scan flops are in no chain"
}
utl::info FLW 4 "stitched [llength $chains] chains, removed $removed tie cells, renamed $renamed nets"

# Legal placement and repair of the new nets
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max > $out/timing.rpt
report_tns -max >> $out/timing.rpt
report_worst_slack -min >> $out/timing.rpt
utl::info FLW 5 "stitch took [expr {[clock seconds] - $start}] s on $::env(THREADS) threads"

write_db $out/aqp.odb
