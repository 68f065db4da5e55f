# Worst setup slack per lane pipeline stage, and the clone record with routed slack
source flow/setup.tcl
# clk and ring_clk are asynchronous, with their crossings bounded by set_max_delay, so the
# timer's note that they share no period is expected.
suppress_message STA 1010
set reports $::env(REPORT_DIR)
file mkdir $reports

# Parasitics: a given SPEF, else extraction from the routed wires. PARASITICS=placement asks for
# placement estimates instead, for trying the script on a placed database.
set source_note ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)] || [file mtime $::env(SPEF)] < [file mtime $::env(INPUT_ODB)]} {
    utl::error FLW 10 "$::env(SPEF) is missing or older than $::env(INPUT_ODB)"
  }
  set spef $::env(SPEF)
  set source_note "parasitics from $spef"
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
  set spef ""
  set source_note "placement estimates of the wires (no routing), so not a routed figure"
} else {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    utl::error FLW 11 "$::env(INPUT_ODB) has no routed wires to extract"
  }

  # Register cloning names each copy's output net after the copy. In a SPEF the net's nodes then
  # read as pins of the instance and the net is left partly annotated, so such nets are renamed
  # in this session before extraction.
  set instances {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set instances [$inst getName] 1
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $instances [$net getName]]} {
      $net rename [$net getName]_net
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $reports/stage_slack.spef
  write_spef $spef
  set source_note "parasitics extracted with the platform's rules"
}

# The SDC measures port budgets from the propagated tree, so parasitics are read before it. They
# are read again after it, because a set_load on nets that are already annotated is timed wrongly
# until then. ASAP7 has one set of extraction rules, so both corners take the same SPEF.
if {$spef ne ""} {
  set ::clock_tree_built 1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc constraints/aqp_func.sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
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
    utl::error FLW 16 "$spef leaves $bare loaded drivers unannotated and $partial partly annotated"
  }
} else {
  read_sdc constraints/aqp_func.sdc
  estimate_parasitics -placement
}

# Stage of each endpoint. Only data pins count, since the scan inputs are timed in func mode too
# but carry no function there. Lane registers end in _eN or carry the stage in the valid bits'
# index. The macro pin registers are loaded at E13 and the pending word at E16. The read word
# and the field taken from it get a row of their own at E15, apart from the rest of that stage.
# The SRAM samples its address and controls at the read edge E14 and its data at E17.
proc stage_of {pin} {
  set name [string map {\\ {}} $pin]
  if {![regexp {/(D|ENA|addr_in\[\d+\]|ce_in|we_in|wd_in\[\d+\])$} $name]} {
    return ""
  }
  if {[regexp {^u_input\.beat(_valid)?[[$/]} $name]} {
    return E0
  }
  if {![regexp {^(u_lane0|lane1\.u_lane1)\.(.*)$} $name -> lane local]} {
    return ""
  }
  if {[regexp {u_ram/(addr_in|ce_in|we_in)} $local]} {
    return E14
  }
  if {[regexp {u_ram/wd_in} $local]} {
    return E17
  }
  if {[regexp {^(raw|current)_e15[[$]} $local]} {
    return "E15 read"
  }
  if {[regexp {^pending[[$]} $local]} {
    return E16
  }
  if {[regexp {^bank_(address|enable|write)[[$]} $local]} {
    return E13
  }
  if {[regexp {^(update|drain)_stage\[(\d+)\]} $local -> kind number]} {
    return E$number
  }
  if {[regexp {_e(\d+)[[$]} $local -> number]} {
    return E$number
  }
  return other
}

set stages {}
for {set number 0} {$number <= 17} {incr number} {
  lappend stages E$number
  if {$number == 15} {
    lappend stages "E15 read"
  }
}
lappend stages other
set registers {
  E0 {capture registers beat, beat_valid}
  E13 {_e13, macro pin registers}
  E14 {_e14, SRAM address and controls}
  E15 {_e15 but the read word}
  {E15 read} {read word raw_e15, current_e15}
  E16 {pending word pending}
  E17 {SRAM write data}
  other {lane control registers, clock gates}
}

# reStructuredText simple table
proc rst_row {widths values} {
  set cells {}
  foreach width $widths value $values {
    lappend cells [format "%-${width}s" $value]
  }
  return [string trimright [join $cells "  "]]
}

proc rst_table {handle header rows} {
  set widths {}
  for {set column 0} {$column < [llength $header]} {incr column} {
    set width [string length [lindex $header $column]]
    foreach row $rows {
      set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule [rst_row $widths $header] $rule]
  foreach row $rows {
    lappend lines [rst_row $widths $row]
  }
  lappend lines $rule
  puts $handle [join $lines \n]
}

# Endpoints at the slow corner
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $ends]} {
  utl::error FLW 12 "no timed endpoint"
}
foreach stage $stages {
  set count($stage) 0
  set failing($stage) 0
}
foreach end $ends {
  set pin [get_full_name [$end pin]]
  set stage [stage_of $pin]
  if {$stage eq ""} continue
  set slack [sta::time_sta_ui [$end slack]]
  incr count($stage)
  if {$slack < 0} {
    incr failing($stage)
  }
  if {![info exists worst($stage)] || $slack < $worst($stage)} {
    set worst($stage) $slack
    set worst_pin($stage) [string map {\\ {}} $pin]
  }
}

# Table
set rows {}
set empty {}
foreach stage $stages {
  set what [expr {[dict exists $registers $stage] ? [dict get $registers $stage] : "_e[string range $stage 1 end]"}]
  if {$count($stage) == 0} {
    lappend empty $stage
    lappend rows [list $stage $what "none" 0 0 "no endpoint"]
    continue
  }
  lappend rows [list $stage $what [format %.1f $worst($stage)] $count($stage) $failing($stage) \
    "``$worst_pin($stage)``"]
}
set header {stage registers {worst slack (ps)} endpoints failing {worst endpoint}}
set title "Setup slack per lane stage"
set handle [open $reports/stage_slack.rst w]
puts $handle $title
puts $handle [string repeat = [string length $title]]
puts $handle ""
puts $handle "Worst setup slack at each lane pipeline stage of both lanes, mode func, slow corner"
puts $handle "(SS, 0.63 V, 100 C), from $::env(INPUT_ODB) with $source_note."
puts $handle "An endpoint belongs to the stage whose edge captures it."
puts $handle ""
rst_table $handle $header $rows
close $handle
rst_table stdout $header $rows

# Clone record with the routed slack of each register and its copies
set copies_of {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set plain [string map {\\ {}} [$inst getName]]
  regexp {^(.*)_clone\d+$} $plain -> plain
  dict lappend copies_of $plain [$inst getName]
}
set record [open $::env(CLONE_RECORD)]
set header [gets $record]
if {$header ne "register,fanout,copies,worst_slack_before_ps,worst_slack_after_ps"} {
  utl::error FLW 13 "unexpected header in $::env(CLONE_RECORD): $header"
}
set rows {}
set missing {}
while {[gets $record line] >= 0} {
  if {[llength [split $line ,]] != 5} {
    utl::error FLW 14 "unreadable line in $::env(CLONE_RECORD): $line"
  }
  lassign [split $line ,] register fanout copies before after
  set names {}
  if {[dict exists $copies_of $register]} {
    set names [dict get $copies_of $register]
  }
  if {[llength $names] != $copies} {
    lappend missing "$register ([llength $names] of $copies found)"
    continue
  }
  set routed 1e30
  foreach name $names {
    set paths [find_timing_paths -through [sta::find_pin $name/QN] -path_delay max -scenes slow]
    foreach path $paths {
      set routed [expr {min($routed, [sta::time_sta_ui [$path slack]])}]
    }
  }
  if {$routed == 1e30} {
    lappend missing "$register (no timed path)"
    continue
  }
  lappend rows [list "``$register``" $fanout $copies $before $after [format %.1f $routed]]
}
close $record

set routed_label [expr {$spef eq "" ? "placed now (ps)" : "routed (ps)"}]
set header [list register fanout copies {placed before (ps)} {placed after (ps)} $routed_label]
set title "Cloned lane registers"
set handle [open $reports/clone_record.rst w]
puts $handle $title
puts $handle [string repeat = [string length $title]]
puts $handle ""
puts $handle "Lane registers that drove more than 24 sinks at placement, with the number of copies"
puts $handle "that share the sinks now and the worst setup slack through the register and its copies."
puts $handle "Placed slacks are from $::env(CLONE_RECORD), before and after cloning."
puts $handle "The last column is at the slow corner, from $::env(INPUT_ODB) with"
puts $handle "$source_note."
puts $handle ""
rst_table $handle $header $rows
close $handle
puts "clone record: [llength $rows] registers written to $reports/clone_record.rst"

# Failures, once both reports are written
foreach entry $missing {
  puts "FAIL  clone record register $entry"
}
foreach stage $empty {
  puts "FAIL  stage $stage has no endpoint"
}
if {[llength $missing] || [llength $empty]} {
  utl::error FLW 15 "[llength $empty] stages without an endpoint, [llength $missing] clone record registers not timed"
}
