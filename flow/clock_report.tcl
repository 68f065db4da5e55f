# Utilisation, and insertion delay and skew of each clock tree at both corners
source flow/setup.tcl
# clk and ring_clk are asynchronous, with their crossings bounded by set_max_delay, so the
# timer's note that they share no period is expected.
suppress_message STA 1010
set reports $::env(REPORT_DIR)
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock pins behind each clock port, each with the number of buffers and inverters on its way.
# Clock gates pass the tree on, and count as no buffer.
proc clock_sinks {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[clock_sinks $output [expr {$depth + 1}]]
      }
    } elseif {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[clock_sinks $output $depth]
      }
    } else {
      lappend found [list $iterm $depth]
    }
  }
  return $found
}

# Tree check, before any timing
set unbuffered 0
foreach port {clk ring_clk} {
  set sinks [clock_sinks [[$block findBTerm $port] getNet] 0]
  set bare [llength [lsearch -all -index 1 -integer $sinks 0]]
  set sink_pins($port) [lmap sink $sinks {lindex $sink 0}]
  if {$bare} {
    puts "FAIL  no clock tree: $bare of [llength $sinks] clock pins of $port are reached through no buffer"
    incr unbuffered
  }
}
if {$unbuffered} {
  utl::error FLW 20 "no clock tree in $::env(INPUT_ODB)"
}

# Parasitics: given SPEFs, else extraction from the routed wires, else placement estimates of a
# database that has its tree but no routing yet
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built 1
if {[info exists ::env(SPEF_SLOW)] && $::env(SPEF_SLOW) ne ""} {
  foreach corner {slow fast} {
    set spef($corner) $::env(SPEF_[string toupper $corner])
    if {![file exists $spef($corner)] || [file mtime $spef($corner)] < [file mtime $::env(INPUT_ODB)]} {
      utl::error FLW 22 "no $corner SPEF newer than $::env(INPUT_ODB) (given: '$spef($corner)')"
    }
  }
  set source_note "parasitics from $spef(slow) and $spef(fast)"
} elseif {$routed} {
  # Register cloning names each copy's output net after the copy. In a SPEF the net's nodes then
  # read as pins of the instance and the net is left partly annotated, so such nets are renamed
  # in this session before extraction.
  set instances {}
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
  }
  foreach net [$block getNets] {
    if {[dict exists $instances [$net getName]]} {
      $net rename [$net getName]_net
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef(slow) $reports/clocks.spef
  set spef(fast) $reports/clocks.spef
  write_spef $spef(slow)
  set source_note "parasitics extracted with the platform's rules"
} else {
  set source_note "placement estimates of the wires (not routed)"
}

# The SDC measures port budgets from the propagated tree, so parasitics are read before it. They
# are read again after it, because a set_load on nets that are already annotated is timed wrongly
# until then.
if {[info exists spef(slow)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef($corner)
  }
  read_sdc constraints/aqp_func.sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $spef($corner)
  }

  # Every driver that has a load must be annotated in full
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set partial 0
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  set bare 0
  set unannotated ""
  regexp {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> unannotated
  foreach line [split $unannotated \n] {
    if {[string trim $line] eq ""} continue
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]]} {
      incr bare
    }
  }
  if {$partial || $bare} {
    utl::error FLW 23 "the SPEF leaves $bare loaded drivers unannotated and $partial partly annotated"
  }
} else {
  # Clock wires are estimated on M5, as the clock tree stage does, since the platform's default
  # clock resistance is about 2.7 times that of M5.
  set_wire_rc -clock -layer M5
  read_sdc constraints/aqp_func.sdc
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
report_worst_slack -max

# Late arrival of the rising clock edge at a pin, by corner
proc rise_arrivals {iterm clock} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> corner name]} continue
      if {$name ne $clock} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
        dict set found $corner $time
      }
    }
    $paths finish
  }
  return $found
}

# Area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set handle [open $reports/clocks.rpt w]
puts $handle "database      $::env(INPUT_ODB)"
puts $handle "wires         $source_note"
puts $handle ""
puts $handle [format "core area      %10.1f um2" $core_area]
puts $handle [format "cells          %10.1f um2 (taps included, fillers and decaps left out)" $cell_area]
puts $handle [format "SRAMs          %10.1f um2" $macro_area]
puts $handle [format "utilisation    %10.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $handle ""
puts $handle "Late arrival of the rising edge at the clock pins, with the 5% derate, in ps"
puts $handle ""
puts $handle [format "%-9s %-7s %-10s %6s %9s %9s %9s %9s" clock corner sinks pins min mean max skew]

# Arrivals by clock, corner and kind of sink
set missing 0
foreach clock {clk ring_clk} {
  foreach corner {slow fast} {
    foreach kind {registers SRAMs all} {
      set times($kind) {}
    }
    foreach iterm $sink_pins($clock) {
      set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "SRAMs" : "registers"}]
      set arrivals [rise_arrivals $iterm $clock]
      if {![dict exists $arrivals $corner]} {
        incr missing
        if {$missing <= 10} {
          puts "FAIL  no $corner arrival of $clock at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        continue
      }
      lappend times($kind) [dict get $arrivals $corner]
      lappend times(all) [dict get $arrivals $corner]
    }
    foreach kind {registers SRAMs all} {
      if {![llength $times($kind)]} continue
      set early [tcl::mathfunc::min {*}$times($kind)]
      set late [tcl::mathfunc::max {*}$times($kind)]
      set mean [expr {[tcl::mathop::+ {*}$times($kind)] / [llength $times($kind)]}]
      puts $handle [format "%-9s %-7s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner $kind \
        [llength $times($kind)] $early $mean $late [expr {$late - $early}]]
    }
  }
}
close $handle
puts [exec cat $reports/clocks.rpt]
if {$missing} {
  utl::error FLW 21 "$missing clock pins have no propagated arrival"
}
