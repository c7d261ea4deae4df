# Register file, functional mode with the core clock at half its period

set grf_mode func
set constraints [file normalize [file join [file dirname [info script]] .. .. constraints]]
source $constraints/grf_clocks.sdc

# Halve the core clock before the port budgets are set
set clk_period [expr {$clk_period / 2.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_case_analysis 0 [get_ports scan_en]
source $constraints/grf_io.sdc
source $constraints/grf_crossings.sdc
