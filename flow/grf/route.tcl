# Top global route

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_kit $corners
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_top_constraints $sdc
set_propagated_clock [all_clocks]
routing_settings
set block [ord::get_db_block]

# Congestion table of a global route log; the last table is the final one
proc congestion_table {log} {
  set tables {}
  set table {}
  set keep 0
  foreach line [split $log \n] {
    if {[string match "Layer*Resource*Demand*" $line]} {
      set keep 1
      set table {}
    }
    if {$keep} {
      lappend table $line
    }
    if {$keep && [string match "Total*" $line]} {
      lappend tables $table
      set keep 0
    }
  }
  if {[llength $tables] == 0} {
    error "no congestion table in the global route log"
  }
  return [lindex $tables end]
}

# Repair before the global route, on placement estimates with margins for the
# routed wires. Repair on the global route's own parasitics runs through the
# incremental router, which searched the 4,260 overflowed edges after every
# new buffer and had not finished its first pass after 37 minutes (run 16).
# Run 15 repaired nothing after the tree, and the global route's 2,251 slew
# and capacitance misses set its final layout's worst paths.
set route_slew_margin 30
set route_setup_margin 30
set route_hold_margin 30
set cells_before [llength [$block getInsts]]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
apply_dont_use
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 30 -max_utilization 90
apply_dont_use $slvt_flavour
repair_timing -hold -hold_margin $route_hold_margin -max_utilization 90
global_connect
detailed_placement
estimate_parasitics -placement
set repaired [expr {[llength [$block getInsts]] - $cells_before}]
foreach corner $corners {
  lassign [corner_slacks $corner] setup tns hold
  progress route [format "%s after repair on placement estimates: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d cells added" \
    $corner $setup $tns $hold $repaired]
}

# Global route, repair on its parasitics, and the global route again.
# Rounds of congestion repair bought little on this top: on run 16's
# database two rounds left 7,131 overflowed edges and read -255 ps at SS,
# twelve left 5,670 and read -446 ps, with 7% more wire in detours and 481
# slew misses. The detailed router clears the overflow in any case, so two
# rounds are run. Repair outside incremental mode took 4 minutes for the
# slews (79 misses to 24) and 10 for setup (-255 to -230 ps); through the
# incremental router it did not finish (run 16).
set congestion_rounds 2
proc route_globally {label} {
  utl::teeStringBegin
  global_route -allow_congestion -verbose -congestion_iterations $::congestion_rounds \
    -congestion_report_file $::reports_dir/5_route_congestion_markers.rpt
  set table [congestion_table [utl::teeStringEnd]]
  set overflow [global_overflow [join $table \n]]
  set file [open $::reports_dir/5_route_congestion.rpt w]
  puts $file [join $table \n]
  close $file
  check_spare_layer $::reports_dir/5_route_congestion.rpt
  progress route "$label, overflow $overflow after at most $::congestion_rounds rounds"
  return $overflow
}

route_globally "first global route"
estimate_parasitics -global_routing
set cells_before [llength [$block getInsts]]
apply_dont_use
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 30 -max_utilization 90
apply_dont_use $slvt_flavour
repair_timing -hold -hold_margin 10 -max_utilization 90
apply_dont_use
global_connect
detailed_placement
set share [flavour_share $slvt_flavour]
progress route [format "repair on the global route added %d cells, %s share %.1f%%" \
  [expr {[llength [$block getInsts]] - $cells_before}] $slvt_flavour [expr {100 * $share}]]
if {$share > $slvt_limit} {
  error [format "%s share %.1f%% is over %.0f%%" $slvt_flavour [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}
set overflow [route_globally "global route after repair"]

# Timing on the global route. The SDC's budgets count from the registers'
# mean clock arrival, so it is read again on these parasitics.
estimate_parasitics -global_routing
read_top_constraints $sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  lassign [corner_slacks $corner] setup tns hold
  progress route [format "%s at global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $corner $setup $tns $hold]
}
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
progress route "$misses slew and capacitance misses at global route"

# Antennas. The kit's LEFs state no antenna rules and no diode cell, so this
# repairs nothing and warns of the missing diode (GRT-0246).
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
report_stage_timing 5_route_global
report_placement_summary 5_route_global
set file [open $reports_dir/5_route_global_summary.rpt a]
puts $file "5_route_global overflow $overflow"
puts $file "5_route_global slew and capacitance misses $misses"
close $file
save_stage 5_route_global

