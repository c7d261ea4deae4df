# Top abstract and timing views

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
source $root/flow/views.tcl
set view [env_or PNR_VIEW ""]
set views_sdc [env_or PNR_VIEWS_SDC $root/constraints/${design}_views.sdc]

# Timing views at the slow, fast and typical corners, each on the banks' own
# view of that corner
set view_corners {SS FF TT}
dict set macro_libs TT [list $bank_dir/grf_bank_TT.lib $lib_dir/fakeram7_64x21.lib]

# Typical parasitics. The platform's rules hold one RC set, so this repeats
# the extraction of the final stage under the typical corner's name.
if {$view eq "spef"} {
  read_kit [lindex $corners 0]
  read_db $build_dir/6_final.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/6_final_TT.spef
  progress abstract "$build_dir/6_final_TT.spef"
  exit
}

# Write each corner's view in a session that holds only that corner, because
# with several loaded the fast view gets the slow clock-to-output
if {$view in $view_corners} {
  read_kit [list $view]
  read_db $build_dir/6_final.odb

  # Read the SPEF on both sides of the SDC, as in the final stage, so that
  # the budgets count from the extracted clock arrival and the port loads
  # are timed on the extracted wires. The views SDC leaves the clock ports
  # undriven, because write_timing_model would count the driver into every arc.
  set spef $build_dir/6_final_$view.spef
  require_file $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints $views_sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  set_clock_latency -source 0 [all_clocks]

  set view_lib $build_dir/${design}_$view.lib
  write_timing_model -library_name ${design}_$view -cell_name $design $view_lib
  progress abstract "timing model written"

  # Give the view's pins the kit's transition limit. write_timing_model
  # writes none, and the top's ports meet cells of the kit as the banks' pins do.
  set limit [kit_transition_limit $view]
  add_transition_limit $view_lib $limit
  progress abstract "$view_lib, max transition $limit ps"
  exit
}

if {$view ne "lef"} {
  error "PNR_VIEW must be one of $view_corners, lef or spef, not '$view'"
}

# LEF with every occupied layer obstructed whole
read_kit [lindex $corners 0]
read_db $build_dir/6_final.odb
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
progress abstract "$build_dir/$design.lef"
