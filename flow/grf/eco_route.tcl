# Top ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

# Extract a routed database, in a session of its own, because extraction drops
# the router's patches from the database it runs in
if {[info exists ::env(PNR_ECO_EXTRACT_DB)]} {
  read_kit [lindex $corners 0]
  read_db $::env(PNR_ECO_EXTRACT_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(PNR_ECO_SPEF)
  exit
}

# Detailed route of the edited database, in a session of its own. A pin that
# the kept wires leave without access stops the router (DRT-1231), and the
# stage below then drops the wires on that pin's cell and tries once more.
if {[info exists ::env(PNR_ECO_ROUTE_DB)]} {
  read_kit [lindex $corners 0]
  read_db $::env(PNR_ECO_ROUTE_DB)
  set_routing_layers -signal $signal_layers -clock $clock_layers
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(PNR_ECO_DRC) -droute_end_iter $::env(PNR_ECO_ROUNDS) \
      -drc_report_iter_step 5 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  set lines {}
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0} {
      error "detailed route failed: $message"
    }
    foreach {match pin} $pins {
      lappend lines [list blocked $pin]
    }
  } else {
    write_db $::env(PNR_ECO_ROUTED_DB)
    lappend lines [list violations [drt::detailed_route_num_drvs]]
  }
  set file [open $::env(PNR_ECO_RESULT) w]
  puts $file [join $lines \n]
  close $file
  exit
}

read_kit $corners
read_db $build_dir/5_route.odb
set block [ord::get_db_block]
routing_settings

# Time the routed wires
set spef $build_dir/5_eco.spef
exec env PNR_ECO_EXTRACT_DB=$build_dir/5_route.odb PNR_ECO_SPEF=$spef openroad -no_init -no_splash -exit \
  $root/flow/grf/eco_route.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_top_constraints $sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef
}
file delete $spef

proc report_eco {label} {
  foreach corner $::corners {
    lassign [corner_slacks $corner] setup tns hold
    progress eco [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
      $label $corner $setup $tns $hold]
  }
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  progress eco "$label: $misses slew and capacitance misses"
}
report_eco "routed"

# Note each cell's master and place, and each net's pin count
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Repair on the extracted wires, inside the incremental global route's window.
# Slews and capacitance first, then setup, then hold with margins for the new
# wires; SLVT is free for hold alone, as in the route stage. With
# PNR_ECO_REPAIR=hold only hold is repaired, so that only the new hold
# buffers' nets are routed again.
set repair [env_or PNR_ECO_REPAIR all]
if {$repair ni {all hold}} {
  error "PNR_ECO_REPAIR is $repair, not all or hold"
}
global_route -start_incremental
apply_dont_use
if {$repair eq "all"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0 -repair_tns 30 -max_utilization 90
}
apply_dont_use $slvt_flavour
repair_timing -hold -hold_margin 5 -max_utilization 90
apply_dont_use
set share [flavour_share $slvt_flavour]
if {$share > $slvt_limit} {
  error [format "%s share %.1f%% is over %.0f%%" $slvt_flavour [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}

# Cells that are new or changed, and nets whose pins changed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    dict set changed $name $inst
  }
}
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}

# Legalize only those cells
set statuses {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]]} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
global_connect
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
progress eco [format "repair changed %d cells, %d nets to route again, %s share %.1f%%" \
  [dict size $changed] [dict size $touched] $slvt_flavour [expr {100 * $share}]]

# Drop the touched nets' wires and route them again globally
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -verbose
set unguided {}
dict for {name net} $touched {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  error "the incremental global route left [llength $unguided] nets without guides: [join [lrange $unguided 0 9]]"
}

# Detailed route on the kept wires, then the markers that are left
set rounds [env_or PNR_ECO_ROUNDS 15]
set edited $build_dir/5_eco_edited.odb
set result $build_dir/5_eco_route.txt
proc route_edited {} {
  file delete $::result
  write_db $::edited
  exec env PNR_ECO_ROUTE_DB=$::edited PNR_ECO_ROUTED_DB=$::build_dir/5_eco.odb \
    PNR_ECO_DRC=$::reports_dir/5_eco_drc.rpt PNR_ECO_ROUNDS=$::rounds PNR_ECO_RESULT=$::result \
    openroad -no_init -no_splash -exit $::root/flow/grf/eco_route.tcl >@ stdout 2>@ stderr
  if {![file readable $::result]} {
    error "the detailed route session left no result"
  }
  set file [open $::result]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}
file delete $build_dir/5_eco.odb
set lines [route_edited]
if {[lindex $lines 0 0] eq "blocked"} {
  foreach line $lines {
    set name [lindex $line 1]
    progress eco "pin without access: $name"
    set inst [$block findInst [join [lrange [split $name /] 0 end-1] /]]
    if {$inst eq "NULL"} {
      error "no cell for the pin $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set lines [route_edited]
}
file delete $edited $result
lassign [lindex $lines 0] kind violations
if {$kind ne "violations" || ![string is integer -strict $violations] || ![file exists $build_dir/5_eco.odb]} {
  error "unreadable detailed route result: [join $lines]"
}
progress eco "detailed route, $violations violations after round $rounds at most"
set file [open $reports_dir/5_eco_summary.rpt w]
puts $file "5_eco changed cells [dict size $changed]"
puts $file "5_eco routed nets [dict size $touched]"
puts $file "5_eco router violations $violations"
close $file
