# Register file, timing views

# Functional constraints without a driving cell on the clock ports
set grf_mode views
source [file dirname [info script]]/grf_clocks.sdc

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

source [file dirname [info script]]/grf_io.sdc
source [file dirname [info script]]/grf_crossings.sdc
