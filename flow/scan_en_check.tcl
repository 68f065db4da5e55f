# Setup of scan_en to the scan flops of each clock, under the flow's test-mode bounds
source flow/setup.tcl
suppress_message STA 1010
set reports $::env(REPORT_DIR)
file mkdir $reports
set spef $::env(SPEF)
if {![file exists $spef]} {
  utl::error FLW 30 "$spef is missing"
}

# Routed parasitics around the SDC, as in the stage slack check
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::flow_scan_en_free 1
read_sdc $::env(CHECK_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Every scan flop's SE pin must end a timed path from the port
set report [open $reports/scan_en.rpt w]
puts $report "scan_en setup at the slow corner, bounds from $::env(CHECK_SDC) with scan_en free"
puts $report [format "%-10s %10s %10s %12s" clock "SE pins" timed "worst ps"]
set failures {}
foreach clock {clk ring_clk} {
  set se_pins {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set pin [get_pins -quiet -of_objects $register -filter "lib_pin_name == SE"]
    if {$pin ne ""} {
      lappend se_pins $pin
    }
  }
  if {[llength $se_pins] == 0} {
    lappend failures "no scan flop on $clock"
    continue
  }
  set paths [find_timing_paths -from [get_ports scan_en] -to $se_pins -path_delay max -scenes slow \
    -group_path_count [llength $se_pins] -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set shown [expr {$worst eq "" ? "none" : [format "%.1f" $worst]}]
  puts $report [format "%-10s %10d %10d %12s" $clock [llength $se_pins] [llength $paths] $shown]
  if {[llength $paths] != [llength $se_pins]} {
    lappend failures "[expr {[llength $se_pins] - [llength $paths]}] of [llength $se_pins] SE pins on $clock end no timed path from scan_en"
  } elseif {$worst < 0} {
    lappend failures "scan_en misses setup to $clock by [format %.1f [expr {-$worst}]] ps"
  }
}
puts $report ""
close $report
report_checks -from [get_ports scan_en] -to [get_clocks ring_clk] -path_delay max -scenes slow \
  -fields {fanout slew} -digits 1 >> $reports/scan_en.rpt

foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS  every SE pin ends a timed path from scan_en, with setup met"
