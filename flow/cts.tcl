# Clock trees and timing repair
source flow/setup.tcl
# At 8 threads the stage gave three different databases in five runs from one input (two hold
# buffers' mirror orientation), and at one thread it repeated, so it runs on one.
set_thread_count 1
set ::flow_scan_en_free 1
read_sdc $::env(SDC_FILE)
set out $::env(STAGE_DIR)
set start [clock seconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the
# registers, so their clock pins wait off the tree and are hung on the register tree below.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend srams [list $inst [[$iterm getNet] getName]]
  $iterm disconnect
}

# Trees for clk and ring_clk
# Small leaf clusters keep the spread inside each gated group to about 20 ps. The tree builder's
# dummy loads are left out, because on this block they added clock power and spread. At each
# two-way split the builder lets one branch take at most a share of the clusters, 60% by
# default. The registers of a lane's gated groups crowd into part of the group's box, so with
# 60% the dense half's surplus clusters went to the other branch, whose buffer sat 40 to 50 um
# away from them; 90% lets the split follow the placement.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -clustering_unbalance_ratio 0.9 \
  -balance_levels -repair_clock_nets -dont_use_dummy_load
set tree_time [expr {[clock seconds] - $start}]

# Port budgets follow the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# Buffered nets of a tree, below a clock gate's or a port's net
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

# Latest or earliest rising clock edge at a pin, over the corners
proc rising_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    return NaN
  }
  return [sta::time_sta_ui [$path arrival]]
}

# The tree builder leaves some registers on branch nets between buffers. There they see the
# branch's slow edge (98 ps was seen at the typical corner after routing) and arrive 30 to 60 ps
# ahead of the rest of their group, so every such register gets a leaf buffer.
set branch_groups 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set registers {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend registers $iterm
    } else {
      incr branches
    }
  }
  if {!$branches || ![llength $registers]} continue
  set x 0
  set y 0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set location [list [expr {$x / [llength $registers] / $dbu}] [expr {$y / [llength $registers] / $dbu}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location $location \
    -load_pins [lmap iterm $registers {get_pins [[$iterm getInst] getName]/CLK}] \
    -buffer_name clock_leaf_buffer_$branch_groups -net_name clock_leaf_$branch_groups
  incr branch_groups
}
utl::info FLW 8 "gave $branch_groups groups of registers on branch nets a leaf buffer"

# The tree builder leaves its buffers where it wants them, over other cells, and legalising them
# moved whole gated groups by 10 to 15 ps. Every arrival below is read on a legal placement, and
# everything that loads the tree is in place before the groups are balanced.
detailed_placement

# Clock gate groups: the registers below each clock gate, and the free registers below clk_regs
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend pins [sta::find_pin [$inst getName]/CLK]
    }
  }
  return $pins
}

set groups {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  dict set groups [$inst getName] [list [$inst findITerm CLK] [tree_nets [[$inst findITerm GCLK] getNet]]]
}
set free_net [$block findNet clk_regs]
foreach iterm [$free_net getITerms] {
  if {[$iterm isOutputSignal]} {
    dict set groups free [list [[$iterm getInst] findITerm A] [tree_nets $free_net]]
  }
}

# Midrange of each group's latest rising edge at the slow corner, and the mean over all clk
# registers
proc group_midranges {groups} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set midranges {}
  set sum 0.0
  set count 0
  dict for {name group} $groups {
    set times {}
    foreach net [lindex $group 1] {
      foreach pin [register_pins $net] {
        lappend times [rising_arrival $pin max]
      }
    }
    if {![llength $times] || "NaN" in $times} {
      utl::error FLW 33 "no slow-corner clock arrival at every register of $name"
    }
    dict set midranges $name [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    set sum [expr {$sum + [tcl::mathop::+ {*}$times]}]
    incr count [llength $times]
  }
  return [list $midranges [expr {$sum / $count}]]
}

# Each facing pair of SRAMs gets a clock buffer at the top of its channel, beside both clock
# pins, fed from the nearest tree net that leaves the pair about 60 ps (slow corner) ahead of the
# registers' mean once the groups are balanced. Their inputs need 50 ps of hold, which the
# launching registers' own delay then covers with few hold buffers, while the read and write
# paths keep hundreds of ps. Balancing lifts the register mean to about the latest group's
# midrange, so the mean that the pairs lead is that of now, moved by the balancing to come.
lassign [group_midranges $groups] midranges register_mean
set sram_lead 60.0
set feed_delay 50.0
set mean [expr {[mean_clock_arrival clk slow] + [tcl::mathfunc::max {*}[dict values $midranges]] - $register_mean}]
set pins {}
foreach sram $srams {
  lassign $sram inst net_name
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  lappend pins [list $inst $pin_x $pin_y $net_name]
}
set pairs {}
set previous_x -1e30
foreach pin [lsort -integer -index 1 $pins] {
  lassign $pin inst pin_x pin_y net_name
  if {$pin_x - $previous_x > 20 * $dbu} {
    set key [list $pin_x $net_name]
  }
  dict lappend pairs $key $pin
  set previous_x $pin_x
}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set report [open $out/sram_clock.rpt w]
puts $report [format "%-10s %-30s %12s %14s  SRAMs" buffer "fed from" "wire (um)" "feed (ps)"]
set index 0
dict for {key members} $pairs {
  set net_name [lindex $key 1]
  set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members])}]
  set y [expr {[tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]] - 2 * $dbu}]
  set best ""
  set best_distance 1e30
  foreach net [tree_nets [$block findNet $net_name]] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrival [rising_arrival $pin max]
    if {$arrival eq "NaN" || $arrival > $mean - $sram_lead - $feed_delay} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    utl::error FLW 6 "no clock net is early enough for the SRAMs at x [expr {$x / $dbu}] um"
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach member $members {
    [[lindex $member 0] findITerm clk] connect $net
  }
  puts $report [format "%-10s %-30s %12.1f %14.1f  %s" sram_clock_buffer_$index [$best getName] \
    $best_distance $best_arrival [lmap member $members {[lindex $member 0] getName}]]
  incr index
}
puts $report [format "register mean to lead, slow corner: %.1f ps" $mean]
close $report
detailed_placement

# Clock gate latency. The tree builder balances gated groups against each other and against
# the free registers only coarsely, so each group whose midrange is more than 12 ps ahead of the
# latest group's gets a BUFx12 ahead of its clock gate, about 22 ps at the slow corner. Weaker
# buffers at the end of a long tree wire add up to 70 ps. The latest group is read with the SRAM
# buffers' load in place, and each pass is legalised before the next is read.
set delay_buffers 0
proc balance_groups {} {
  global groups target delay_buffers dbu
  for {set pass 0} {$pass < 4} {incr pass} {
    set midranges [lindex [group_midranges $groups] 0]
    if {![info exists target]} {
      set target [tcl::mathfunc::max {*}[dict values $midranges]]
    }
    set added 0
    dict for {name midrange} $midranges {
      if {$target - $midrange < 12} continue
      set iterm [lindex [dict get $groups $name] 0]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
        -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_delay_$delay_buffers -net_name clock_delay_net_$delay_buffers
      incr delay_buffers
      incr added
    }
    if {!$added} break
    detailed_placement
  }
}
balance_groups

# Late branches. Inside a group, a branch buffer that drives more leaf buffers or longer wires
# than its siblings leaves its registers up to 30 ps after the rest of the group. Each branch
# buffer above a register later than 15 ps past the target grows one size (BUFx12 to BUFx16f,
# BUFx16f to BUFx24), in up to two rounds, each kept only if the spread of the clk registers
# falls. The groups are then balanced again against the same target.
proc clk_register_arrivals {} {
  global block
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set pin [sta::find_pin [$inst getName]/CLK]
    if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
    lappend arrivals [list [rising_arrival $pin max] $inst]
  }
  return $arrivals
}

proc arrival_spread {arrivals} {
  set times [lmap arrival $arrivals {lindex $arrival 0}]
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

set larger {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set grown 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals [clk_register_arrivals]
  set spread [arrival_spread $arrivals]
  set branches {}
  foreach arrival $arrivals {
    lassign $arrival time inst
    if {$time <= $target + 15} continue
    set leaf ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set branch [$iterm getInst]
      if {[string match clkbuf_* [$branch getName]] && ![string match clkbuf_0_* [$branch getName]]
          && [dict exists $larger [[$branch getMaster] getName]]} {
        dict set branches [$branch getName] [[$branch getMaster] getName]
      }
    }
  }
  if {![dict size $branches]} break
  dict for {name master} $branches {
    replace_cell $name [dict get $larger $master]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set after [arrival_spread [clk_register_arrivals]]
  if {$after >= $spread} {
    dict for {name master} $branches {
      replace_cell $name $master
    }
    utl::info FLW 38 "round [expr {$round + 1}]: [dict size $branches] late branch buffers\
      grown would take the clk spread from [format %.1f $spread] to [format %.1f $after] ps; kept as they were"
    break
  }
  utl::info FLW 38 "round [expr {$round + 1}]: [dict size $branches] late branch buffers grown,\
    clk spread [format %.1f $spread] to [format %.1f $after] ps"
  incr grown [dict size $branches]
  detailed_placement
}
balance_groups

set midranges [dict values [lindex [group_midranges $groups] 0]]
utl::info FLW 34 "[format %.1f $target] ps register midrange, $delay_buffers clock delay buffers,\
  $grown branch buffers grown, group midranges [format %.1f [tcl::mathfunc::min {*}$midranges]] to\
  [format %.1f [tcl::mathfunc::max {*}$midranges]] ps"

estimate_parasitics -placement

# Scan chains by leaf clock net
source flow/scan_reorder.tcl

# Tree before repair
report_clock_skew -scenes slow > $out/clock_before_repair.rpt
report_clock_latency -scenes slow >> $out/clock_before_repair.rpt
report_worst_slack -max >> $out/clock_before_repair.rpt
report_tns -max >> $out/clock_before_repair.rpt
report_worst_slack -min >> $out/clock_before_repair.rpt

# Setup, then hold at both corners. The hold margin covers the step from placement estimates to
# extracted wires.
repair_timing -setup -repair_tns 100

# Hold repair takes HB4xp67 in RVT first, which gives 2.4 times the fast-corner delay per area of
# BUFx2 in LVT, and BUFx2 then mends the endpoints whose setup slack can't take its 80 to 100 ps
# at the slow corner.
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Clocks, per corner
set report $out/clock.rpt
report_clock_skew -scenes slow > $report
report_clock_skew -scenes fast -hold >> $report
report_clock_latency -scenes slow >> $report
report_clock_latency -scenes fast >> $report
set handle [open $report a]
puts $handle "\nRegister clock pins, latest rising edge at slow and earliest at fast (ps)"
puts $handle [format "%-9s %-5s %6s %8s %8s %8s %8s" clock corner pins first mean last skew]
set arrivals {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set pin [sta::find_pin [$inst getName]/CLK]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  dict lappend arrivals "$clock slow" [rising_arrival $pin max]
  dict lappend arrivals "$clock fast" [rising_arrival $pin min]
}
dict for {key values} $arrivals {
  set first [tcl::mathfunc::min {*}$values]
  set last [tcl::mathfunc::max {*}$values]
  puts $handle [format "%-9s %-5s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $values] $first \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $last [expr {$last - $first}]]
}
puts $handle "\nSRAM clock pins, latest (slow) and earliest (fast) arrival in ps"
foreach sram $srams {
  set pin [sta::find_pin [[lindex $sram 0] getName]/clk]
  puts $handle [format "  %-36s %8.1f %8.1f" [[lindex $sram 0] getName] [rising_arrival $pin max] \
    [rising_arrival $pin min]]
}
close $handle

# Timing. Setup is read at the slow corner and hold at the fast one.
set handle [open $out/timing.rpt w]
puts $handle [format "setup WNS slow  %8.1f ps" [sta::worst_slack -scene slow -max]]
puts $handle [format "setup TNS slow  %8.1f ps" [sta::total_negative_slack -scene slow -max]]
puts $handle [format "hold WNS fast   %8.1f ps" [sta::worst_slack -scene fast -min]]
puts $handle [format "hold TNS fast   %8.1f ps" [sta::total_negative_slack -scene fast -min]]
puts $handle [format "hold WNS slow   %8.1f ps" [sta::worst_slack -scene slow -min]]
close $handle
report_check_types -scenes slow -max_slew -max_capacitance -violators >> $out/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 > $out/hold_paths.rpt

# Cells and threshold voltages
set cells 0
set slvt 0
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
    incr clock_cells
  }
}
set handle [open $out/area.rpt w]
puts $handle [format "standard cells       %10d" $cells]
puts $handle [format "clock tree cells     %10d" $clock_cells]
puts $handle [format "SLVT cells           %10d (%.1f %%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $handle [format "tree                 %10d s on 1 thread" $tree_time]
puts $handle [format "run time             %10d s on 1 thread" [expr {[clock seconds] - $start}]]
close $handle
report_design_area
if {$slvt > 0.35 * $cells} {
  utl::error FLW 7 "SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]]% of all, above 35%"
}

write_db $out/aqp.odb
