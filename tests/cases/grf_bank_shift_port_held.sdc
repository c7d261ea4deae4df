# Bank, scan shift mode with scan enable held at its port

# This copy holds the port, which also holds every clock gate's test enable
# and so stops the clock at the gates. make shift-clocks must fail on it.
set grf_mode shift
source [file dirname [info script]]/../../constraints/grf_bank_clocks.sdc

set_case_analysis 1 [get_ports scan_en]

source [file dirname [info script]]/../../constraints/grf_bank_io.sdc
