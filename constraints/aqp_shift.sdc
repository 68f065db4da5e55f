# aqp scan shift mode (ps, fF)
set constraints_dir [file dirname [file normalize [info script]]]

# Core clock, shifting at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock, shifting at 100 MHz
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test mode
# Shift mode holds scan_en high for the whole test.
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/aqp_derates.sdc

# Port budgets, 40% of the shift clock everywhere
set stat_budget 4000
set prop_budget 4000
set qp_budget 4000
set ring_budget 4000
set scan_budget 4000
set ring_scan_budget 4000
source $constraints_dir/aqp_ports.sdc

source $constraints_dir/aqp_crossings.sdc
