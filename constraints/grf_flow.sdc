# Register file, placement and repair

# Functional clocks and budgets with scan_en left free, so that repair also fixes hold on the shift paths.
set grf_mode flow
source [file dirname [info script]]/grf_clocks.sdc
source [file dirname [info script]]/grf_io.sdc
source [file dirname [info script]]/grf_crossings.sdc

# The banks' timing views carry no derate on the banks' own clock and data
# paths, which flat timing counts, so repair holds the paths into the banks
# to a further 20 ps.
set_clock_uncertainty -hold 20 [get_pins u_bank*/clk]
