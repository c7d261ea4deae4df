# Bank electrical ECO on the routed wires

source [file join [file dirname [info script]] setup.tcl]
# The stage's detailed route was run and checked on four threads, and a
# route repeats exactly only at a fixed count
set threads 4
set_thread_count $threads

# Detailed route of an edited database, started by the stage below. Every
# route runs in a session of its own, because a router session that stopped
# on a pin without access reported that attempt's markers again after every
# later route, even once their nets had been routed afresh.
if {[info exists ::env(PNR_FIX_ROUTE_DB)]} {
  read_kit [lindex $corners 0]
  read_db $::env(PNR_FIX_ROUTE_DB)
  routing_settings
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(PNR_FIX_DRC) -droute_end_iter $::env(PNR_FIX_ITERATIONS) -verbose 1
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
    write_db $::env(PNR_FIX_ROUTED_DB)
    lappend lines [list violations [drt::detailed_route_num_drvs]]
  }
  set file [open $::env(PNR_FIX_RESULT) w]
  puts $file [join $lines \n]
  close $file
  exit
}

# Sign-off limits the clock slew at the typical corner, so TT is loaded as well
set fix_corners [concat $corners TT]
dict set macro_libs TT [list $lib_dir/fakeram_256x64.lib]
read_kit $fix_corners
read_db $build_dir/5_swap.odb
set block [ord::get_db_block]
routing_settings
placement_settings

set data_slew_limit 320.0
set clock_slew_limit 60.0
set clock_slew_target 50.0
set split_share 0.95
set split_master BUFx8_ASAP7_75t_R
set tolerance 2.0

# Extract the routed wires in a session of their own, since extraction drops
# the router's patches from the database it runs in, and time this session
# with the result
proc extract_and_time {db} {
  set spef $::build_dir/5_fix.spef
  exec env PNR_EXTRACT_DB=$db PNR_EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
    $::root/flow/grf_bank/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::fix_corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints $::sdc
  set_propagated_clock [all_clocks]
  foreach corner $::fix_corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

proc pin_slew {pin corner} {
  set scene [sta::find_scene $corner]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene] max false 4])}]
    }
  }
  return $worst
}

proc worst_slew {pin} {
  set worst 0.0
  foreach corner $::fix_corners {
    set worst [expr {max($worst, [pin_slew $pin $corner])}]
  }
  return $worst
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Data pins over the slew limit at any corner, as {iterm slew} pairs
proc data_slew_misses {} {
  set misses {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set slew [worst_slew [sta_pin $iterm]]
      if {$slew > $::data_slew_limit} {
        lappend misses [list $iterm $slew]
      }
    }
  }
  return [lsort -real -decreasing -index 1 $misses]
}

# Clock pins of the flops at TT, as {pin slew} pairs, worst first. The SRAMs
# count as registers to the timer but sign-off leaves their clock pins out.
proc register_clock_slews {} {
  set slews {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend slews [list $pin [pin_slew $pin TT]]
    }
  }
  if {[llength $slews] == 0} {
    error "no register clock pins found"
  }
  return [lsort -real -decreasing -index 1 $slews]
}

proc over_limit {slews limit} {
  set over {}
  foreach entry $slews {
    if {[lindex $entry 1] > $limit} {
      lappend over $entry
    }
  }
  return $over
}

# Timing and misses of the session, as a dict
proc figures {label} {
  set result {}
  foreach corner $::corners {
    lassign [corner_slacks $corner] setup tns hold
    dict set result "$corner setup" $setup
    dict set result "$corner TNS" $tns
    dict set result "$corner hold" $hold
    progress eco [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
      $label $corner $setup $tns $hold]
  }
  set data [data_slew_misses]
  set clocks [register_clock_slews]
  set clock_misses [over_limit $clocks $::clock_slew_limit]
  dict set result data [llength $data]
  dict set result capacitance [sta::max_capacitance_violation_count]
  dict set result clock [llength $clock_misses]
  progress eco [format "%s: %d data pins over %.0f ps, %d capacitance misses, %d of %d register clock pins over %.0f ps at TT (%d over %.0f ps)" \
    $label [llength $data] $::data_slew_limit [sta::max_capacitance_violation_count] \
    [llength $clock_misses] [llength $clocks] $::clock_slew_limit \
    [llength [over_limit $clocks $::clock_slew_target]] $::clock_slew_target]
  foreach entry [lrange $data 0 19] {
    lassign $entry iterm slew
    progress eco [format "%s: data pin %s/%s %.1f ps" $label [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $slew]
  }
  foreach entry [lrange $clocks 0 2] {
    lassign $entry pin slew
    progress eco [format "%s: clock pin %s %.1f ps at TT" $label [get_full_name $pin] $slew]
  }
  return [list $result $data $clock_misses]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Move the far loads of a data net, those within a few percent of the slew
# limit, to a new buffer at their centre
proc split_data_net {net index} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "[$net getName] has no driver to split from"
  }
  set loads {}
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lappend loads $iterm
    if {[worst_slew [sta_pin $iterm]] > $::split_share * $::data_slew_limit} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0 || [llength $far] > [llength $loads] / 2} {
    error "[$net getName]: [llength $far] of [llength $loads] loads near the slew limit, no clean split"
  }

  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [pin_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $far]}]
  set y [expr {$sum_y / [llength $far]}]

  set master [[ord::get_db] findMaster $::split_master]
  set buffer [odb::dbInst_create $::block $master split_buffer_$index]
  set output [odb::dbNet_create $::block split_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  progress eco [format "split %s: %d of %d loads to %s at (%.2f, %.2f)" [$net getName] [llength $far] \
    [llength $loads] [$buffer getName] [dbu_to_um $x] [dbu_to_um $y]]
  return [list $buffer $output]
}

# Before
extract_and_time $build_dir/5_swap.odb
lassign [figures "before"] before data_misses clock_misses
if {[llength $data_misses] == 0} {
  progress eco "no data pin over the slew limit, 5_swap.odb kept as it is"
  file copy -force $build_dir/5_swap.odb $build_dir/5_fix.odb
  exit
}

# Nets to mend, from the pins over the limits
set data_nets {}
foreach entry $data_misses {
  set net [[lindex $entry 0] getNet]
  dict set data_nets [$net getName] $net
}
if {[dict size $data_nets] > 2} {
  error "[dict size $data_nets] nets carry data slew misses ([join [dict keys $data_nets]]), more than this stage mends"
}

# Edits, seen by the incremental global route
global_route -start_incremental
set touched {}
set new_cells {}
set index 0
dict for {name net} $data_nets {
  lassign [split_data_net $net $index] buffer output
  lappend new_cells $buffer
  dict set touched $name $net
  dict set touched [$output getName] $output
  incr index
}

# Legalize only the new cells
if {[llength $new_cells] > 0} {
  set statuses {}
  foreach inst [$block getInsts] {
    if {$inst ni $new_cells} {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  set planned {}
  foreach inst $new_cells {
    dict set planned [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  foreach inst $new_cells {
    lassign [dict get $planned [$inst getName]] x0 y0
    lassign [$inst getLocation] x y
    progress eco [format "%s placed at (%.2f, %.2f), %.2f um from its plan" [$inst getName] \
      [dbu_to_um $x] [dbu_to_um $y] [dbu_to_um [expr {abs($x - $x0) + abs($y - $y0)}]]]
  }
  global_connect
}

# Drop the wires of the touched nets and route them again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -verbose

proc unrouted_nets {} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
set unrouted [unrouted_nets]
set others {}
foreach name $unrouted {
  if {![dict exists $touched $name]} {
    lappend others $name
  }
}
progress eco "[llength $unrouted] nets without wires before detailed route: [join $unrouted]"
if {[llength $others] > 0} {
  error "the incremental global route dropped the wires of [llength $others] untouched nets: [join [lrange $others 0 9]]"
}

# Detailed route on the pinned thread count, in a session of its own. A pin
# that the kept wires leave without access stops the router (DRT-1231); the
# wires of the nets on that pin's cell are dropped and the route is tried
# once more. A marker that outlives the first ten rounds does not clear
# later, so the router stops there and the kept nets that the markers name
# are routed afresh with ours.
set route_iterations 10
set reroute_rounds 2
set edited $build_dir/5_fix_edited.odb
set routed $build_dir/5_fix_routed.odb

# Route the edited database, giving the blocked pins or the violation count
proc route_edited {report} {
  set result $::build_dir/5_fix_route.txt
  file delete $result $::routed
  write_db $::edited
  exec env PNR_FIX_ROUTE_DB=$::edited PNR_FIX_ROUTED_DB=$::routed PNR_FIX_DRC=$report \
    PNR_FIX_ITERATIONS=$::route_iterations PNR_FIX_RESULT=$result \
    openroad -no_init -no_splash -exit $::root/flow/grf_bank/eco_fix.tcl >@ stdout 2>@ stderr
  file delete $::edited
  if {![file readable $result]} {
    error "the detailed route session left no result"
  }
  set file [open $result]
  set lines [split [string trim [read $file]] \n]
  close $file
  file delete $result
  return $lines
}

proc route_with_retry {report} {
  set lines [route_edited $report]
  if {[lindex $lines 0 0] eq "blocked"} {
    set blocked {}
    foreach line $lines {
      lappend blocked [lindex $line 1]
    }
    progress eco "detailed route stopped on pins without access: [join $blocked]"
    foreach name $blocked {
      set inst [$::block findInst [join [lrange [split $name /] 0 end-1] /]]
      if {$inst eq "NULL"} {
        error "no cell for the pin $name"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          dict set ::touched [$net getName] $net
        }
      }
    }
    set lines [route_edited $report]
  }
  lassign [lindex $lines 0] kind value
  if {$kind eq "blocked"} {
    error "detailed route stopped again on pins without access: [join [lrange [concat {*}$lines] 1 end]]"
  }
  if {$kind ne "violations" || ![string is integer -strict $value] || ![file exists $::routed]} {
    error "unreadable detailed route result: [join $lines]"
  }
  return $value
}

# Net names in a marker report, as written there
proc marker_nets {report} {
  if {![file readable $report]} {
    error "no marker report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach line [split $text \n] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

# A clock net feeding another clock buffer is part of the trunk
proc clock_trunk {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach other [[$iterm getInst] getITerms] {
      set output [$other getNet]
      if {[$other isOutputSignal] && $output ne "NULL" && [$output getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

# Route nets afresh through the incremental global route. Their wires go
# before the global router reads the grid, or it keeps them as usage. It also
# reroutes a net only when its pin set changed during the incremental window,
# so one load of each net is detached before the window opens and attached
# again inside it.
proc reroute_nets {nets} {
  set detached {}
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        set load $iterm
        break
      }
    }
    if {$load eq ""} {
      error "[$net getName] has no cell input to detach"
    }
    $load disconnect
    lappend detached $load $net
  }
  global_route -start_incremental
  foreach {iterm net} $detached {
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion -verbose

  set unguided {}
  foreach net $nets {
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided] > 0} {
    error "the incremental global route left [llength $unguided] nets without guides: [join $unguided]"
  }
}

set report $reports_dir/5_fix_drc.rpt
set violations [route_with_retry $report]
progress eco "detailed route of [dict size $touched] nets, $violations violations"
set round 0
while {$violations > 0 && $round < $reroute_rounds} {
  incr round

  # Sort the marker nets
  set names [marker_nets $report]
  if {[llength $names] == 0} {
    error "$violations violations but no net named in $report"
  }
  set again {}
  set added {}
  set left {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the marker report names $name, which is not in the design"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || ([$net getSigType] eq "CLOCK" && [clock_trunk $net])} {
      lappend left $name
      continue
    }
    if {![dict exists $touched $name]} {
      lappend added $name
      dict set touched $name $net
    }
    lappend again $net
  }
  progress eco "round $round: $violations violations name [llength $names] nets, [llength $added] added ([join $added]), [llength $left] left as they are ([join $left])"

  # Reroute them and check that nothing else lost its wire
  reroute_nets $again
  set others {}
  foreach name [unrouted_nets] {
    if {![dict exists $touched $name]} {
      lappend others $name
    }
  }
  if {[llength $others] > 0} {
    error "round $round dropped the wires of [llength $others] untouched nets: [join [lrange $others 0 9]]"
  }

  set report $reports_dir/5_fix_drc_round$round.rpt
  set violations [route_with_retry $report]
  progress eco "round $round: detailed route of [dict size $touched] nets, $violations violations"
}
if {$violations > 0} {
  file rename -force $routed $build_dir/5_fix_failed.odb
  error "$violations router violations remain after $round rerouting rounds, see $report and $build_dir/5_fix_failed.odb"
}
progress eco "detailed route clean after $round rerouting rounds, [dict size $touched] nets rerouted in all"

# After, timed on the extracted wires of the routed database
extract_and_time $routed
lassign [figures "after"] after data_misses clock_misses

set lines {}
set worse {}
dict for {name value} $before {
  set now [dict get $after $name]
  lappend lines [format "5_fix %-15s before %9.1f  after %9.1f" $name $value $now]
  if {$name in {data capacitance clock}} {
    continue
  }
  if {$now < $value - $tolerance} {
    lappend worse $name
  }
}
lappend lines "5_fix edits: [llength $new_cells] new cells, [dict size $touched] nets rerouted ([join [dict keys $touched]])"

report_stage_timing 5_fix
report_placement_summary 5_fix
set file [open $reports_dir/5_fix_summary.rpt a]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# Clock pins over the limit are left to the clock tree. Moving one to a
# sibling leaf meant routing both leaves afresh on M4 to M6, and the leaf
# that lost the pin then drove its other five pins at about 82 ps.
set clock_left [dict get $after clock]
if {$clock_left > 0} {
  set line "5_fix leaves $clock_left register clock pins over $clock_slew_limit ps at TT, which this stage does not mend:"
  foreach entry $clock_misses {
    lassign $entry pin slew
    append line [format " %s %.1f ps" [get_full_name $pin] $slew]
  }
  set file [open $reports_dir/5_fix_summary.rpt a]
  puts $file $line
  close $file
  puts $line
}

set misses [expr {[dict get $after data] + [dict get $after capacitance]}]
if {$clock_left > [dict get $before clock]} {
  lappend worse clock
}
if {[llength $worse] > 0 || $misses > 0} {
  file rename -force $routed $build_dir/5_fix_failed.odb
  error "the ECO leaves $misses data or capacitance misses and worsens [join $worse {, }], see $build_dir/5_fix_failed.odb"
}
# The routed database is the stage's result, since this session never held
# the detailed wires
file rename -force $routed $build_dir/5_fix.odb
