# Read-back of one hand-off view in a fresh openroad or sta session (CHECK names the view)
set views $::env(VIEWS)
set out $::env(OUT)
set check $::env(CHECK)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc read_kit_liberty {tag} {
  global lib_dir
  foreach vt {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x128.lib
}

proc read_kit_lef {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x128.lef
}

# Port declarations of a netlist's module: {name {direction width}}, buses by their own name
proc netlist_ports {file} {
  set ports {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction high low name]} {
      dict set ports $name [list $direction [expr {$high eq "" ? 0 : $high - $low + 1}]]
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $handle
  return $ports
}

# Single-bit port names with their directions
proc port_bits {ports} {
  set bits {}
  dict for {name shape} $ports {
    lassign $shape direction width
    if {$width == 0} {
      dict set bits $name $direction
    }
    for {set bit 0} {$bit < $width} {incr bit} {
      dict set bits "$name\[$bit\]" $direction
    }
  }
  return $bits
}

# Names missing, extra or of another direction, against the expected {name direction} list
proc differences {expected found} {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned $name
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  return [list $missing $extra $turned]
}

proc summary {difference} {
  lassign $difference missing extra turned
  return "[llength $missing] missing [lrange $missing 0 4], [llength $extra] extra [lrange $extra 0 4],\
    [llength $turned] of another direction [lrange $turned 0 4]"
}

switch $check {
  netlist {
    # Gate-level netlist on the kit's LEF and slow Liberty
    suppress_message STA 1212
    read_kit_lef
    read_kit_liberty SS
    read_verilog $views/aqp.v
    link_design aqp
    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] {
      dict incr masters [[$inst getMaster] getName]
    }
    set unmapped {}
    foreach name [dict keys $masters] {
      if {![llength [get_lib_cells -quiet */$name]]} {
        lappend unmapped $name
      }
    }
    check {[$block getInsts] ne "" && ![llength $unmapped]} \
      "aqp.v: [llength [$block getInsts]] instances of [dict size $masters] cells, each with a LEF\
      master and a Liberty cell (without: $unmapped)"

    set bits [port_bits [netlist_ports $views/aqp.v]]
    set found {}
    foreach bterm [$block getBTerms] {
      dict set found [$bterm getName] [string tolower [$bterm getIoType]]
    }
    set difference [differences $bits $found]
    check {[dict size $bits] > 0 && ![llength [concat {*}$difference]]} \
      "aqp.v: [dict size $found] block pins against the [dict size $bits] declared port bits ([summary $difference])"

    # Inputs of cells left open
    set open {}
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
          lappend open [$iterm getName]
        }
      }
    }
    check {![llength $open]} "aqp.v: every cell input is connected ([llength $open] open: [lrange $open 0 4])"

    set scan_flops 0
    dict for {name count} $masters {
      if {[string match SDF* $name]} {
        incr scan_flops $count
      }
    }
    set chains {}
    foreach bterm [$block getBTerms] {
      if {[string match {scan_in\[*\]} [$bterm getName]] && [llength [[$bterm getNet] getITerms]]} {
        lappend chains [$bterm getName]
      }
    }
    check {[llength $chains] == 16} "aqp.v: $scan_flops scan flops, [llength $chains] of 16 scan inputs drive a cell"
  }

  netlist_pg {
    # Netlist with supply pins on the LEF alone, as layout versus schematic reads it. The SRAM's
    # Liberty has no supply pins, so with Liberty loaded its supply connections would be dropped,
    # and without it every master draws a warning that no timing here needs.
    suppress_message ORD 2011
    read_kit_lef
    read_verilog $views/aqp_pg.v
    link_design aqp
    set block [ord::get_db_block]
    set supplies {}
    foreach name {VDD VSS} {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL"} {
        dict set supplies [dict get {VDD POWER VSS GROUND} $name] [$bterm getNet]
      }
    }
    check {[dict size $supplies] == 2} "aqp_pg.v: supply ports VDD and VSS"
    set loose {}
    set taps 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        incr taps
      }
      foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        if {![dict exists $supplies $kind] || [$iterm getNet] ne [dict get $supplies $kind]} {
          lappend loose [$iterm getName]
        }
      }
    }
    check {[$block getInsts] ne "" && ![llength $loose]} \
      "aqp_pg.v: [llength [$block getInsts]] instances ($taps taps), every supply pin on the port VDD or VSS\
      ([llength $loose] not: [lrange $loose 0 4])"
  }

  abstract {
    # Abstract and timing models of both corners, linked under a top that uses every port
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views/aqp.lef
    define_corners slow fast
    foreach corner {slow fast} {
      read_liberty -corner $corner -min $views/aqp_${corner}_early.lib
      read_liberty -corner $corner -max $views/aqp_${corner}_late.lib
    }
    set ports [netlist_ports $views/aqp.v]
    set handle [open $out/aqp_top.v w]
    puts $handle "module aqp_top ([join [dict keys $ports] {, }]);"
    dict for {name shape} $ports {
      lassign $shape direction width
      puts $handle "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : {}}]$name;"
    }
    puts $handle "  aqp u_aqp ([join [lmap name [dict keys $ports] {format {.%s(%s)} $name $name}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $out/aqp_top.v
    link_design aqp_top

    set block [ord::get_db_block]
    set inst [$block findInst u_aqp]
    set master [$inst getMaster]
    set dbu [$block getDbUnitsPerMicron]
    set size [format "%.3f x %.3f um" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    check {[$master isBlock]} "aqp.lef: macro aqp of class BLOCK, $size"

    set bits [port_bits $ports]
    set signal {}
    set supply {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply [$mterm getName] [$mterm getSigType]
      } else {
        dict set signal [$mterm getName] [string tolower [$mterm getIoType]]
      }
    }
    set difference [differences $bits $signal]
    check {![llength [concat {*}$difference]]} \
      "aqp.lef: [dict size $signal] signal pins against the netlist's [dict size $bits] ([summary $difference])"
    check {[lsort [dict keys $supply]] eq {VDD VSS} && [dict get $supply VDD] eq "POWER"} "aqp.lef: supply pins $supply"
    set linked 0
    set open {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      incr linked
      if {[$iterm getNet] eq "NULL"} {
        lappend open [[$iterm getMTerm] getName]
      }
    }
    check {$linked == [dict size $bits] && ![llength $open]} \
      "aqp_top: u_aqp links with $linked signal pins, all connected ([llength $open] open: [lrange $open 0 4])"

    foreach model {slow_early slow_late fast_early fast_late} {
      set found {}
      foreach pin [get_lib_pins aqp_$model/aqp/*] {
        dict set found [get_name $pin] [get_property $pin direction]
      }
      set expected [dict merge $bits [dict map {name shape} $ports {lindex $shape 0}]]
      set difference [differences $expected $found]
      check {![llength [concat {*}$difference]]} \
        "aqp_$model.lib: [dict size $found] ports and buses against the netlist ([summary $difference])"

      set handle [open $views/aqp_$model.lib]
      set liberty [read $handle]
      close $handle
      check {[regexp {pg_pin\("VDD"\)\s*\{[^{}]*primary_power} $liberty]
        && [regexp {pg_pin\("VSS"\)\s*\{[^{}]*primary_ground} $liberty]} "aqp_$model.lib: VDD and VSS are supply pins"
      foreach clock {clk ring_clk} {
        set start [string first "pin(\"$clock\")" $liberty]
        set end [string first "pin(" $liberty [expr {$start + 1}]]
        set group [string range $liberty $start $end]
        set delays {}
        foreach side {min max} {
          set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $side]
          if {$start >= 0 && [regexp $pattern $group -> value]} {
            lappend delays $side [format %.1f $value]
          }
        }
        check {[llength $delays] == 4} "aqp_$model.lib: $clock insertion delay, rise, $delays ps"
      }
    }
  }

  spef_slow -
  spef_fast {
    # Parasitics of one corner onto the netlist, then the functional constraints for the slack
    set corner [string range $check 5 end]
    suppress_msg 1212
    read_kit_liberty [dict get {slow SS fast FF} $corner]
    read_verilog $views/aqp.v
    link_design aqp
    read_spef $views/aqp_$corner.spef

    # A driver may stay unannotated only where its net reaches no load, as on the tree
    # builder's dummy loads (clkload*).
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    check {[regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      && [regexp {Found (\d+) partially unannotated drivers} $report -> partial]} \
      "aqp_$corner.spef: annotation report read"
    set loaded {}
    set dummies 0
    foreach line [split $report "\n"] {
      if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
      set net [get_nets -quiet -of_objects [get_pins $name]]
      set loads 0
      if {$net ni {"" NULL}} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
      }
      if {$loads > 0} {
        lappend loaded $name
      }
      if {[string match clkload* $name]} {
        incr dummies
      }
    }
    check {$partial == 0 && ![llength $loaded]} \
      "aqp_$corner.spef: $unannotated drivers unannotated ($dummies dummy clock loads, [expr {$unannotated - $dummies}]\
      others), all without load; $partial partly annotated; with loads: [lrange $loaded 0 4]"

    read_sdc $views/aqp_func.sdc
    puts [format "info  aqp_$corner.spef with aqp_func.sdc: worst setup slack %.1f ps, worst hold slack %.1f ps" \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }

  sdc_func -
  sdc_shift {
    # Constraints of one mode on the netlist alone, where any message from read_sdc fails
    set mode [string range $check 4 end]
    suppress_msg 1212
    read_kit_liberty SS
    read_verilog $views/aqp.v
    link_design aqp
    sta::redirect_string_begin
    read_sdc $views/aqp_$mode.sdc
    set said [string trim [sta::redirect_string_end]]
    check {$said eq ""} "aqp_$mode.sdc: read with no message ([lindex [split $said "\n"] 0])"
    set clocks [lmap clock [all_clocks] {format "%s %.1f" [get_name $clock] [get_property $clock period]}]
    check {[llength $clocks] == 2} "aqp_$mode.sdc: clocks and periods (ps): [join $clocks {, }]"

    # In shift mode scan_en holds every clock gate's SE at 1, and OpenSTA then passes no clock
    # through the kit's ICG model, so the registers behind the gates are left untimed here while
    # sign-off times them. Such endpoints are counted, then the gates' SE is released to show that
    # no other endpoint is unconstrained.
    sta::redirect_string_begin
    check_setup
    set said [string trim [sta::redirect_string_end]]
    set untimed [expr {[regexp {There are (\d+) unconstrained endpoints} $said -> count] ? $count : 0}]
    if {$mode eq "shift" && $untimed} {
      set gates [get_cells -filter "ref_name =~ ICG*" *]
      set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
      sta::redirect_string_begin
      check_setup
      set released [regexp -all -inline -line {^Warning: There.*$} [sta::redirect_string_end]]
      check {![llength $released]} "aqp_$mode.sdc: check_setup finds $untimed unconstrained endpoints, all behind the\
        [llength $gates] clock gates whose SE the mode holds at 1 (with SE released: [join $released])"
    } else {
      check {$said eq ""} "aqp_$mode.sdc: check_setup is clean ([lindex [split $said "\n"] 0])"
    }

    # write_sdc ends every file with its design rule heading (empty here), so a cut file loses it.
    set handle [open $views/aqp_$mode.sdc]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    check {[lindex $lines end-1] eq "# Design Rules"} "aqp_$mode.sdc: [llength $lines] lines, ending with the design rule section"
  }

  default {
    error "unknown view check $check"
  }
}

puts "readback $check: $failures failed"
exit [expr {$failures ? 1 : 0}]
