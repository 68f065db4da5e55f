# Register cloning from placed timing
# Lane registers that reach more than 23 sinks through buffers and inverters are copied, so that
# each copy drives one group of at most 23 nearby sinks. The buffers and inverters between them
# are removed, and repair_design buffers the new nets again.
set block [ord::get_db_block]

# Scan stitching, after placement, adds the next chain flop's SI to every flop but a chain's last,
# so one load of the 24 allowed is kept for it. With 24 here, three flops drove 25 pins after
# stitching on the fifth pass.
set sink_limit 23

# Sinks beyond the buffers and inverters of a net, each with its inversion, and those repeaters
proc fanout_tree {net inverted} {
  set sinks {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master kind]} {
      set output [[$inst findITerm Y] getNet]
      lappend repeaters $inst
      if {$output eq "NULL"} continue
      lassign [fanout_tree $output [expr {$kind eq "INV" ? !$inverted : $inverted}]] more deeper
      lappend sinks {*}$more
      lappend repeaters {*}$deeper
    } else {
      lappend sinks [list $iterm $inverted]
    }
  }
  if {[llength [$net getBTerms]]} {
    error "[$net getName] reaches a port"
  }
  return [list $sinks $repeaters]
}

# Split sinks into groups by halving along the longer side of their spread
proc split_sinks {sinks groups} {
  if {$groups == 1} {
    return [list $sinks]
  }
  set points {}
  foreach sink $sinks {
    lassign [[lindex $sink 0] getAvgXY] found x y
    lappend points [list $x $y $sink]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set first [expr {$groups / 2}]
  set cut [expr {int(ceil(double([llength $sinks]) * $first / $groups))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_sinks [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

proc centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [[lindex $sink 0] getAvgXY] found sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc register_slack {names} {
  set worst 1e30
  foreach name $names {
    set worst [expr {min($worst, [get_property [sta::find_pin $name/QN] slack_max])}]
  }
  return $worst
}

# Registers over the limit
set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![regexp {(^|\.)u_lane\d+\.} [$inst getName]]} continue
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} continue
  set sinks [lindex [fanout_tree $output 0] 0]
  if {[llength $sinks] > $sink_limit} {
    lappend candidates [list $inst [llength $sinks] [register_slack [list [$inst getName]]]]
  }
}

# Copies, each driving one group directly and an inverter for the group's inverted sinks
set db [ord::get_db]
set inverter [$db findMaster INVx2_ASAP7_75t_L]
set record {}
foreach candidate $candidates {
  lassign $candidate inst fanout slack_before
  set name [$inst getName]
  set output [[$inst findITerm QN] getNet]
  lassign [fanout_tree $output 0] sinks repeaters
  set groups [expr {int(ceil(double($fanout) / $sink_limit))}]
  set parts [split_sinks $sinks $groups]

  # The original keeps the group nearest to it
  lassign [$inst getLocation] inst_x inst_y
  set nearest 0
  set best 1e30
  for {set index 0} {$index < [llength $parts]} {incr index} {
    lassign [centre [lindex $parts $index]] x y
    set distance [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
  }

  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach repeater $repeaters {
    set repeater_output [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    if {$repeater_output ne "NULL"} {
      odb::dbNet_destroy $repeater_output
    }
  }

  # Each copy stands off the original as far as its group's centre stands off the centre of all
  # sinks, so that it keeps the original's balance between its D input and its sinks.
  lassign [centre $sinks] all_x all_y
  set names [list $name]
  for {set index 0} {$index < [llength $parts]} {incr index} {
    set part [lindex $parts $index]
    lassign [centre $part] x y
    set x [expr {$inst_x + $x - $all_x}]
    set y [expr {$inst_y + $y - $all_y}]
    if {$index == $nearest} {
      set flop $inst
      set net $output
      set flop_name $name
    } else {
      set flop_name ${name}_clone$index
      set flop [odb::dbInst_create $block [$inst getMaster] $flop_name]
      foreach term {D CLK SE SI} {
        [$flop findITerm $term] connect [[$inst findITerm $term] getNet]
      }
      set net [odb::dbNet_create $block $flop_name]
      [$flop findITerm QN] connect $net
      $flop setLocation [expr {int($x)}] [expr {int($y)}]
      $flop setPlacementStatus PLACED
      lappend names $flop_name
    }
    set inverted_net NULL
    foreach sink $part {
      lassign $sink iterm inverted
      if {$inverted && $inverted_net eq "NULL"} {
        set inverted_net [odb::dbNet_create $block ${flop_name}_inverted]
        set inverter_inst [odb::dbInst_create $block $inverter ${flop_name}_inverter]
        [$inverter_inst findITerm A] connect $net
        [$inverter_inst findITerm Y] connect $inverted_net
        $inverter_inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inverter_inst setPlacementStatus PLACED
      }
      $iterm connect [expr {$inverted ? $inverted_net : $net}]
    }
  }
  lappend record [list $name $fanout [llength $parts] $slack_before $names]
}
global_connect

# Electrical repair of the new nets
estimate_parasitics -placement
repair_design

# Slack of each register and its copies, once placement is legal
proc write_clone_record {file_name} {
  global record
  set handle [open $file_name w]
  puts $handle "register,fanout,copies,worst_slack_before_ps,worst_slack_after_ps"
  foreach entry $record {
    lassign $entry name fanout copies slack_before names
    puts $handle [format "%s,%d,%d,%.1f,%.1f" [string map {\\ {}} $name] $fanout $copies \
      $slack_before [register_slack $names]]
  }
  close $handle
}

# Largest fanout of a lane register after cloning
set largest 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![regexp {(^|\.)u_lane\d+\.} [$inst getName]]} continue
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} continue
  set largest [expr {max($largest, [llength [lindex [fanout_tree $output 0] 0]])}]
}
utl::info FLW 1 "cloned [llength $record] lane registers, largest lane register fanout now $largest"
