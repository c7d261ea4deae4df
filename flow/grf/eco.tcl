# Timing repair after placement

repair_setup_round $slvt_flavour $slvt_limit

# A second round takes up the paths that the first round's buffering and
# sizing left behind
if {[worst_setup] < $setup_target} {
  repair_setup_round $slvt_flavour $slvt_limit
}
