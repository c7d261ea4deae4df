# Bank clock

if {$grf_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 1111
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
