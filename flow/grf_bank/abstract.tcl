# Bank abstract for the top

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
set view [env_or PNR_VIEW ""]
set source_stage [env_or PNR_ABSTRACT_STAGE 6_final]

# Timing views for the top: slow, fast and the typical one for power
set view_corners {SS FF TT}
dict set macro_libs TT [list $lib_dir/fakeram_256x64.lib]

# The kit's transition limit at a corner: the smallest max_transition that
# its cell libraries give a pin. (The SIMPLE libraries' default is 4,000 ps,
# while each of their pins says 320 ps.)
proc kit_transition_limit {corner} {
  set limits {}
  foreach lib [kit_libs $corner] {
    require_file $lib
    if {[string match *.gz $lib]} {
      set text [exec zcat $lib | grep -E {^\s*max_transition\s*:}]
    } else {
      set text [exec grep -E {^\s*max_transition\s*:} $lib]
    }
    set found [regexp -all -inline {max_transition\s*:\s*([0-9.]+)} $text]
    if {[llength $found] == 0} {
      error "no pin max_transition in $lib"
    }
    foreach {line limit} $found {
      lappend limits $limit
    }
  }
  return [lindex [lsort -real $limits] 0]
}

# write_timing_model gives the view's pins no transition limit, so the top
# would drive them at any slew: at run 30's placement, 255 bank pins read up
# to 1,191 ps. Inside the bank each pin meets cells of the kit, so the view
# takes the kit's default limit, in the units that it was written in.
proc add_transition_limit {path limit} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$path is not written in ps"
  }
  if {[regsub {(time_unit\s*:\s*"1ps";\n)} $text "\\1  default_max_transition : $limit;\n" text] != 1} {
    error "no time_unit line in $path"
  }
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

# Write the timing view of one corner in a session that holds only that corner,
# because with several loaded every view gets the slow clock-to-output
if {$view in $view_corners} {
  read_kit [list $view]
  read_db $build_dir/$source_stage.odb

  # The views SDC leaves the clock port undriven, since write_timing_model
  # would count the driver into every arc. A routed bank is timed with its
  # tree and extracted wires; ASAP7 has one RC set, so the slow corner's SPEF
  # serves every view.
  if {$source_stage eq "6_final"} {
    set spef $build_dir/6_final_SS.spef
    require_file $spef
    read_spef $spef
    set ::clock_tree_built 1
    read_constraints $views_sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
  } else {
    read_constraints $views_sdc
    estimate_parasitics -placement
  }
  set_clock_latency -source 0 [all_clocks]
  set view_lib $build_dir/${design}_$view.lib
  write_timing_model -library_name ${design}_$view -cell_name $design $view_lib
  add_transition_limit $view_lib [kit_transition_limit $view]
  puts "abstract: $view_lib from $source_stage"
  exit
}

if {$view ne "lef"} {
  error "PNR_VIEW must be one of $view_corners or lef, not '$view'"
}

# LEF: M1 to M5 obstructed whole, M6 only outside the reserved bands
read_kit [lindex $corners 0]
read_db $build_dir/$source_stage.odb
set raw $build_dir/$design.raw.lef
write_abstract_lef -bloat_occupied_layers $raw

set block [ord::get_db_block]
set die [$block getDieArea]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $top_routing_layer} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
if {[llength $bands] != $band_count} {
  error "found [llength $bands] $top_routing_layer bands, expected $band_count"
}
set bands [lsort -integer -index 0 $bands]
set free {}
set y [$die yMin]
foreach band $bands {
  lappend free [list $y [lindex $band 0]]
  set y [lindex $band 1]
}
lappend free [list $y [$die yMax]]
set rects {}
foreach span $free {
  lassign $span y0 y1
  lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" [dbu_to_um [$die xMin]] [dbu_to_um $y0] \
    [dbu_to_um [$die xMax]] [dbu_to_um $y1]]
}
rewrite_obstruction $raw $build_dir/$design.lef $top_routing_layer $rects
file delete $raw
puts "abstract: $build_dir/$design.lef"
