# Timing repair after placement

repair_setup_round $slvt_flavour $slvt_limit
