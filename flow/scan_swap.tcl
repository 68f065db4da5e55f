# Scan flops in place of plain flops
# The swap needs no timing. Without Liberty loaded it takes a second, where the timer's
# updates on every replaced instance take minutes.
set_thread_count $::env(THREADS)
read_db $::env(INPUT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every flop but the synchronisers' takes part in scan
set flops {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} continue
  if {[regexp {(^|\.)u_sync} [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(L|SL)$} $master]} {
    error "no scan twin for [$inst getName] ($master)"
  }
  lappend flops $inst
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]

# SDFH and SDFL share D, CLK and QN with DFFHQN and DFFLQN, and add SE and SI. Until the chains
# are stitched, SI is tied low by one tie cell per 32 flops in name order, so neighbouring bits
# of a register share a tie.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set group 32
set count 0
foreach inst $flops {
  if {$count % $group == 0} {
    set tie_name scan_tie_[expr {$count / $group}]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    set tie_net [odb::dbNet_create $block $tie_name]
    [$tie findITerm L] connect $tie_net
  }
  regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> edge drive vt
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr count
}
global_connect

# Report
set report [open $::env(STAGE_DIR)/scan.rpt w]
puts $report "scan flops          $count"
puts $report "SI tie cells        [expr {($count + $group - 1) / $group}]"
puts $report "synchroniser flops  [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report

write_db $::env(STAGE_DIR)/aqp.odb
