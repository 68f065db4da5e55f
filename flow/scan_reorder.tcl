# Scan chains regrouped by clock leaf net once the tree is built

# A shift hop between two flops on one leaf net keeps a median 17 ps of hold slack at the fast
# corner, because nearly all of its clock path is common and escapes the derate. A hop between
# leaf nets keeps a median 1 ps and takes hold buffers. Each chain therefore visits the flops of a
# leaf net together. Groups are formed in each half of a band, because the chain runs east in the
# lower half and back west in the upper half, and are taken in the order of their mean place
# along the chain. The first and last flops stay on their ports, so lengths and parity hold.

# Scan inputs behind a net and its buffers, each with the net that it sits on. Placement repair
# buffered some of the nets between flops, so a scan input may hang below such a buffer. The
# scan_out buffer is listed with an empty instance.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list $inst $net]
    } elseif {[string match scan_out_buffer_* [$inst getName]]} {
      lappend loads [list "" $net]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_loads $output]
      }
    }
  }
  return $loads
}

# Flops of a chain in order
proc chain_flops {chain} {
  global block
  set net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set flops {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 35 "chain $chain: net [$net getName] reaches [llength $loads] scan inputs"
    }
    set flop [lindex $loads 0 0]
    if {$flop eq ""} {
      return $flops
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
}

# Hop length along a chain, and the half-perimeter of the nets that carry its scan data
proc scan_wire {chain flops} {
  global block dbu
  lassign [[[$block findInst scan_in_buffer_$chain] findITerm Y] getAvgXY] found x y
  set hops 0
  set hpwl 0
  foreach flop $flops {
    set si [$flop findITerm SI]
    lassign [$si getAvgXY] found pin_x pin_y
    set hops [expr {$hops + abs($pin_x - $x) + abs($pin_y - $y)}]
    set x $pin_x
    set y $pin_y
    set xs {}
    set ys {}
    foreach iterm [[$si getNet] getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      lappend xs $pin_x
      lappend ys $pin_y
    }
    set hpwl [expr {$hpwl + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  lassign [[[$block findInst scan_out_buffer_$chain] findITerm A] getAvgXY] found pin_x pin_y
  set hops [expr {$hops + abs($pin_x - $x) + abs($pin_y - $y)}]
  return [list [expr {double($hops) / $dbu}] [expr {double($hpwl) / $dbu}]]
}

proc leaf_hops {flops} {
  set count 0
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
      incr count
    }
  }
  return $count
}

set reorder_report [open $out/scan_reorder.rpt w]
puts $reorder_report [format "%-6s %7s %12s %12s %12s %12s %10s %10s" chain length "hops before" \
  "HPWL before" "hops after" "HPWL after" "leaf hops" "after"]
set chains_report [open $out/chains.rpt w]
puts $chains_report [format "%-6s %-9s %7s %11s %12s" chain clock length inversions "wire (um)"]
set totals {0 0 0 0 0 0}

for {set chain 0} {$chain < 16} {incr chain} {
  set flops [chain_flops $chain]
  set before [scan_wire $chain $flops]
  set leaf_before [leaf_hops $flops]

  # Net that each flop's successor sits on. Every new successor goes onto the same net, so no net
  # gains or loses a load.
  set scan_net [dict create]
  foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    dict set scan_net $flop [[$next findITerm SI] getNet]
  }

  # Groups by leaf net and half band
  set half [expr {[llength $flops] / 2}]
  set groups [dict create]
  set index 0
  foreach flop [lrange $flops 1 end-1] {
    incr index
    dict lappend groups [list [[[$flop findITerm CLK] getNet] getName] [expr {$index < $half}]] \
      [list $index $flop]
  }
  set ranked {}
  dict for {key members} $groups {
    set mean [expr {double([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]]) \
      / [llength $members]}]
    lappend ranked [list $mean [lmap member $members {lindex $member 1}]]
  }
  set order [list [lindex $flops 0]]
  foreach group [lsort -real -index 0 $ranked] {
    lappend order {*}[lindex $group 1]
  }
  lappend order [lindex $flops end]

  # Restitch in the new order
  foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect [dict get $scan_net $previous]
  }
  if {[chain_flops $chain] ne $order} {
    utl::error FLW 36 "chain $chain does not trace in the new order"
  }

  set after [scan_wire $chain $order]
  set leaf_after [leaf_hops $order]
  set length [llength $order]
  set clock [expr {$chain < 15 ? "clk" : "ring_clk"}]
  puts $reorder_report [format "%-6d %7d %12.0f %12.0f %12.0f %12.0f %10d %10d" $chain $length \
    {*}$before {*}$after $leaf_before $leaf_after]
  puts $chains_report [format "%-6d %-9s %7d %11s %12.0f" $chain $clock $length \
    [expr {$length % 2 ? "odd" : "even"}] [lindex $after 0]]
  set totals [lmap total $totals value [list {*}$before {*}$after $leaf_before $leaf_after] \
    {expr {$total + $value}}]
}
puts $reorder_report [format "%-6s %7s %12.0f %12.0f %12.0f %12.0f %10d %10d" total "" {*}$totals]
close $reorder_report
close $chains_report
utl::info FLW 37 [format "scan hops %.0f to %.0f um, leaf net changes %d to %d" \
  [lindex $totals 0] [lindex $totals 2] [lindex $totals 4] [lindex $totals 5]]
estimate_parasitics -placement
