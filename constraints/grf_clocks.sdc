# Register file clocks

# Pick the periods of the mode
if {$grf_mode eq "shift"} {
    set clk_period 10000
    set hclk_period 10000
} else {
    set clk_period 1111
    set hclk_period 2500
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
if {$grf_mode eq "shift"} {
    set_clock_uncertainty -setup 30 [get_clocks hclk]
} else {
    set_clock_uncertainty -setup 75 [get_clocks hclk]
}
set_clock_uncertainty -hold 8 [get_clocks hclk]
