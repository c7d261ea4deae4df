# Bank, timing views

# Functional constraints without a driving cell on the clock port
set grf_mode views
source [file dirname [info script]]/grf_bank_clocks.sdc

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

source [file dirname [info script]]/grf_bank_io.sdc
