# Bank, placement and repair

# Functional clock and budgets with scan_en left free, so that repair also fixes hold on the shift paths.
set grf_mode flow
source [file dirname [info script]]/grf_bank_clocks.sdc
source [file dirname [info script]]/grf_bank_io.sdc
