# Bank, scan shift mode

set grf_mode shift
source [file dirname [info script]]/grf_bank_clocks.sdc

# Scan enable is high while the chains shift. It is held at the scan flops'
# SE pins, where it picks the scan input, and not at its port: the port also
# drives the test enable of every clock gate, and OpenSTA passes no clock
# through a gate whose test enable is held at 1, which would leave the
# registers behind the gates unclocked and their shift paths untimed. With the
# port free the gates pass the clock, and the scan enable is timed into
# their test pins against its port budget. A netlist without scan flops
# (synthesis) holds nothing.
set scan_enables {}
foreach scan_flop [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] {
    lappend scan_enables [get_pins [get_full_name $scan_flop]/SE]
}
if {[llength $scan_enables]} {
    set_case_analysis 1 $scan_enables
}

source [file dirname [info script]]/grf_bank_io.sdc
