# Register file, placement and repair

# Functional clocks and budgets with scan_en left free, so that repair also fixes hold on the shift paths.
set grf_mode flow
source [file dirname [info script]]/grf_clocks.sdc
source [file dirname [info script]]/grf_io.sdc
source [file dirname [info script]]/grf_crossings.sdc
