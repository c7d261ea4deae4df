# Register file, scan shift mode

set grf_mode shift
source [file dirname [info script]]/grf_clocks.sdc

# Scan enable is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

source [file dirname [info script]]/grf_io.sdc
source [file dirname [info script]]/grf_crossings.sdc
