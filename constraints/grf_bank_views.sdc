# Bank, timing views

# Functional clock
set grf_mode views
source [file dirname [info script]]/grf_bank_clocks.sdc

# The clock port takes the slew that the top's bank clock buffers give it
# (29 to 30 ps at the four bank clock pins in run 32) rather than a driving
# cell, which write_timing_model would count into every arc. At 0 ps the
# clock-to-output arcs come out about 11 ps fast.
set_input_transition 30 [get_ports clk]

# On-chip variation, as in the bank's own constraints. The abstract stage
# applies these to the checks it measures, since write_timing_model drops them.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Data inputs carry no driving cell, port delay or load: the abstract stage
# sets their slews, and the top times its own drivers and wires. No input is
# held, so the views carry the scan enable's arcs and the top times it.
