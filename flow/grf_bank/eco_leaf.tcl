# Bank clock leaf ECO on the routed wires

source [file join [file dirname [info script]] setup.tcl]
# The detailed routes of this stage were run and checked on four threads
set threads 4
set_thread_count $threads

# Hand the stub nets' wires to their leaf nets and give their pins back
proc splice_stubs {pairs} {
  set block [ord::get_db_block]
  foreach {stub_name leaf_name} $pairs {
    set stub [$block findNet $stub_name]
    set leaf [$block findNet $leaf_name]
    if {$stub eq "NULL" || $leaf eq "NULL"} {
      error "no net $stub_name or $leaf_name to splice"
    }
    set wire [$stub getWire]
    if {$wire ne "NULL"} {
      [$leaf getWire] append $wire
    }
    foreach iterm [$stub getITerms] {
      $iterm disconnect
      $iterm connect $leaf
    }
    odb::dbNet_destroy $stub
  }
}

# Routing statements of one net as the DEF writer gives them, since the
# patches' rectangles cannot be read from the wire decoder in Tcl
proc def_routing {def_text net_name} {
  set start [string first "\n    - $net_name " $def_text [string first "\nNETS " $def_text]]
  if {$start < 0} {
    error "$net_name is not in the DEF"
  }
  set end [string first " ;\n" $def_text $start]
  set entry [string range $def_text $start $end]
  set routed [string first "+ ROUTED " $entry]
  if {$routed < 0} {
    error "$net_name has no routing in the DEF"
  }
  set statements {}
  foreach text [split [regsub -all {\s+NEW\s+} [string trim [string range $entry [expr {$routed + 9}] end]] "\n"] "\n"] {
    lappend statements [parse_statement [string trim $text]]
  }
  return $statements
}

# One statement as {layer points via rect}, points as {x y ext}
proc parse_statement {text} {
  set tokens [regexp -all -inline {\S+} $text]
  set layer [lindex $tokens 0]
  set points {}
  set via ""
  set rect {}
  set x ""
  set y ""
  set in_rect 0
  set i 1
  while {$i < [llength $tokens]} {
    set token [lindex $tokens $i]
    if {$token eq "("} {
      set close [lsearch -start $i $tokens ")"]
      set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
      set i [expr {$close + 1}]
      if {$in_rect} {
        set rect $values
        set in_rect 0
        continue
      }
      lassign $values new_x new_y ext
      if {$new_x ne "*"} {
        set x $new_x
      }
      if {$new_y ne "*"} {
        set y $new_y
      }
      lappend points [list $x $y $ext]
    } elseif {$token eq "RECT"} {
      set in_rect 1
      incr i
    } elseif {[regexp {^[A-Za-z]} $token] && $via eq ""} {
      set via $token
      incr i
    } else {
      error "unexpected routing statement: $text"
    }
  }
  if {[llength $points] == 0} {
    error "routing statement without a point: $text"
  }
  return [list $layer $points $via $rect]
}

# Metal rectangles of a statement, as {layer x0 y0 x1 y1}
proc statement_rects {statement} {
  lassign $statement layer_name points via_name rect
  set layer [$::tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set rects {}
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    lappend rects [list $layer_name [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
      [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
  }
  lassign [lindex $points end] x y
  if {$via_name ne ""} {
    set via [$::tech findVia $via_name]
    if {$via eq "NULL"} {
      error "unknown via $via_name"
    }
    foreach box [$via getBoxes] {
      set box_layer [$box getTechLayer]
      if {[$box_layer getType] eq "ROUTING"} {
        lappend rects [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  if {[llength $rect] == 4} {
    lassign $rect dx0 dy0 dx1 dy1
    lappend rects [list $layer_name [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
  }
  return $rects
}

proc rects_touch {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  return [expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc groups_touch {rects_a rects_b} {
  foreach a $rects_a {
    foreach b $rects_b {
      if {[rects_touch $a $b]} {
        return 1
      }
    }
  }
  return 0
}

# Drop the wires that reach only one pin of a routed net, from that pin back
# to the first fork, and return the kept statements
proc trim_branch {statements net pin_iterm} {
  set count [llength $statements]
  set rects {}
  foreach statement $statements {
    lappend rects [statement_rects $statement]
  }
  set neighbours {}
  for {set i 0} {$i < $count} {incr i} {
    dict set neighbours $i {}
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[groups_touch [lindex $rects $i] [lindex $rects $j]]} {
        dict lappend neighbours $i $j
        dict lappend neighbours $j $i
      }
    }
  }

  # Mark the statements on each pin of the net
  set on_pin {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin_rect [list M1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set i 0} {$i < $count} {incr i} {
      if {[groups_touch [lindex $rects $i] [list $pin_rect]]} {
        dict lappend on_pin $i $iterm
      }
    }
  }

  # Patches go with the wires they sit on, so they count as no neighbour
  set patches {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $statements $i] layer points via rect
    if {[llength $points] == 1 && $via eq "" && [llength $rect] == 4} {
      dict set patches $i 1
    }
  }

  # Walk back from the pin while each statement has one kept neighbour
  set removed {}
  set queue {}
  dict for {i iterms} $on_pin {
    if {$iterms eq [list $pin_iterm] && ![dict exists $patches $i]} {
      dict set removed $i 1
      lappend queue $i
    }
  }
  if {[llength $queue] == 0} {
    error "no wire of [$net getName] lands on [[$pin_iterm getInst] getName]/[[$pin_iterm getMTerm] getName]"
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach next [dict get $neighbours $current] {
      if {[dict exists $removed $next] || [dict exists $on_pin $next] || [dict exists $patches $next]} {
        continue
      }
      set kept 0
      foreach other [dict get $neighbours $next] {
        if {![dict exists $removed $other] && ![dict exists $patches $other]} {
          incr kept
        }
      }
      if {$kept <= 1} {
        dict set removed $next 1
        lappend queue $next
      }
    }
  }
  dict for {i flag} $patches {
    set kept 0
    foreach other [dict get $neighbours $i] {
      if {![dict exists $removed $other] && ![dict exists $patches $other]} {
        incr kept
      }
    }
    if {$kept == 0} {
      dict set removed $i 1
    }
  }

  # Check that the kept wires still join every other pin
  set kept {}
  for {set i 0} {$i < $count} {incr i} {
    if {![dict exists $removed $i]} {
      lappend kept $i
    }
  }
  set seen {}
  set queue {}
  dict for {i iterms} $on_pin {
    if {[dict exists $removed $i]} {
      continue
    }
    if {[llength $queue] == 0} {
      set queue [list $i]
      dict set seen $i 1
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach next [dict get $neighbours $current] {
      if {![dict exists $removed $next] && ![dict exists $seen $next]} {
        dict set seen $next 1
        lappend queue $next
      }
    }
  }
  foreach i $kept {
    if {![dict exists $seen $i]} {
      error "trimming [$net getName] would leave a piece of its wire apart"
    }
  }

  set length 0
  set lines {}
  foreach i [dict keys $removed] {
    lassign [lindex $statements $i] layer points
    for {set k 1} {$k < [llength $points]} {incr k} {
      lassign [lindex $points [expr {$k - 1}]] x0 y0
      lassign [lindex $points $k] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  progress eco [format "trim %s: %d of %d routing statements lead only to %s/%s, %.1f um of wire dropped" \
    [$net getName] [dict size $removed] $count [[$pin_iterm getInst] getName] \
    [[$pin_iterm getMTerm] getName] [dbu_to_um $length]]
  set result {}
  foreach i $kept {
    lappend result [lindex $statements $i]
  }
  return $result
}

# Write statements as the net's wire, replacing what it held
proc encode_wire {net statements} {
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach statement $statements {
    lassign $statement layer_name points via_name rect
    $encoder newPath [$::tech findLayer $layer_name] ROUTED
    foreach point $points {
      lassign $point x y ext
      if {$ext eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $ext
      }
    }
    if {$via_name ne ""} {
      $encoder addTechVia [$::tech findVia $via_name]
    }
    if {[llength $rect] == 4} {
      $encoder addRect {*}$rect
    }
  }
  $encoder end
}
# Routing statements of every routed net in the DEF, by name
proc def_all_routing {def_text} {
  set start [string first "\nNETS " $def_text]
  set end [string first "\nEND NETS" $def_text $start]
  if {$start < 0 || $end < 0} {
    error "no NETS section in the DEF"
  }
  set routing {}
  foreach entry [split [string map [list "\n    - " \x01] [string range $def_text $start $end]] \x01] {
    set routed [string first "+ ROUTED " $entry]
    if {$routed < 0} {
      continue
    }
    set name [lindex [regexp -inline {^\S+} $entry] 0]
    set text [string range $entry [expr {$routed + 9}] end]
    set text [string trim [regsub {\s*;.*$} $text {}]]
    set statements {}
    foreach line [split [regsub -all {\s+NEW\s+} $text "\n"] "\n"] {
      lappend statements [parse_statement [string trim $line]]
    }
    dict set routing $name $statements
  }
  return $routing
}

# Make a routed net special, with its wire as special wires of the same shapes.
# Each box is cut to its drawn size, since the router grows a plain special
# wire by half its width at each end.
proc hold_net {net statements} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach statement $statements {
    lassign $statement layer_name points via_name rect
    set layer [$::tech findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] x0 y0 ext0
      lassign [lindex $points $i] x1 y1 ext1
      if {$ext0 eq ""} {
        set ext0 $half
      }
      if {$ext1 eq ""} {
        set ext1 $half
      }
      if {$x0 > $x1 || $y0 > $y1} {
        lassign [list $x1 $y1 $ext1 $x0 $y0 $ext0] x0 y0 ext0 x1 y1 ext1
      }
      if {$y0 == $y1} {
        odb::dbSBox_create $swire $layer [expr {$x0 - $ext0}] [expr {$y0 - $half}] \
          [expr {$x1 + $ext1}] [expr {$y0 + $half}] STRIPE 1
      } else {
        odb::dbSBox_create $swire $layer [expr {$x0 - $half}] [expr {$y0 - $ext0}] \
          [expr {$x0 + $half}] [expr {$y1 + $ext1}] STRIPE 2
      }
    }
    lassign [lindex $points end] x y
    if {$via_name ne ""} {
      odb::dbSBox_create $swire [$::tech findVia $via_name] $x $y STRIPE
    }
    if {[llength $rect] == 4} {
      lassign $rect dx0 dy0 dx1 dy1
      set x0 [expr {$x + $dx0}]
      set x1 [expr {$x + $dx1}]
      set y0 [expr {$y + $dy0}]
      set y1 [expr {$y + $dy1}]
      # Grow a patch of odd width and height by one unit, which the router cannot read
      if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
        incr x1
      }
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
}

# Statements whose points come inside a box {x0 y0 x1 y1}
proc statements_inside {statements box} {
  lassign $box x0 y0 x1 y1
  foreach statement $statements {
    set xs {}
    set ys {}
    foreach point [lindex $statement 1] {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    if {[tcl::mathfunc::min {*}$xs] <= $x1 && [tcl::mathfunc::max {*}$xs] >= $x0
        && [tcl::mathfunc::min {*}$ys] <= $y1 && [tcl::mathfunc::max {*}$ys] >= $y0} {
      return 1
    }
  }
  return 0
}

# Route of the stub nets in a scratch session from the DEF, started by the
# stage below. Every net outside a window around the stubs, and each leaf
# net, is held as special wires, so that the router can move none of them;
# holding them in a session from the database crashes the router. Nets in
# the window keep their wires but may be pushed aside. The routing of the
# stubs and of every net that changed goes back to the stage as DEF
# statements.
if {[info exists ::env(PNR_LEAF_MODE)] && $::env(PNR_LEAF_MODE) eq "route"} {
  read_kit [lindex $corners 0]
  read_def $::env(PNR_LEAF_DEF)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set stubs $::env(PNR_LEAF_STUBS)
  set window $::env(PNR_LEAF_WINDOW)

  set file [open $::env(PNR_LEAF_DEF)]
  set routing [def_all_routing [read $file]]
  close $file
  set held 0
  set released {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || $name in $stubs || ![dict exists $routing $name]} {
      continue
    }
    set statements [dict get $routing $name]
    if {$name ni $::env(PNR_LEAF_HOLD) && [statements_inside $statements $window]} {
      dict set released $name [lsort $statements]
      continue
    }
    hold_net $net $statements
    incr held
  }
  unset routing
  progress eco "scratch: $held nets held as special wires, [dict size $released] in the window left free, routing [join $stubs]"

  # Guide the stubs on the clock layers. The global router gives those only to
  # clock nets above the leaves, and a stub is a leaf. The detailed router
  # still needs the lower layers to reach the pins.
  set_routing_layers -signal $clock_layers -clock $clock_layers
  global_route -allow_congestion -verbose
  routing_settings
  detailed_route -output_drc $::env(PNR_LEAF_DRC) -droute_end_iter $::env(PNR_LEAF_ROUNDS) -verbose 1
  set violations [drt::detailed_route_num_drvs]

  set routed_def $::env(PNR_LEAF_DEF).routed
  write_def $routed_def
  set file [open $routed_def]
  set text [read $file]
  close $file
  file delete $routed_def
  set file [open $::env(PNR_LEAF_RESULT) w]
  puts $file [list violations $violations]
  foreach name $stubs {
    puts $file [list stub $name [def_routing $text $name]]
  }
  dict for {name statements} $released {
    set now [def_routing $text $name]
    if {[lsort $now] ne $statements} {
      puts $file [list moved $name $now]
    }
  }
  close $file
  exit
}

# Check of a spliced database, started by the stage below in a session of its
# own. Every net there has its wires, so the router's first round routes
# nothing and only reports its markers.
if {[info exists ::env(PNR_LEAF_MODE)] && $::env(PNR_LEAF_MODE) eq "check"} {
  read_kit [lindex $corners 0]
  read_db $::env(PNR_LEAF_DB)
  routing_settings
  detailed_route -output_drc $::env(PNR_LEAF_DRC) -droute_end_iter 0 -verbose 1
  set file [open $::env(PNR_LEAF_RESULT) w]
  puts $file [list violations [drt::detailed_route_num_drvs]]
  close $file
  exit
}

# Sign-off limits the clock slew at the typical corner, so TT is loaded as well
set leaf_corners [concat $corners TT]
dict set macro_libs TT [list $lib_dir/fakeram_256x64.lib]
read_kit $leaf_corners
read_db $build_dir/5_fix.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
routing_settings

set data_slew_limit 320.0
set clock_slew_limit 60.0
set clock_slew_target 50.0
set tolerance 2.0

# Extract the routed wires in a session of their own, since extraction drops
# the router's patches from the database it runs in, and time this session
# with the result
proc extract_and_time {db} {
  set spef $::build_dir/5_leaf.spef
  exec env PNR_EXTRACT_DB=$db PNR_EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
    $::root/flow/grf_bank/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::leaf_corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints $::sdc
  set_propagated_clock [all_clocks]
  foreach corner $::leaf_corners {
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
  foreach corner $::leaf_corners {
    set worst [expr {max($worst, [pin_slew $pin $corner])}]
  }
  return $worst
}

# Data pins over the slew limit at any corner
proc data_slew_misses {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[worst_slew $pin] > $::data_slew_limit} {
        incr count
      }
    }
  }
  return $count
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
  set clocks [register_clock_slews]
  set clock_misses [over_limit $clocks $::clock_slew_limit]
  dict set result data [data_slew_misses]
  dict set result capacitance [sta::max_capacitance_violation_count]
  dict set result clock [llength $clock_misses]
  dict set result "clock worst" [lindex $clocks 0 1]
  progress eco [format "%s: %d data pins over %.0f ps, %d capacitance misses, %d of %d register clock pins over %.0f ps at TT (%d over %.0f ps)" \
    $label [dict get $result data] $::data_slew_limit [dict get $result capacitance] \
    [llength $clock_misses] [llength $clocks] $::clock_slew_limit \
    [llength [over_limit $clocks $::clock_slew_target]] $::clock_slew_target]
  foreach entry [lrange $clocks 0 2] {
    lassign $entry pin slew
    progress eco [format "%s: clock pin %s %.1f ps at TT" $label [get_full_name $pin] $slew]
  }
  return [list $result $clock_misses]
}

# Slews at TT of every sink of the named nets
proc report_leaf_slews {label names} {
  foreach name $names {
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      progress eco [format "%s: %s %s %.1f ps at TT" $label $name [get_full_name $pin] [pin_slew $pin TT]]
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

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

# Run one of the sessions above and read its result lines
proc leaf_session {mode settings} {
  set result $::build_dir/5_leaf_$mode.txt
  file delete $result
  exec env PNR_LEAF_MODE=$mode PNR_LEAF_RESULT=$result {*}$settings \
    openroad -no_init -no_splash -exit $::root/flow/grf_bank/eco_leaf.tcl >@ stdout 2>@ stderr
  if {![file readable $result]} {
    error "the $mode session left no result"
  }
  set file [open $result]
  set lines [split [string trim [read $file]] \n]
  close $file
  file delete $result
  lassign [lindex $lines 0] kind value
  if {$kind ne "violations" || ![string is integer -strict $value]} {
    error "unreadable $mode result: [lindex $lines 0]"
  }
  return $lines
}

# Before
extract_and_time $build_dir/5_fix.odb
lassign [figures "before"] before clock_misses
if {[llength $clock_misses] == 0} {
  progress eco "no register clock pin over the slew limit, 5_fix.odb kept as it is"
  file copy -force $build_dir/5_fix.odb $build_dir/5_leaf.odb
  exit
}

# Leaf nets of the pins over the limit, with the pins to hang again
set leaves {}
foreach entry $clock_misses {
  set iterm [sta::sta_to_db_pin [lindex $entry 0]]
  set net [$iterm getNet]
  if {[$net getWire] eq "NULL"} {
    error "[$net getName] has no wire to keep"
  }
  dict lappend leaves [$net getName] $iterm
}
report_leaf_slews "before" [dict keys $leaves]

# Read the leaves' routing from the DEF
set def_file $build_dir/5_leaf_routing.def
write_def $def_file
set file [open $def_file]
set def_text [read $file]
close $file
file delete $def_file

# Cut each far pin's branch off its leaf, keeping every other wire, and give
# the pin and the leaf's driver to a stub net of their own
set stubs {}
set pairs {}
set index 0
dict for {name iterms} $leaves {
  set net [$block findNet $name]
  set driver [driver_of $net]
  if {$driver eq "" || [llength $iterms] != 1} {
    error "$name: one far pin and a driver expected, found [llength $iterms] pins"
  }
  set iterm [lindex $iterms 0]
  set statements [trim_branch [def_routing $def_text $name] $net $iterm]
  encode_wire $net $statements
  set stub [odb::dbNet_create $block leaf_stub_$index]
  $stub setSigType CLOCK
  $iterm disconnect
  $driver disconnect
  $driver connect $stub
  $iterm connect $stub
  lappend stubs [$stub getName]
  lappend pairs [$stub getName] $name
  incr index
}
unset def_text
set unrouted [unrouted_nets]
if {[lsort $unrouted] ne [lsort $stubs]} {
  error "nets without wires after the cut: [join $unrouted]"
}

# Route the stubs with every other wire held but those near them, on the
# pinned thread count. The window is the box of each stub's pins and a margin.
set margin [um 2.0]
set window {}
foreach name $stubs {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    set reach [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {[llength $window] == 0} {
      set window $reach
    }
    lassign $window x0 y0 x1 y1
    lassign $reach cx0 cy0 cx1 cy1
    set window [list [expr {min($x0, $cx0)}] [expr {min($y0, $cy0)}] [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}]]
  }
}
set scratch_def $build_dir/5_leaf_scratch.def
write_def $scratch_def
set route_rounds 20
set lines [leaf_session route [list PNR_LEAF_DEF=$scratch_def PNR_LEAF_STUBS=$stubs \
  PNR_LEAF_HOLD=[dict keys $leaves] PNR_LEAF_WINDOW=$window \
  PNR_LEAF_ROUNDS=$route_rounds PNR_LEAF_DRC=$reports_dir/5_leaf_route_drc.rpt]]
file delete $scratch_def
progress eco "stubs routed in the scratch session, [lindex $lines 0 1] markers there, where each leaf's kept wire meets its driver's pin on the stub"

# Splice the stubs' wires into their leaves, and take the new wires of the
# nets that the router pushed aside
set moved {}
foreach line [lrange $lines 1 end] {
  lassign $line kind name statements
  set net [$block findNet $name]
  if {$kind ni {stub moved} || $net eq "NULL" || [llength $statements] == 0} {
    error "unreadable routing of $name from the scratch session"
  }
  if {$kind eq "stub"} {
    odb::dbWire_create $net
  } else {
    lappend moved $name
  }
  encode_wire $net $statements
  progress eco "$kind $name: [llength $statements] routing statements"
}
splice_stubs $pairs
set spliced $build_dir/5_leaf_spliced.odb
write_db $spliced

# Check the whole spliced database in a fresh session
set lines [leaf_session check [list PNR_LEAF_DB=$spliced PNR_LEAF_DRC=$reports_dir/5_leaf_drc.rpt]]
set violations [lindex $lines 0 1]
progress eco "spliced database checked: $violations router violations"

# After, timed on the extracted wires of the spliced database
extract_and_time $spliced
lassign [figures "after"] after clock_misses
report_leaf_slews "after" [dict keys $leaves]

set lines {}
set worse {}
dict for {name value} $before {
  set now [dict get $after $name]
  lappend lines [format "5_leaf %-15s before %9.1f  after %9.1f" $name $value $now]
  if {$name in {data capacitance clock {clock worst}}} {
    continue
  }
  if {$now < $value - $tolerance} {
    lappend worse $name
  }
}
lappend lines "5_leaf edits: [llength $stubs] far clock pins hung straight from their leaf drivers ([join [dict keys $leaves]]), [llength $moved] nets pushed aside ([join $moved])"
lappend lines "5_leaf router violations $violations"
report_stage_timing 5_leaf
report_placement_summary 5_leaf
set file [open $reports_dir/5_leaf_summary.rpt a]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# Fail on any clock pin still over the limit, on new misses or router
# violations, and on timing worse than the tolerance
foreach entry $clock_misses {
  lassign $entry pin slew
  progress eco [format "clock pin %s still at %.1f ps at TT, over %.0f ps" [get_full_name $pin] $slew $clock_slew_limit]
}
set misses [expr {[dict get $after data] + [dict get $after capacitance]}]
if {[llength $clock_misses] > 0 || [llength $worse] > 0 || $misses > 0 || $violations > 0} {
  file rename -force $spliced $build_dir/5_leaf_failed.odb
  error "the leaf ECO leaves [llength $clock_misses] clock pins over $clock_slew_limit ps, $misses data or capacitance misses and $violations router violations, and worsens [join $worse {, }]; see $build_dir/5_leaf_failed.odb"
}
file rename -force $spliced $build_dir/5_leaf.odb
