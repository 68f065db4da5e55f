# Timing of the trial top at one corner, through aqp's model or flat with aqp's netlist
set views $::env(VIEWS)
set out $::env(OUT)
set corner $::env(CORNER)
set way $::env(WAY)
set build $::env(BUILD_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
set start [clock seconds]

# Kit cells of the corner
foreach vt {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# aqp as its early and late timing models, or as its netlist and parasitics
read_verilog $build/aqp_top_trial_routed.v
if {$way eq "model"} {
  read_liberty -min $::env(MODEL_EARLY)
  read_liberty -max $::env(MODEL_LATE)
} else {
  read_liberty $lib_dir/fakeram_256x128.lib
  read_verilog $views/aqp.v
}
link_design aqp_top_trial

# Operating conditions of the model against the kit's cells of this corner
proc conditions {file} {
  set handle [open "|gzip -dcf $file"]
  set head [read $handle 20000]
  catch {close $handle}
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> volts]
    || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $head -> degrees]} {
    error "no nominal conditions in $file"
  }
  return [format "%.2f V %.0f C" $volts $degrees]
}
if {$way eq "model"} {
  foreach side {early late} {
    set model $::env(MODEL_[string toupper $side])
    puts "conditions $side [file tail $model] [conditions $model] kit\
      [conditions $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib]"
  }
}
# Flat, the top's SPEF and aqp's stitched into one file by flow/top_spef.py: read as two files
# with -path, a boundary net kept only part of aqp's wire (5.7 of 16.1 fF at ring_out_strobe).
if {$way eq "model"} {
  read_spef $build/aqp_top_trial.spef
} else {
  read_spef $build/aqp_top_trial_flat_$corner.spef
}
puts "info  $way $corner: linked in [expr {[clock seconds] - $start}] s"

# Parasitics. A driver may stay unannotated only where its net reaches no load, as on the
# tree builder's dummy loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
  || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  error "annotation report not read"
}
set loaded {}
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pins [get_pins -quiet $name]
  if {![llength $pins]} continue
  set net [get_nets -quiet -of_objects $pins]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
puts "annotation $unannotated [llength $loaded] $partial [lrange $loaded 0 4]"

read_sdc constraints/aqp_top_trial.sdc
set_propagated_clock [all_clocks]

# Boundary pins of aqp. Each is judged by the worst path through it, found by path search. In
# flat timing the slack property of a top pin on a net into aqp read up to 42 ps more than the
# worst path through that pin under the derates, so pin properties are not used here.
proc top_pins {pin side} {
  set net [get_nets -of_objects $pin]
  set found {}
  foreach other [get_pins -quiet -of_objects $net] {
    set name [get_full_name $other]
    if {[string match u_aqp/* $name]} continue
    if {[get_property $other direction] eq $side} {
      lappend found $other
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    lappend found $port
  }
  return $found
}

proc pin_slack {pin side} {
  set worst INF
  foreach path [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set boundary {}
foreach pin [get_pins u_aqp/*] {
  set bit [string range [get_full_name $pin] 6 end]
  if {$bit in {clk ring_clk scan_en}} continue
  set direction [get_property $pin direction]
  set objects [top_pins $pin [expr {$direction eq "input" ? "output" : "input"}]]
  if {![llength $objects]} {
    error "no top pin on the net of u_aqp/$bit"
  }
  lappend boundary [list $bit $direction $pin]
}
puts "info  $way $corner: [llength $boundary] boundary pins"

# Derates. The first pass has none at the top. The second derates the top's cells and wires by
# 5%, and in flat timing aqp's cells and wires as its own constraints do. The models already
# carry aqp's derates, so u_aqp keeps a factor of 1 there.
set handle [open $out/slack_${way}_$corner.csv w]
puts $handle "pass,bit,direction,setup,hold"
set worst [open $out/worst_${way}_$corner.csv w]
puts $worst "pass,setup,hold"
foreach pass {nominal ocv} {
  if {$pass eq "ocv"} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    if {$way eq "flat"} {
      set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
      set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
    } else {
      set_timing_derate -early 1.0 -cell_delay [get_cells u_aqp]
      set_timing_derate -late 1.0 -cell_delay [get_cells u_aqp]
    }
  }
  foreach entry $boundary {
    lassign $entry bit direction pin
    set slack [dict create max [pin_slack $pin max] min [pin_slack $pin min]]
    puts $handle [join [list $pass $bit $direction [dict get $slack max] [dict get $slack min]] ,]
    dict set slacks $pass $bit $slack
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts $worst [join [list $pass $setup $hold] ,]
  puts "info  $way $corner $pass: worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps"
}
close $handle
close $worst

# Worst boundary paths of the derated pass, one for each side and check
set paths $out/paths_${way}_$corner.rpt
set handle [open $paths w]
close $handle
foreach side {max min} {
  set worst {}
  foreach entry $boundary {
    lassign $entry bit direction pin
    set slack [dict get $slacks ocv $bit $side]
    if {$slack ne "INF"} {
      lappend worst [list $slack $bit]
    }
  }
  foreach item [lrange [lsort -real -index 0 $worst] 0 1] {
    report_checks -path_delay $side -through [get_pins u_aqp/[lindex $item 1]] -format full_clock_expanded \
      -fields {slew cap input_pin} -digits 1 >> $paths
  }
}

# Unconstrained endpoints, for the record
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set said [string trim [sta::redirect_string_end]]
set untimed [expr {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $said -> count] ? $count : 0}]
puts "info  $way $corner: check_setup finds $untimed unconstrained endpoints"
puts "timing $way $corner: done in [expr {[clock seconds] - $start}] s"
