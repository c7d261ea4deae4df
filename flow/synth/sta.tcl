# Timing of the synthesised netlist

set top $::env(SYNTH_TOP)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Hide the libraries' warnings about timing groups on output pins
suppress_msg 1212

# Read SS cells of every flavour, and the macros
foreach vt {RVT LVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
        if {[string match *FAKE* $lib]} continue
        read_liberty $lib
    }
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# Read netlist and constraints
read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_sdc $::env(SYNTH_SDC)

# Report checks and slack
puts "sta: $top at SS with [file tail $::env(SYNTH_SDC)], no wire load"
check_setup -verbose
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
