# Bank, timing views

# Functional constraints without a driving cell on the clock port
set grf_mode views
source [file dirname [info script]]/grf_bank_clocks.sdc

# Leave scan_en free, so that the views carry its arcs and the top can time
# the enable; the top's sign-off modes hold it at its own port.
source [file dirname [info script]]/grf_bank_io.sdc
