# Bank abstract for the top

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
set view [env_or PNR_VIEW ""]
set source_stage [env_or PNR_ABSTRACT_STAGE 6_final]

# Timing views for the top: slow, fast and the typical one for power
set view_corners {SS FF TT}
dict set macro_libs TT [list $lib_dir/fakeram_256x64.lib]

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
  write_timing_model -library_name ${design}_$view -cell_name $design $build_dir/${design}_$view.lib
  puts "abstract: $build_dir/${design}_$view.lib from $source_stage"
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
