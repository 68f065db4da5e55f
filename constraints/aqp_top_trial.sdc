# Trial top of aqp, functional mode (ps, fF)

# Core clock, 1.188 GHz
create_clock -name clk -period 841.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock, 200 MHz
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Crossings inside aqp, bounded as in the block's own constraints
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Test mode held off
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Top port budgets, 40% of the period on clk, counted from a top register's clock so that they
# follow the tree that is built to meet the block's insertion delay. The minimum of 100 ps stands
# for a neighbour's register on the same delayed tree (clock-to-output and wire), because a
# minimum of 0 would ask for hold buffers against the derate on 400 ps of tree.
set core_reference [get_pins {stat_valid_top$_DFF_P_/CLK}]
set ring_reference [get_pins {ring_in_strobe_top$_DFF_P_/CLK}]
set core_budget [expr {0.4 * 841.7}]
set ring_budget 2500
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {stat_valid stat_data[*] prop_ready qp_ready} $core_scan_inputs]]
set core_outputs [get_ports [concat {stat_ready prop_valid prop_data[*] prop_lane prop_row_odd prop_last
  qp_valid qp_data[*] qp_last} $core_scan_outputs]]
set ring_inputs [get_ports {ring_in_data[*] ring_in_strobe}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_strobe}]
foreach {ports clock reference budget} [list $core_inputs clk $core_reference $core_budget \
  $ring_inputs ring_clk $ring_reference $ring_budget] {
  set_input_delay -clock $clock -reference_pin $reference -max $budget $ports
  set_input_delay -clock $clock -reference_pin $reference -min 100 $ports
}
foreach {ports clock reference budget} [list $core_outputs clk $core_reference $core_budget \
  $ring_outputs ring_clk $ring_reference $ring_budget] {
  set_output_delay -clock $clock -reference_pin $reference -max $budget $ports
  set_output_delay -clock $clock -reference_pin $reference -min 0 $ports
}

# Scan chain 15 shifts on ring_clk, so its ports move to that clock
set_input_delay -clock ring_clk -reference_pin $ring_reference -max 2000 [get_ports {scan_in[15]}]
set_input_delay -clock ring_clk -reference_pin $ring_reference -min 100 [get_ports {scan_in[15]}]
set_output_delay -clock ring_clk -reference_pin $ring_reference -max 2000 [get_ports {scan_out[15]}]
set_output_delay -clock ring_clk -reference_pin $ring_reference -min 0 [get_ports {scan_out[15]}]

# Resets pass straight to aqp's synchronisers, so they have no hold relation to either clock.
set_input_delay -clock clk -reference_pin $core_reference 0 [get_ports rst_n]
set_input_delay -clock ring_clk -reference_pin $ring_reference 0 [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
