# Physical build of the trial top on aqp's abstract
set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set views $::env(VIEWS)
set out $::env(OUT)
source $platform/liberty_suppressions.tcl
set start [clock seconds]

# Corners, each with aqp's early and late models of its own
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT RVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner -min $views/aqp_${corner}_early.lib
  read_liberty -corner $corner -max $views/aqp_${corner}_late.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/aqp.lef
read_verilog $out/aqp_top_trial.v
link_design aqp_top_trial
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

read_sdc constraints/aqp_top_trial.sdc
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# aqp's models carry its own derates.
set_timing_derate -early 1.0 -cell_delay [get_cells u_aqp]
set_timing_derate -late 1.0 -cell_delay [get_cells u_aqp]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Outline. The margin of 21.6 um (one M9 strap pitch, 400 sites, 80 rows) keeps aqp on
# the site, row and M4/M5 track grids of the top, and leaves its M9 straps at the same offsets
# from the top's core as from its own.
set inst [$block findInst u_aqp]
set master [$inst getMaster]
set aqp_width [microns [$master getWidth]]
set aqp_height [microns [$master getHeight]]
set margin 21.6
set edge 2.16
set die_width [expr {$aqp_width + 2 * $margin}]
set die_height [expr {$aqp_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge $edge [expr {$die_width - $edge}] [expr {$die_height - $edge}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Block
place_macro -macro_name u_aqp -location [list $margin $margin] -orientation R0
set box [$inst getBBox]
set aqp_x [microns [$box xMin]]
set aqp_y [microns [$box yMin]]
if {abs($aqp_x - $margin) > 1e-6 || abs($aqp_y - $margin) > 1e-6} {
  utl::error FLW 40 "u_aqp placed at $aqp_x $aqp_y, not at the margin $margin"
}
$inst setPlacementStatus FIRM
set halo 1.08
cut_rows -halo_width_x $halo -halo_width_y $halo

# Top ports face aqp's pins on the same layer, on the die edge of the pin's side
set placed 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set pin [lindex [$mterm getMPins] 0]
  set shape [lindex [$pin getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr {$aqp_x + [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]}]
  set y [expr {$aqp_y + [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]}]
  set size [list [microns [$shape getDX]] [microns [$shape getDY]]]
  if {[$shape yMin] == 0} {
    set location [list $x 0]
  } elseif {[$shape xMax] == [$master getWidth]} {
    set location [list $die_width $y]
  } elseif {[$shape xMin] == 0} {
    set location [list 0 $y]
  } else {
    utl::error FLW 41 "pin $name of aqp is on no edge that the top faces"
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  incr placed
}
utl::info FLW 42 "placed $placed top ports facing their aqp pins"

# Well taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 5.928
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4 -starts_with GROUND
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
pdngen

# pdngen keeps the top's M9 straps about 1 um off aqp's obstruction, and aqp's strap pins begin
# 2.151 um inside its outline, so the two never meet. Each top strap is carried on in M9 over
# the obstruction to overlap its pin by one strap width. aqp draws no M9 of its own between its
# outline and the pin ends.
set m9 [[ord::get_db_tech] findLayer M9]
set joined 0
set unjoined {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  set net [$block findNet [$mterm getName]]
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "M9"} continue
      set left [expr {[$shape xMin] + [$box xMin]}]
      set right [expr {[$shape xMax] + [$box xMin]}]
      set bottom [expr {[$shape yMin] + [$box yMin]}]
      set top [expr {[$shape yMax] + [$box yMin]}]
      set overlap [expr {$right - $left}]
      set ends 0
      foreach swire [$net getSWires] {
        foreach strap [$swire getWires] {
          if {[$strap isVia] || [$strap getTechLayer] ne $m9} continue
          if {[$strap xMin] != $left || [$strap xMax] != $right} continue
          if {[$strap yMax] <= $bottom && $bottom - [$strap yMax] < 5 * $dbu} {
            odb::dbSBox_create $swire $m9 $left [$strap yMax] $right [expr {$bottom + $overlap}] STRIPE
            incr ends
          } elseif {[$strap yMin] >= $top && [$strap yMin] - $top < 5 * $dbu} {
            odb::dbSBox_create $swire $m9 $left [expr {$top - $overlap}] $right [$strap yMin] STRIPE
            incr ends
          }
        }
      }
      if {$ends == 2} {
        incr joined
      } else {
        lappend unjoined "[$mterm getName] at x [microns $left] ($ends ends)"
      }
    }
  }
}
if {[llength $unjoined]} {
  utl::error FLW 43 "aqp strap pins without a top strap at both ends: $unjoined"
}
utl::info FLW 44 "joined $joined aqp M9 strap pins to top straps at both ends"

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/grid_$net.rpt
}
set grid_time [expr {[clock seconds] - $start}]

# Placement
global_placement -density 0.6
detailed_placement
check_placement -verbose
set place_time [expr {[clock seconds] - $start}]

# Clock trees. The tree builder reads the insertion delay of aqp's clock pins from a model of
# the first corner (slow), puts those pins on a macro tree and delays the register tree to meet
# them.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes slow > $out/clock_after_tree.rpt
report_clock_skew -scenes slow >> $out/clock_after_tree.rpt
report_clock_skew -scenes fast -hold >> $out/clock_after_tree.rpt
write_db $out/tree.odb

# Setup, then hold at both corners, with a margin for the step to extracted wires
# The tree builder delays the top's registers to the mean of the rise and fall
# max_clock_tree_path of aqp's late model, well after the block's mean register arrival from which
# its port budgets count, so the outputs need more hold buffers than the default share allows.
repair_timing -setup
repair_timing -hold -hold_margin 10 -max_buffer_percent 100
detailed_placement
check_placement -verbose
set tree_time [expr {[clock seconds] - $start}]

# Global route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
pin_access
global_route -congestion_report_file $out/congestion.rpt -verbose
repair_antennas
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin 5 -max_buffer_percent 100
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
estimate_parasitics -global_routing
set global_time [expr {[clock seconds] - $start}]

# Detailed route
detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antennas.rpt
set markers 0
set handle [open $out/drc.rpt r]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $handle
set route_time [expr {[clock seconds] - $start}]

# Fill, then the grid once more with every cell in place
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/grid_$net.rpt
}

# Views
write_db $out/aqp_top_trial.odb
write_def $out/aqp_top_trial.def
set fill {}
set taps {}
foreach lib [[ord::get_db] getLibs] {
  foreach cell [$lib getMasters] {
    switch [$cell getType] {
      CORE_SPACER {lappend fill [$cell getName]}
      CORE_WELLTAP {lappend taps [$cell getName]}
    }
  }
}
write_verilog -remove_cells [concat $fill $taps] $out/aqp_top_trial_routed.v

# Extraction with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/aqp_top_trial.spef
set extract_time [expr {[clock seconds] - $start}]

# Reports
set cells 0
set hold_buffers 0
set clock_cells 0
foreach cell [$block getInsts] {
  set type [[$cell getMaster] getType]
  if {[[$cell getMaster] isBlock] || $type in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  incr cells
  if {[string match hold* [$cell getName]]} {
    incr hold_buffers
  }
  if {[regexp {^(clkbuf|clkload|delaybuf)} [$cell getName]]} {
    incr clock_cells
  }
}
set handle [open $out/build.rpt w]
puts $handle [format "die                  %10.2f x %.2f um" $die_width $die_height]
puts $handle [format "aqp at               %10.2f %.2f um" $aqp_x $aqp_y]
puts $handle [format "top cells            %10d" $cells]
puts $handle [format "clock tree cells     %10d" $clock_cells]
puts $handle [format "hold buffers         %10d" $hold_buffers]
puts $handle [format "joined strap pins    %10d" $joined]
puts $handle [format "router markers       %10d" $markers]
foreach {name value} [list floorplan_and_grid $grid_time placement $place_time tree_and_repair $tree_time \
  global_route $global_time detailed_route $route_time extraction $extract_time] {
  puts $handle [format "%-20s %10d s after start on %d threads" $name $value $::env(THREADS)]
}
close $handle
utl::info FLW 45 "router markers: $markers"
