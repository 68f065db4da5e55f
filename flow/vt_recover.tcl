# Leakage recovery: data cells and flops to RVT wherever setup allows
source flow/setup.tcl
set ::flow_scan_en_free 1
set ::clock_tree_built 1
set out $::env(STAGE_DIR)
set start [clock seconds]
set block [ord::get_db_block]
set db [ord::get_db]

# A swap keeps the footprint and the pins, so the ECO stage's extraction stays valid. Extracting
# here would also drop the router's patches from the database.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}
read_sdc $::env(SDC_FILE)

# Cells go back to LVT below this setup slack at SS
set margin 15.0

proc timing_summary {handle label} {
  puts $handle [format "%-12s setup WNS slow %7.1f ps  TNS %8.1f ps  hold WNS fast %6.1f ps  slow %6.1f ps" \
    $label [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene fast -min] [sta::worst_slack -scene slow -min]]
  flush $handle
}

# Standard-cell leakage at SS, by threshold voltage
proc leakage_summary {handle label} {
  set scene [sta::find_scene slow]
  set counts [dict create R 0 L 0 SL 0]
  set leakage [dict create R 0.0 L 0.0 SL 0.0]
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|FILLER)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} continue
    dict incr counts $vt
    dict set leakage $vt [expr {[dict get $leakage $vt] + [lindex [sta::instance_power $inst $scene] 2]}]
  }
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  set total [expr {([dict get $leakage R] + [dict get $leakage L] + [dict get $leakage SL]) * 1e6}]
  puts $handle [format "%-12s leakage SS %8.2f uW  RVT %6d  LVT %6d  SLVT %4d (%.2f %%)" $label $total \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / $cells}]]
  flush $handle
  return $total
}

# Worst setup slack at SS through a cell's data pins
proc cell_slack {name} {
  set worst 1e9
  foreach pin $::data_pins($name) {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_vt {name to} {
  set inst [$::block findInst $name]
  regsub {_75t_(R|L|SL)$} [[$inst getMaster] getName] _75t_$to target
  $inst swapMaster [$::db findMaster $target]
}

set report [open $out/vt.rpt w]
timing_summary $report input
set input_wns [sta::worst_slack -scene slow -max]
set leakage_before [leakage_summary $report input]

# The clock network keeps its Vt, so that the tree's balance holds
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

# Candidates: LVT logic, flops and hold buffers
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master] || [dict exists $clock_cells $name]} continue
  if {[regexp {^(TAPCELL|FILLER|TIE|ICG)} $master]} continue
  lappend candidates $name
  set ::data_pins($name) {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend ::data_pins($name) [get_pins $name/[[$iterm getMTerm] getName]]
  }
}
puts $report "candidates: [llength $candidates], clock network cells left alone: [dict size $clock_cells]"

# Everything to RVT, then back to LVT on every path short of the margin
set rvt [dict create]
foreach name $candidates {
  swap_vt $name R
  dict set rvt $name 1
}
timing_summary $report "all RVT"

# Cells that went back and now sit in slack get another try, at falling thresholds. Only the
# cells of the current try go back, so that one try never undoes the last.
foreach threshold {inf 80 50 35} {
  set tried [dict create]
  if {$threshold ne "inf"} {
    foreach name $candidates {
      if {[dict exists $rvt $name] || [cell_slack $name] < $threshold} continue
      swap_vt $name R
      dict set rvt $name 1
      dict set tried $name 1
    }
    puts $report "threshold $threshold ps: [dict size $tried] cells tried again in RVT"
  }
  for {set pass 1} {$pass <= 20} {incr pass} {
    if {[sta::worst_slack -scene slow -max] >= $margin} break
    set reverted {}
    foreach name [dict keys [expr {$threshold eq "inf" ? $rvt : $tried}]] {
      if {[cell_slack $name] < $margin} {
        lappend reverted $name
      }
    }
    if {![llength $reverted]} break
    foreach name $reverted {
      swap_vt $name L
      dict unset rvt $name
      dict unset tried $name
    }
    puts $report "  pass $pass: [llength $reverted] cells back to LVT, [dict size $rvt] in RVT"
    flush $report
  }
  timing_summary $report "after $threshold"
}

# An RVT driver switches slower, and every Liberty pin allows 320 ps of slew, so the RVT driver
# of any load above 90% of that goes back to LVT. Loads are checked rather than drivers, because
# a strong buffer on a long wire shows a sharp edge at its own pin and a slow one at the far end.
# The scan_en tree broke the limit on its SE loads (323 ps) before this step was added.
set slew_guard [expr {0.9 * 320}]
set loads [get_pins -hierarchical * -filter "direction == input"]
for {set pass 1} {$pass <= 5} {incr pass} {
  set reverted [dict create]
  foreach pin $loads {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_guard} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[string match *_ASAP7_75t_R [get_property $cell ref_name]]} {
        dict set reverted [[sta::sta_to_db_inst $cell] getName] 1
      }
    }
  }
  if {![dict size $reverted]} break
  foreach name [dict keys $reverted] {
    swap_vt $name L
    dict unset rvt $name
  }
  puts $report "slew pass $pass: [dict size $reverted] RVT drivers back to LVT"
}

# Pin loads and slews change with the swaps, so a path may end short of the margin (or of the
# input's own slack, where that was lower) with no retried cell on it. Such cells go back to LVT
# whole. Where no RVT cell reads under the floor at its own pins (seen once at -1,111 ps, before
# the slew step came first), the RVT cells of the worst path go back instead.
set floor [expr {min($margin, $input_wns)}]
for {set pass 1} {$pass <= 20} {incr pass} {
  if {[sta::worst_slack -scene slow -max] >= $floor} break
  set reverted {}
  foreach name [dict keys $rvt] {
    if {[cell_slack $name] < $floor} {
      lappend reverted $name
    }
  }
  if {![llength $reverted]} {
    set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      if {[string match *_ASAP7_75t_R [get_property $cell ref_name]]} {
        lappend reverted [[sta::sta_to_db_inst $cell] getName]
      }
    }
    set reverted [lsort -unique $reverted]
  }
  if {![llength $reverted]} break
  foreach name $reverted {
    swap_vt $name L
    dict unset rvt $name
  }
  puts $report "  guard pass $pass: [llength $reverted] cells back to LVT"
}

timing_summary $report final
set leakage_after [leakage_summary $report final]
puts $report [format "leakage at SS cut by %.1f %%, %d cells in RVT, run time %d s on %d threads" \
  [expr {100.0 * (1 - $leakage_after / $leakage_before)}] [dict size $rvt] \
  [expr {[clock seconds] - $start}] $::env(THREADS)]
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 > $out/hold_paths.rpt

set final_wns [sta::worst_slack -scene slow -max]
if {$final_wns < $floor} {
  utl::error FLW 38 "setup at SS ends at [format %.1f $final_wns] ps, under $floor ps"
}
write_db $out/aqp.odb
