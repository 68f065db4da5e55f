# Power of the routed block by cell group at TT, and standard-cell leakage at SS
set reports $::env(REPORT_DIR)
file mkdir $reports

proc fail {id message} {
  puts "FAIL  $message"
  utl::error FLW $id $message
}

# Inputs
foreach variable {INPUT_ODB SPEF ACTIVITY} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    fail 50 "no $variable file (given: '[expr {[info exists ::env($variable)] ? $::env($variable) : ""}]')"
  }
}
if {[file mtime $::env(SPEF)] < [file mtime $::env(INPUT_ODB)]} {
  fail 50 "$::env(SPEF) is older than $::env(INPUT_ODB)"
}

# Activity of the sign-off workload, one line a pin or port in transitions per second and duty.
# Names are written as Tcl quoted words, with backslashes before brackets and dollar signs.
# The file ends in the sign-off's own code that applies the array, which is not run here, so
# reading stops at the first line that is not data, and no data may follow it.
set handle [open $::env(ACTIVITY)]
set number 0
set data_ended 0
set activity [dict create]
while {[gets $handle line] >= 0} {
  incr number
  if {[string match {set "::so::activity(*} $line]} {
    if {$data_ended} {
      fail 51 "$::env(ACTIVITY) line $number: activity after the end of the data"
    }
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]
        || ![string is double -strict $rate] || ![string is double -strict $duty]
        || $rate < 0 || $duty < 0 || $duty > 1} {
      fail 51 "$::env(ACTIVITY) line $number: cannot parse '$line'"
    }
    set name [subst -nocommands -novariables $name]
    if {[dict exists $activity $name]} {
      fail 51 "$::env(ACTIVITY) line $number: $name is given twice"
    }
    dict set activity $name [list $rate $duty]
  } elseif {[dict size $activity]} {
    set data_ended 1
  } elseif {[string trim $line] ne ""} {
    fail 51 "$::env(ACTIVITY) line $number: cannot parse '$line'"
  }
}
close $handle
if {![dict size $activity]} {
  fail 51 "$::env(ACTIVITY) holds no activity"
}

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# The timer carries activity through logic and registers but never across a clock-to-output arc,
# and the SRAM is no register to it, so the logic behind rd_out would lose what is set there. The
# SRAM view is read from a copy whose read arc is combinational, and that arc is disabled again
# before the clocks are traced.
set handle [open $lib_dir/fakeram_256x128.lib]
set sram_view [read $handle]
close $handle
if {[regsub -all {timing_type\s*:\s*rising_edge\s*;} $sram_view {timing_type : combinational ;} sram_view] != 1} {
  fail 57 "$lib_dir/fakeram_256x128.lib does not have exactly one rising_edge arc"
}
set sram_lib $reports/fakeram_256x128_power.lib
set handle [open $sram_lib w]
puts -nonewline $handle $sram_view
close $handle

# TT for power, SS for leakage, with the RVT views too
source $platform/liberty_suppressions.tcl
suppress_message STA 1212
define_corners typical slow
foreach {corner tag} {typical TT slow SS} {
  foreach vt {LVT SLVT RVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $sram_lib
}
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Liberty view of every cell. Taps and fillers have none, and carry no signal pin either.
set physical 0
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    set name [$cell getName]
    if {[$cell isBlock]} {
      set found [llength [get_lib_cells -quiet */$name]]
    } else {
      set found [expr {[llength [get_lib_cells -quiet *_TT_*/$name]] && [llength [get_lib_cells -quiet *_SS_*/$name]]}]
    }
    set has_liberty($name) $found
    set signal_pins($name) 0
    foreach mterm [$cell getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins($name)
      }
    }
  }
}
set missing 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$has_liberty($name)} continue
  if {$signal_pins($name)} {
    incr missing
    if {$missing <= 10} {
      puts "FAIL  [$inst getName] ($name) has no Liberty view at TT and SS"
    }
  } else {
    incr physical
  }
}
if {$missing} {
  fail 52 "$missing instances have no Liberty view"
}

# Port drivers and loads as in the functional SDC. Its clocks are left out here, because the
# timer gives every pin of a clock network the clock's own rate, whatever was set, and gated
# clocks would then toggle at the full rate. The loads go in before the parasitics, because a
# set_load on nets that are already annotated is timed wrongly until they are read again.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
read_spef -corner typical $::env(SPEF)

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
  fail 53 "$::env(SPEF) leaves $bare loaded drivers unannotated and $partial partly annotated"
}

# Apply the activity. The file names a pin as instance.pin, without escapes.
# set_power_activity -density takes transitions per unit of time of the command line.
set scale [sta::time_ui_sta 1.0]
set used [dict create]
set output_ports 0
set checked_pins {}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[get_property $pin direction] ni {power ground internal} && [$pin net] ne "NULL"} {
    lappend checked_pins $pin
  }
  if {![dict exists $activity $name]} continue
  lassign [dict get $activity $name] rate duty
  set_power_activity -pins $pin -density [expr {$rate * $scale}] -duty $duty
  dict set used $name 1
}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction in {power ground}} continue
  if {$direction eq "input"} {
    lappend checked_pins [sta::get_port_pin $port]
  } else {
    incr output_ports
  }
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {![dict exists $activity $name]} continue
  lassign [dict get $activity $name] rate duty
  if {$direction eq "input"} {
    set_power_activity -input_ports $port -density [expr {$rate * $scale}] -duty $duty
  }
  dict set used $name 1
}
set unused [expr {[dict size $activity] - [dict size $used]}]
if {$unused} {
  foreach name [dict keys $activity] {
    if {![dict exists $used $name]} break
  }
  fail 54 "$unused activity entries name no pin or port, first $name"
}

# Every connected signal pin of a cell, and every input port, must carry the workload's activity.
# Output ports take their drivers' activity.
set missing 0
foreach pin $checked_pins {
  if {[lindex [get_property $pin activity] 2] ne "user"} {
    incr missing
    if {$missing <= 10} {
      puts "FAIL  no activity on [get_full_name $pin] ([lindex [get_property $pin activity] 2])"
    }
  }
}
if {$missing} {
  fail 55 "$missing of [llength $checked_pins] signal pins have no activity from $::env(ACTIVITY)"
}

# Power of each cell at TT and its leakage at SS, in mW. The timer keeps the power of one scene
# at a time, so each scene is taken in a loop of its own.
set typical [sta::find_scene typical]
set slow [sta::find_scene slow]
set cell_power [dict create]
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  dict set cell_power [get_full_name $inst] [lmap value [sta::instance_power $inst $typical] {expr {$value * 1e3}}]
}
set design [lmap value [lrange [sta::design_power $typical] 0 3] {expr {$value * 1e3}}]
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  dict lappend cell_power [get_full_name $inst] [expr {[lindex [sta::instance_power $inst $slow] 2] * 1e3}]
}

# Functional clocks, for the groups only
set_disable_timing -from clk [get_cells -filter "ref_name == fakeram_256x128" *]
set ::clock_tree_built 1
read_sdc constraints/aqp_func.sdc
set_propagated_clock [all_clocks]

# Cell groups. The clock network is every cell whose output carries a clock, which takes in the
# tree buffers and inverters, the clock gates and the named SRAM and leaf buffers.
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [get_full_name [$pin instance]] 1
  }
}
set register_cells [dict create]
foreach inst [all_registers -cells] {
  dict set register_cells [get_full_name $inst] 1
}

set groups {SRAMs clock registers hold other}
array set group_title {
  SRAMs "SRAMs"
  clock "clock network"
  registers "registers"
  hold "hold buffers"
  other "other logic"
}
set kinds {internal switching leakage total}
foreach group $groups {
  set count($group) 0
  set area($group) 0.0
  foreach kind $kinds {
    set power($group,$kind) 0.0
  }
  set slow_leakage($group) 0.0
}
set vt_count [dict create LVT 0 SLVT 0 RVT 0]
set vt_leakage [dict create LVT 0.0 SLVT 0.0 RVT 0.0]
set by_type [dict create]
set idle_count 0
set idle_power 0.0
set table [open $reports/power_instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tleakage_ss_mw"
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {![dict exists $cell_power $name]} continue
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    set group SRAMs
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[dict exists $register_cells $name]} {
    set group registers
  } elseif {[regexp {^hold\d+$} $name]} {
    set group hold
  } else {
    set group other
  }
  incr count($group)
  set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set values [lrange [dict get $cell_power $name] 0 3]
  set leakage [lindex [dict get $cell_power $name] 4]
  foreach kind $kinds value $values {
    set power($group,$kind) [expr {$power($group,$kind) + $value}]
  }
  if {$group ne "SRAMs"} {
    set slow_leakage($group) [expr {$slow_leakage($group) + $leakage}]
    set vt [expr {[string match *_SL $cell] ? "SLVT" : [string match *_R $cell] ? "RVT" : "LVT"}]
    dict incr vt_count $vt
    dict set vt_leakage $vt [expr {[dict get $vt_leakage $vt] + $leakage}]
  }
  dict lappend by_type "$group $cell" $values
  puts $table [join [list [string map {\\ {}} $name] $cell $group {*}[lmap value [concat $values $leakage] {format %.6g $value}]] \t]

  # Registers whose outputs never toggle pay for their clock pin alone
  if {$group eq "registers"} {
    set toggles 0.0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[$pin net] ne "NULL"} {
        set toggles [expr {$toggles + [lindex [dict get $activity [string map {\\ {} / .} [get_full_name $pin]]] 0]}]
      }
    }
    if {$toggles == 0} {
      incr idle_count
      set idle_power [expr {$idle_power + [lindex $values 3]}]
    }
  }
}
close $table

# The groups must add up to the timer's own total, which it sums in single precision
set summed 0.0
foreach group $groups {
  set summed [expr {$summed + $power($group,total)}]
}
if {abs($summed - [lindex $design 3]) > 1e-3 * [lindex $design 3]} {
  fail 56 [format "groups add up to %.4f mW, the timer's total is %.4f mW" $summed [lindex $design 3]]
}

# Report
set handle [open $reports/power.rpt w]
puts $handle "database      $::env(INPUT_ODB)"
puts $handle "parasitics    $::env(SPEF) (TT only)"
puts $handle "activity      $::env(ACTIVITY)"
puts $handle "annotated     [dict size $used] entries, every one of [llength $checked_pins] signal pins and input ports"
puts $handle "              (the $output_ports output ports take their drivers' activity)"
puts $handle "no Liberty    $physical taps and fillers, without signal pins"
puts $handle ""
puts $handle "Power at TT (0.7 V, 25 C) on the workload, in mW"
puts $handle ""
set row "%-20s %7s %11s %10s %10s %10s %10s"
set line "%-20s %7d %11.1f %10.3f %10.3f %10.3f %10.3f"
puts $handle [format $row group cells "area um2" internal switching leakage total]
set rest [dict create cells 0 area 0.0 internal 0.0 switching 0.0 leakage 0.0 total 0.0]
foreach group $groups {
  puts $handle [format $line $group_title($group) $count($group) $area($group) \
    {*}[lmap kind $kinds {set power($group,$kind)}]]
  if {$group ne "SRAMs"} {
    dict incr rest cells $count($group)
    dict set rest area [expr {[dict get $rest area] + $area($group)}]
    foreach kind $kinds {
      dict set rest $kind [expr {[dict get $rest $kind] + $power($group,$kind)}]
    }
  }
}
puts $handle [format $line "all but the SRAMs" {*}[dict values $rest]]
puts $handle [format $line "block" [expr {[dict get $rest cells] + $count(SRAMs)}] \
  [expr {[dict get $rest area] + $area(SRAMs)}] {*}$design]
puts $handle ""

puts $handle "Standard-cell leakage at SS (0.63 V, 100 C), in uW"
puts $handle ""
puts $handle [format "%-20s %7s %12s %12s" group cells "leakage SS" "leakage TT"]
set total_slow 0.0
foreach group $groups {
  if {$group eq "SRAMs"} continue
  puts $handle [format "%-20s %7d %12.2f %12.2f" $group_title($group) $count($group) \
    [expr {$slow_leakage($group) * 1e3}] [expr {$power($group,leakage) * 1e3}]]
  set total_slow [expr {$total_slow + $slow_leakage($group)}]
}
puts $handle [format "%-20s %7d %12.2f %12.2f" "standard cells" [dict get $rest cells] \
  [expr {$total_slow * 1e3}] [expr {[dict get $rest leakage] * 1e3}]]
puts $handle ""
puts $handle [format "%-20s %7s %12s" "threshold" cells "leakage SS"]
foreach vt {LVT SLVT RVT} {
  puts $handle [format "%-20s %7d %12.2f" $vt [dict get $vt_count $vt] [expr {[dict get $vt_leakage $vt] * 1e3}]]
}
puts $handle ""

puts $handle [format "Registers whose outputs never toggle: %d of %d, %.3f mW at TT" \
  $idle_count $count(registers) $idle_power]
puts $handle ""

# Cell types, summed within each group
set types {}
dict for {key rows} $by_type {
  set sums {0.0 0.0 0.0 0.0}
  foreach values $rows {
    set sums [lmap sum $sums value $values {expr {$sum + $value}}]
  }
  lappend types [list {*}$key [llength $rows] {*}$sums]
}
set types [lsort -real -decreasing -index 6 $types]
set row "%-26s %-14s %7s %10s %10s %10s %10s"
set line "%-26s %-14s %7d %10.3f %10.3f %10.3f %10.3f"
puts $handle "Clock network by cell type at TT, in mW"
puts $handle ""
puts $handle [format $row cell group cells internal switching leakage total]
foreach type $types {
  lassign $type group cell cells internal switching leakage total
  if {$group ne "clock"} continue
  puts $handle [format $line $cell $group_title($group) $cells $internal $switching $leakage $total]
}
puts $handle ""
puts $handle "Top 20 cell types by power at TT, in mW"
puts $handle ""
puts $handle [format $row cell group cells internal switching leakage total]
foreach type [lrange $types 0 19] {
  lassign $type group cell cells internal switching leakage total
  puts $handle [format $line $cell $group_title($group) $cells $internal $switching $leakage $total]
}
close $handle
puts [exec cat $reports/power.rpt]
