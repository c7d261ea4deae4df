# Top detailed route

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_kit $corners
read_db $build_dir/5_route_global.odb
set block [ord::get_db_block]

# Route on the signal layers only. The global route took the spare layer at
# no capacity to keep M7 open over the banks, and no signal may run there.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Last round of the router, counted from 0 and 64 at most. On 4 threads the
# top's first round took 31 minutes and left 77,115 violations, and the next
# two took 34 and 26, so a trial run can stop early; the violations left are
# counted and reported.
set last_round [env_or PNR_ROUTE_ROUNDS 64]
detailed_route -output_drc $reports_dir/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $last_round
set violations [drt::detailed_route_num_drvs]
progress route "detailed route, $violations violations after round $last_round at most"

# Antennas, router markers and the wire length
check_antennas -report_file $reports_dir/5_route_antennas.rpt
set antennas [ant::antenna_violation_count]
utl::teeStringBegin
report_wire_length -summary -detailed_route
set file [open $reports_dir/5_route_wire_length.rpt w]
puts $file [utl::teeStringEnd]
close $file

# Timing waits for the extracted wires of the final stage
file delete $reports_dir/5_route_summary.rpt
report_placement_summary 5_route
set lines [list "5_route router violations $violations" "5_route antenna violations $antennas"]
set file [open $reports_dir/5_route_summary.rpt a]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
save_stage 5_route
