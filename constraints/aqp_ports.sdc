# Port drivers, loads and delays of aqp
source /opt/signoff/sdc.tcl

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Statistics stream, south edge
set core [at_mean_arrival clk]
set stat_inputs [get_ports {stat_valid stat_data[*]}]
set_input_delay {*}$core -max $stat_budget $stat_inputs
set_input_delay {*}$core -min 0 $stat_inputs
set_output_delay {*}$core -max $stat_budget [get_ports stat_ready]
set_output_delay {*}$core -min 0 [get_ports stat_ready]

# Propagate stream, south edge
set prop_outputs [get_ports {prop_valid prop_data[*] prop_lane prop_row_odd prop_last}]
set_output_delay {*}$core -max $prop_budget $prop_outputs
set_output_delay {*}$core -min 0 $prop_outputs
set_input_delay {*}$core -max $prop_budget [get_ports prop_ready]
set_input_delay {*}$core -min 0 [get_ports prop_ready]

# QP map, east edge
set qp_outputs [get_ports {qp_valid qp_data[*] qp_last}]
set_output_delay {*}$core -max $qp_budget $qp_outputs
set_output_delay {*}$core -min 0 $qp_outputs
set_input_delay {*}$core -max $qp_budget [get_ports qp_ready]
set_input_delay {*}$core -min 0 [get_ports qp_ready]

# Register ring, west edge
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_strobe}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_strobe}]
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan, west edge
source [file join [file dirname [file normalize [info script]]] aqp_scan.sdc]
