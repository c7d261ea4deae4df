# Register file, scan shift mode

set grf_mode shift
source [file dirname [info script]]/grf_clocks.sdc

# Scan enable is high while the chains shift. It is held at the scan flops'
# SE pins, where it picks the scan input, and not at its port: the port also
# drives the test enable of every clock gate, and OpenSTA passes no clock
# through a gate whose test enable is held at 1, which would leave the
# registers behind the gates unclocked and their shift paths untimed. With the
# port free the gates pass the clock. A netlist without scan flops
# (synthesis) holds nothing.
set scan_enables {}
foreach scan_flop [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] {
    lappend scan_enables [get_pins [get_full_name $scan_flop]/SE]
}

# The banks' views time their gated clocks with the scan enable free, so it
# is held at the banks' pins as at a scan flop.
foreach bank_pin [get_pins -quiet u_bank*/scan_en] {
    lappend scan_enables $bank_pin
}
if {[llength $scan_enables]} {
    set_case_analysis 1 $scan_enables
}

source [file dirname [info script]]/grf_io.sdc
source [file dirname [info script]]/grf_crossings.sdc

# The scan enable stays high for the whole mode and changes only with the
# clocks stopped, so its paths into the clock gates' test pins carry no
# transition here and are not timed. The gates' test pins are then the only
# untimed pins of the mode, which make shift-clocks checks.
set_false_path -from [get_ports scan_en]
