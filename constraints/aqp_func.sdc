# aqp functional mode (ps, fF)
set constraints_dir [file dirname [file normalize [info script]]]

# Core clock, 1.188 GHz
create_clock -name clk -period 841.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock, 200 MHz
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test mode
if {[info exists ::flow_scan_en_free]} {
  # The flow leaves scan_en free so that its repairs see shift paths too. scan_en changes only
  # while shifting at 10 ns, so its paths get 11 core cycles for setup.
  set_multicycle_path -setup 11 -from [get_ports scan_en]
  # Hold of scan_en paths stays at the launch edge, as in shift mode.
  set_multicycle_path -hold 10 -from [get_ports scan_en]
  # scan_en is launched against clk, so its paths to chain 15 on ring_clk would fall under the
  # one-period crossing bound. They get the same 11 core cycles as a bound of their own, which
  # outranks the crossing bound.
  set_max_delay [expr {11 * 841.7}] -from [get_ports scan_en] -to [get_clocks ring_clk]
} else {
  # Functional mode never shifts, so scan_en is held low.
  set_case_analysis 0 [get_ports scan_en]
}

source $constraints_dir/aqp_derates.sdc

# Port budgets
set stat_budget 547
set prop_budget 380
set qp_budget 340
set ring_budget 2500
set scan_budget [expr {0.4 * 841.7}]
set ring_scan_budget [expr {0.4 * 5000}]
source $constraints_dir/aqp_ports.sdc

source $constraints_dir/aqp_crossings.sdc
