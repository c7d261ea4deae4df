# Bank abstract for the top

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
set view [env_or PNR_VIEW ""]
set source_stage [env_or PNR_ABSTRACT_STAGE 6_final]

# Timing views for the top: slow, fast and the typical one for power
set view_corners {SS FF TT}
dict set macro_libs TT [list $lib_dir/fakeram_256x64.lib]

source $root/flow/views.tcl

# write_timing_model leaves the SDC's derates out and writes each setup and
# hold check as one value at a single input slew, while the top drives the
# bank pins at anything up to the transition limit. Run 32 of the top read
# views 40 to 110 ps better than flat timing on the write ports for these two
# reasons. The checks are measured here instead, with the derates in place,
# at each input slew, and go into the view as tables over the pin's slew.
set check_slews {10 40 80 160 320}

# Check margins by input, kind and edge: a list of values, one for each slew.
# With the inputs launched at the ideal clock edge and no uncertainty, the
# setup margin is the period less the port's slack and the hold margin is the
# negated hold slack.
proc measure_checks {slews} {
  set_cmd_units -time ps
  set inputs [all_inputs -no_clocks]
  set clocks [all_clocks]
  if {[llength $clocks] != 1} {
    error "expected one clock in the views SDC, found [llength $clocks]"
  }
  set period [get_property $clocks period]
  set_clock_uncertainty 0 $clocks
  set_input_delay 0 -clock $clocks $inputs
  set checks {}
  foreach slew $slews {
    set_input_transition $slew $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {[string is double -strict $setup]} {
          dict lappend checks "$name setup_rising $edge" [format %.5f [expr {$period - $setup}]]
        }
        if {[string is double -strict $hold]} {
          dict lappend checks "$name hold_rising $edge" [format %.5f [expr {-$hold}]]
        }
      }
    }
  }
  return $checks
}

# Replace each scalar check of the view by its table over the input slew
proc add_check_tables {path checks slews} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set index [join $slews ", "]
  set template "  lu_table_template(check_slew) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"$index\");\n  \}\n"
  if {[regsub {\n(  cell ?\()} $text "\n$template\\1" text] != 1} {
    error "no cell group in $path"
  }

  # Split the text at each pin and each pin at its timing groups
  set starts [lmap whole [regexp -all -inline -indices {\n    pin\("[^"]+"\)} $text] {lindex $whole 0}]
  lappend starts [string length $text]
  set output [string range $text 0 [lindex $starts 0]-1]
  set replaced 0
  foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
    set chunk [string range $text $start $end-1]
    regexp {pin\("([^"]+)"\)} $chunk -> pin
    set groups [split [string map [list "\n      timing() \{" \x01] $chunk] \x01]
    set chunk [lindex $groups 0]
    foreach group [lrange $groups 1 end] {
      if {[regexp {timing_type : (setup_rising|hold_rising);} $group -> kind]} {
        foreach edge {rise fall} {
          set pattern "${edge}_constraint\\(scalar\\) \\{\\s*values\\(\"\[^\"\]*\"\\);\\s*\\}"
          if {![regexp $pattern $group]} {
            continue
          }
          set key "$pin $kind $edge"
          if {![dict exists $checks $key] || [llength [dict get $checks $key]] != [llength $slews]} {
            error "the view has a $kind $edge check on $pin that was not measured"
          }
          set values [join [dict get $checks $key] ", "]
          set table "${edge}_constraint(check_slew) \{\n          index_1(\"$index\");\n          values(\"$values\");\n        \}"
          regsub $pattern $group $table group
          incr replaced
        }
      }
      append chunk "\n      timing() \{" $group
    }
    append output $chunk
  }
  if {[regexp {constraint\(scalar\)} $output]} {
    error "scalar checks left in $path"
  }
  set stream [open $path w]
  puts -nonewline $stream $output
  close $stream
  puts "abstract: $replaced checks of $path as tables over [llength $slews] input slews"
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
  add_check_tables $view_lib [measure_checks $check_slews] $check_slews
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
