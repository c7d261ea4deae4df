# Bank abstract for the top

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
set view [env_or PNR_VIEW ""]

# Write the timing view of one corner in a session that holds only that corner,
# because with several loaded every view gets the slow clock-to-output
if {$view in $corners} {
  read_kit [list $view]
  read_db $build_dir/3_place.odb

  # The views SDC leaves the clock port undriven, since write_timing_model
  # would count the driver into every arc
  read_constraints $views_sdc
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$view -cell_name $design $build_dir/${design}_$view.lib
  puts "abstract: $build_dir/${design}_$view.lib"
  exit
}

if {$view ne "lef"} {
  error "PNR_VIEW must be one of $corners or lef, not '$view'"
}

# LEF: M1 to M5 obstructed whole, M6 only outside the reserved bands
read_kit [lindex $corners 0]
read_db $build_dir/3_place.odb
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
