# aqp's early and late models of one corner, timed under a wrapper at every table point and held
# to the data that they were generated from
set views $::env(VIEWS)
set check $::env(CHECK)
set corner [string range $check 6 end]
set data $views/model_$corner.csv
set out $::env(OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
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

# Measured arcs: {kind pin edge clock_index data_index} -> ps
set measured [dict create]
set handle [open $data]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line ,] kind pin clock edge clock_index data_index value
  switch $kind {
    index {dict set index $pin $value}
    setup - hold - late - early - late_transition - early_transition {
      dict set measured [list $kind $pin $edge $clock_index $data_index] $value
    }
  }
}
close $handle

# Wrapper with every port of aqp.v on a top port
suppress_msg 1212
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz
read_liberty -min $views/aqp_${corner}_early.lib
read_liberty -max $views/aqp_${corner}_late.lib
set declarations {}
set connections {}
set handle [open $views/aqp.v]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+);} $line -> direction width name]} {
    lappend declarations "  $direction $width$name;"
    lappend connections ".$name\($name\)"
  }
  if {[regexp {^\s*endmodule} $line]} break
}
close $handle
if {![llength $declarations]} {
  error "no ports of aqp in aqp.v"
}
set wrapper $out/aqp_model_wrapper_$corner.v
set handle [open $wrapper w]
puts $handle "module aqp_model_wrapper ([join [lmap item $connections {regsub {^\.(\w+)\(.*$} $item {\1}}] {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  aqp u_aqp ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design aqp_model_wrapper

# The generator's constraints without the derates, which the arcs already carry
create_clock -name clk -period 841.7 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group ring_clk
set ring_ports [get_ports {ring_in_data[*] ring_in_strobe ring_rst_n scan_in[15] ring_out_data[*] ring_out_strobe scan_out[15]}]
set inputs {}
foreach port [get_ports * -filter "direction == input"] {
  if {[get_full_name $port] ni {clk ring_clk scan_en}} {
    lappend inputs $port
  }
}
set outputs [get_ports * -filter "direction == output"]
set period [dict create clk 841.7 ring_clk 5000]
foreach port [concat $inputs $outputs] {
  set clock [expr {$port in $ring_ports ? "ring_clk" : "clk"}]
  dict set port_clock [get_full_name $port] $clock
  if {$port in $inputs} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# Every table point, each arc against its measurement
proc finite {value} {
  return [expr {$value ne "INF" && abs($value) < 1e20}]
}
set compared 0
set worst 0.0
set worst_at ""
set missing {}
set extra {}
set clock_index 0
foreach clock_transition [dict get $index clock_transition] {
  set_input_transition $clock_transition [get_ports {clk ring_clk}]
  set data_index 0
  foreach data_transition [dict get $index data_transition] load [dict get $index load] {
    set_input_transition $data_transition $inputs
    set_load $load $outputs
    foreach port [concat $inputs $outputs] {
      set name [get_full_name $port]
      set time [dict get $period [dict get $port_clock $name]]
      foreach edge {rise fall} {
        set max [get_property $port slack_max_$edge]
        set min [get_property $port slack_min_$edge]
        if {$port in $inputs} {
          set found [list setup [expr {[finite $max] ? $time - $max : ""}] hold [expr {[finite $min] ? -$min : ""}]]
        } else {
          set found [list late [expr {[finite $max] ? $time - $max : ""}] early [expr {[finite $min] ? $min : ""}]]
          if {[finite $max]} {
            lappend found late_transition [get_property $port slew_max_$edge]
          }
          if {[finite $min]} {
            lappend found early_transition [get_property $port slew_min_$edge]
          }
        }
        foreach {kind value} $found {
          set key [list $kind $name $edge $clock_index $data_index]
          if {![dict exists $measured $key]} {
            if {$value ne ""} {
              lappend extra "$kind $name $edge"
            }
            continue
          }
          if {$value eq ""} {
            lappend missing "$kind $name $edge"
            continue
          }
          set difference [expr {abs($value - [dict get $measured $key])}]
          incr compared
          if {$difference > $worst} {
            set worst $difference
            set worst_at "$kind $name $edge at point $clock_index,$data_index"
          }
        }
      }
    }
    incr data_index
  }
  incr clock_index
}
set count [llength [lsort -unique [concat $missing $extra]]]
check {$count == 0} "aqp_${corner}_early.lib and aqp_${corner}_late.lib: every measured arc present and no other\
  ([llength [lsort -unique $missing]] missing, [llength [lsort -unique $extra]] extra: [lrange [lsort -unique [concat $missing $extra]] 0 3])"
check {$compared > 0 && $worst <= 0.01} "aqp_${corner}_early.lib and aqp_${corner}_late.lib: $compared values at the table points\
  read back within 0.01 ps of the measurement (largest difference [format %.3f $worst] ps[expr {$worst_at ne "" ? ", $worst_at" : ""}])"
puts "readback $check: $failures failed"
