# Boundary timing of the finished block at one corner, for its early and late timing models
set views $::env(VIEWS)
set corner $::env(CORNER)
set out $::env(OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
set start [clock seconds]

# Kit cells and SRAM of the corner, netlist and parasitics of the views
suppress_msg 1212
foreach vt {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_verilog $views/aqp.v
link_design aqp
read_spef $views/aqp_$corner.spef

# Clocks of the functional mode, with the edge at each clock port as time zero. The top level
# adds its own uncertainty, and no path from a port has a common clock path inside the block.
create_clock -name clk -period 841.7 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Paths between the clocks are bounded by the crossing constraints, which a port arc cannot
# carry, so each port is timed against its own clock only.
set_clock_groups -asynchronous -group clk -group ring_clk

# The block's on-chip variation goes into every arc.
source constraints/aqp_derates.sdc

# Ports by clock. Chain 15 shifts on ring_clk with the ring.
set ring_inputs [get_ports {ring_in_data[*] ring_in_strobe ring_rst_n scan_in[15]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_strobe scan_out[15]}]
set clock_ports [get_ports {clk ring_clk}]
set inputs {}
set unconnected {}
foreach port [get_ports * -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk scan_en}} continue
  set net [get_nets -quiet $name]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
    lappend unconnected $name
  } else {
    lappend inputs $port
  }
}
set outputs [get_ports * -filter "direction == output"]
foreach port [concat $inputs $outputs] {
  set clock [expr {$port in [concat $ring_inputs $ring_outputs] ? "ring_clk" : "clk"}]
  dict set port_clock [get_full_name $port] $clock
  if {$port in $inputs} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}
set period [dict create clk 841.7 ring_clk 5000]

# A path from an input straight to an output would need a combinational arc.
sta::redirect_string_begin
report_checks -from $inputs -to $outputs -unconstrained
set through [sta::redirect_string_end]
if {![string match "*No paths found*" $through]} {
  error "aqp has a path from an input to an output"
}

# Table indices: the clock pin's transition, the data pin's transition and the output load.
# They span what a top level drives and loads at these pins.
set clock_transitions {10 25 50}
set data_transitions {5 15 30 60 120}
set loads {0.5 1.5 4 10 25}

set handle [open $out w]
puts $handle "kind,pin,clock,edge,clock_index,data_index,value"
puts $handle "index,clock_transition,,,,,[join $clock_transitions { }]"
puts $handle "index,data_transition,,,,,[join $data_transitions { }]"
puts $handle "index,load,,,,,[join $loads { }]"

# Conditions of the kit's cells of this corner
set kit [open "|gzip -dcf $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib"]
set head [read $kit 20000]
catch {close $kit}
foreach name {nom_voltage nom_temperature nom_process} {
  if {![regexp "$name\\s*:\\s*(\[-0-9.\]+)" $head -> value]} {
    error "no $name in the kit's library"
  }
  puts $handle "condition,$name,,,,,$value"
}

# Inputs that reach no pin get no arc.
foreach name $unconnected {
  puts $handle "unconnected,$name,,,,,"
}

# Load of each input inside the block: its wire and the pins on it. The clock pins' loads set
# the slew of the top's last clock buffer, which moves the whole insertion delay.
set scene [sta::cmd_scene]
foreach port [concat $inputs [get_ports {clk ring_clk scan_en}]] {
  set net [get_nets [get_full_name $port]]
  set farads [$net capacitance $scene max]
  puts $handle "capacitance,[get_full_name $port],,,,,[format %.4f [expr {$farads * 1e15}]]"
}

# Slack with every port delay at zero gives the arcs directly. For an input, the setup arc is
# the period less the setup slack and the hold arc is the hold slack negated. For an output, the
# late clock-to-output delay is the period less the setup slack and the early one is the hold
# slack. The derates make both sides of each check early or late as sign-off does.
proc finite {value} {
  return [expr {$value ne "INF" && abs($value) < 1e20}]
}

foreach clock_transition $clock_transitions clock_index {0 1 2} {
  set_input_transition $clock_transition $clock_ports
  foreach data_transition $data_transitions load $loads data_index {0 1 2 3 4} {
    set_input_transition $data_transition $inputs
    set_load $load $outputs
    foreach port $inputs {
      set name [get_full_name $port]
      set clock [dict get $port_clock $name]
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {[finite $setup]} {
          puts $handle "setup,$name,$clock,$edge,$clock_index,$data_index,[format %.3f [expr {[dict get $period $clock] - $setup}]]"
        }
        if {[finite $hold]} {
          puts $handle "hold,$name,$clock,$edge,$clock_index,$data_index,[format %.3f [expr {-$hold}]]"
        }
      }
    }
    foreach port $outputs {
      set name [get_full_name $port]
      set clock [dict get $port_clock $name]
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {[finite $setup]} {
          puts $handle "late,$name,$clock,$edge,$clock_index,$data_index,[format %.3f [expr {[dict get $period $clock] - $setup}]]"
          puts $handle "late_transition,$name,$clock,$edge,$clock_index,$data_index,[format %.3f [get_property $port slew_max_$edge]]"
        }
        if {[finite $hold]} {
          puts $handle "early,$name,$clock,$edge,$clock_index,$data_index,[format %.3f $hold]"
          puts $handle "early_transition,$name,$clock,$edge,$clock_index,$data_index,[format %.3f [get_property $port slew_min_$edge]]"
        }
      }
    }
  }

  # Insertion delay: the earliest and the latest clock arrival at a register or SRAM
  sta::redirect_string_begin
  report_clock_latency -digits 3
  set report [sta::redirect_string_end]
  set found 0
  set clock ""
  foreach line [split $report "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> } $line -> edge]} continue
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
      puts $handle "insertion,$clock,$clock,$edge,$clock_index,,$early $late"
      incr found
    }
  }
  if {$found < 4} {
    error "clock latency report not read"
  }
  puts "info  $corner: clock transition $clock_transition ps done at [expr {[clock seconds] - $start}] s"
}
close $handle
puts "model $corner: done in [expr {[clock seconds] - $start}] s"
