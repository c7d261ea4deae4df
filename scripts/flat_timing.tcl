# Flat timing of grf and its banks

# Setting from flat_NAME in Tcl or FLAT_NAME in the environment
proc setting {name {default ""}} {
  if {[info exists ::flat_$name]} {
    return [set ::flat_$name]
  }
  set variable FLAT_[string toupper $name]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

proc require_file {path} {
  if {$path eq "" || ![file readable $path]} {
    error "missing input: '$path'"
  }
}

# Run with messages captured
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set log [sta::redirect_string_end]
  if {$log ne ""} {
    puts -nonewline $log
  }
  if {$code == 1} {
    error $result
  }
  return $log
}

# Wire capacitance from report_net
proc wire_capacitance {net} {
  sta::redirect_string_begin
  report_net -digits 6 [get_full_name $net]
  set report [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+(?:[eE][-+]?[0-9]+)?)} $report -> value]} {
    error "no wire capacitance for [get_full_name $net]"
  }
  return $value
}

proc fail {message} {
  puts "flat: FAIL $message"
  incr ::failures
}

set root [file normalize [file join [file dirname [info script]] ..]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set step [setting step time]
set failures 0

# Placement estimates of one level
if {$step eq "estimate"} {
  if {[info commands ord::get_db] eq ""} {
    error "the estimate step runs in openroad"
  }
  set level [setting level]
  set odb [setting odb]
  set out [setting out]
  require_file $odb
  file mkdir $out

  read_db $odb

  # Read the kit's cells ahead of the SRAMs. The first Liberty sets the
  # units, and the platform's layer RC is in the cells' fF and kohm. ASAP7
  # has one RC set, so the slow views serve every corner.
  suppress_message STA 1212
  set flavours {}
  set macro_views {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] && $flavour ni $flavours} {
        lappend flavours $flavour
      }
      if {[$master isBlock] && [file exists $lib_dir/$name.lib]} {
        lappend macro_views $lib_dir/$name.lib
      }
    }
  }
  set views {}
  foreach flavour [lsort $flavours] {
    set vt ${flavour}VT
    foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      SEQ_${vt}_SS_nldm_220123.lib] {
      lappend views $lib_dir/asap7sc7p5t_$name
    }
  }
  if {![llength $views]} {
    error "no ASAP7 cells in $odb"
  }
  foreach view [concat $views $macro_views] {
    read_liberty $view
  }
  if {abs([sta::unit_scale capacitance] / 1e-15 - 1.0) > 1e-6 || abs([sta::unit_scale resistance] / 1e3 - 1.0) > 1e-6} {
    error "the session's units are not fF and kohm, so the platform's layer RC would be misread"
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  # Netlist without physical-only cells
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$level.v

  # OpenROAD may append a corner's name to the SPEF's file name, so it
  # writes into a folder of its own first.
  set spef_dir $out/${level}_spef
  file delete -force $spef_dir $out/$level.spef
  file mkdir $spef_dir
  estimate_parasitics -placement -spef_file $spef_dir/$level.spef
  set written [glob -nocomplain $spef_dir/*.spef]
  if {[llength $written] != 1} {
    error "estimate_parasitics left [llength $written] SPEF files for $level in $spef_dir"
  }
  file rename [lindex $written 0] $out/$level.spef
  file delete -force $spef_dir

  # Check the SPEF's units
  set stream [open $out/$level.spef]
  set header [read $stream 2000]
  close $stream
  foreach line {{*C_UNIT 1 FF} {*R_UNIT 1 KOHM}} {
    if {[string first $line $header] < 0} {
      error "$out/$level.spef lacks the line '$line'"
    }
  }

  # Keep reference capacitances of inner nets, which the timing step
  # compares with the SPEF as it reads it.
  set stream [open $out/$level.caps w]
  set count 0
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {![regexp {^[A-Za-z0-9_]+$} $name] || [llength [get_ports -quiet -of_objects $net]]} {
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] < 2} {
      continue
    }
    set inner 1
    foreach pin $pins {
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        set inner 0
      }
    }
    if {$inner} {
      puts $stream "$name [wire_capacitance $net]"
      if {[incr count] == 100} {
        break
      }
    }
  }
  close $stream
  if {$count == 0} {
    error "no net of $level to keep as a reference"
  }
  puts "flat: $level placement estimates in $out/$level.v and $out/$level.spef"
  exit 0
}

if {$step ne "time"} {
  error "unknown step '$step', expected estimate or time"
}
if {[info commands ord::get_db] ne ""} {
  error "the time step runs in sta, because openroad flattens the hierarchy that read_spef -path needs"
}

set top_netlist [setting top_netlist $root/build/grf/1_synth.v]
set bank_netlist [setting bank_netlist $root/build/grf_bank/1_synth.v]
set top_spef [setting top_spef]
set bank_spef [setting bank_spef]
set stage [setting stage synth]
set corner [setting corner slow]
set sdc [setting sdc $root/constraints/grf_func.sdc]
set mode [setting mode [regsub {^grf_(.*)\.sdc$} [file tail $sdc] {\1}]]
set reports [setting reports $root/build/flat/$stage/${mode}_$corner]
set threads [setting threads 4]
set path_count [setting path_count 5]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

proc run {} {
  global top_netlist bank_netlist top_spef bank_spef stage corner sdc mode reports threads banks lib_dir root path_count

  # Stage settings and inputs
  switch -- $stage {
    synth {
      set parasitics none
      set clocks ideal
    }
    place {
      set parasitics spef
      set clocks ideal
    }
    cts - route {
      set parasitics spef
      set clocks propagated
    }
    default {
      error "unknown stage '$stage', expected synth, place, cts or route"
    }
  }
  switch -- $corner {
    slow { set kit_corner SS }
    fast { set kit_corner FF }
    default { error "unknown corner '$corner', expected slow or fast" }
  }
  foreach path [list $top_netlist $bank_netlist $sdc] {
    require_file $path
  }
  if {$parasitics eq "spef"} {
    require_file $top_spef
    require_file $bank_spef
  } elseif {$top_spef ne "" || $bank_spef ne ""} {
    error "stage synth takes no SPEF"
  }
  file mkdir $reports
  sta::set_thread_count $threads
  puts "flat: mode $mode, corner $corner, stage $stage, $threads threads"
  puts "flat: top $top_netlist"
  puts "flat: bank $bank_netlist"

  # Flavours in the netlists
  set flavours {}
  foreach netlist [list $top_netlist $bank_netlist] {
    set stream [open $netlist]
    set text [read $stream]
    close $stream
    foreach {match flavour} [regexp -all -inline {_ASAP7_75t_(R|L|SL)\M} $text] {
      if {$flavour ni $flavours} {
        lappend flavours $flavour
      }
    }
  }
  if {![llength $flavours]} {
    error "no ASAP7 cells in the netlists"
  }

  # Read cells and macros at the corner
  suppress_msg 1212
  set libs {}
  foreach flavour [lsort $flavours] {
    set vt ${flavour}VT
    foreach name [list AO_${vt}_${kit_corner}_nldm_211120.lib.gz \
                      INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
                      OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
                      SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${kit_corner}_nldm_220123.lib] {
      lappend libs $lib_dir/asap7sc7p5t_$name
    }
  }
  lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x21.lib
  foreach lib $libs {
    require_file $lib
    set log [captured {read_liberty $lib}]
    if {[regexp {Error} $log]} {
      error "reading $lib failed"
    }
  }
  if {[llength [get_libs *]] != [llength $libs]} {
    error "read [llength [get_libs *]] of [llength $libs] libraries"
  }
  if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
    error "the session's time unit is not ps"
  }
  puts "flat: [llength $libs] libraries of flavours [join [lsort $flavours] {, }] at $kit_corner"

  # Read and link both levels
  set log [captured {
    read_verilog $bank_netlist
    read_verilog $top_netlist
    set linked [link_design -no_black_boxes grf]
  }]
  if {!$linked || [regexp -line {^(Warning|Error).*} $log]} {
    error "linking grf failed"
  }
  foreach bank $banks {
    set instance [get_cells -quiet $bank]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "grf_bank"} {
      error "no grf_bank instance $bank in the linked design"
    }
    if {![get_property $instance is_hierarchical]} {
      error "$bank is a leaf cell, so the bank netlist was not linked into it"
    }
  }
  set top_cells {}
  foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} {
      lappend top_cells $cell
    }
  }
  set bank_cells {}
  foreach bank $banks {
    dict set bank_cells $bank [get_cells $bank/*]
  }
  puts "flat: linked grf with [llength $top_cells] top cells and [llength [dict get $bank_cells u_bank0]] cells in each bank"

  # Read parasitics, the bank's for each instance
  if {$parasitics eq "spef"} {
    set log [captured {read_spef $top_spef}]
    foreach bank $banks {
      append log [captured {read_spef -path $bank $bank_spef}]
    }
    set problems [regexp -all -line -inline {^(Warning|Error).*$} $log]
    if {[llength $problems]} {
      fail "[llength $problems] messages while reading the SPEF"
    }
  } else {
    puts "flat: NO PARASITICS at stage synth: every wire delay is zero and no net is annotated"
  }

  # Read the mode's SDC
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  set log [captured {read_sdc $sdc}]
  if {[regexp -line {^(Warning|Error).*} $log]} {
    fail "messages while reading $sdc"
  }
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  # The top's SDC derates only its own SRAMs, so the banks' typical-only
  # view takes the same 10% as in the bank's own SDC.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

  # Count unannotated drivers. A port that drives nothing has no net in
  # the SPEF and is left out.
  if {$parasitics eq "spef"} {
    report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
    set stream [open $reports/annotation.rpt]
    set annotation [read $stream]
    close $stream
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count names partial]} {
      error "no count of unannotated drivers in $reports/annotation.rpt"
    }
    set unannotated 0
    set unloaded 0
    foreach name [split [string trim $names] \n] {
      set driver [string trim $name]
      if {[llength [get_ports -quiet $driver]] == 1} {
        set net [get_nets -quiet $driver]
      } elseif {[llength [get_pins -quiet $driver]] == 1} {
        set net [get_nets -quiet -of_objects [get_pins $driver]]
      } else {
        error "no driver $driver, named in $reports/annotation.rpt"
      }
      set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
      if {$ends <= 1} {
        incr unloaded
      } else {
        incr unannotated
      }
    }
    if {$unannotated + $unloaded != $count} {
      error "read [expr {$unannotated + $unloaded}] of $count unannotated drivers in $reports/annotation.rpt"
    }
    incr unannotated $partial
    if {$unannotated > 0} {
      fail "$unannotated drivers have no or partial parasitics, listed in $reports/annotation.rpt"
    } else {
      puts "flat: every loaded driver is annotated ($unloaded unloaded ports left out)"
    }

    # Compare reference nets with the SPEF
    set references 0
    set differ 0
    foreach spef [list $top_spef $bank_spef] prefixes [list {{}} [lmap bank $banks {string cat $bank /}]] {
      set caps [file rootname $spef].caps
      if {![file exists $caps]} {
        if {$stage in {place cts}} {
          error "missing $caps, which the estimate step writes beside the SPEF"
        }
        continue
      }
      set stream [open $caps]
      set lines [split [string trim [read $stream]] \n]
      close $stream
      foreach line $lines {
        lassign $line name estimate
        foreach prefix $prefixes {
          set net [get_nets -quiet $prefix$name]
          if {[llength $net] != 1} {
            error "no net $prefix$name, named in $caps"
          }
          incr references
          if {abs([wire_capacitance $net] - $estimate) > 0.01 * $estimate + 1e-4} {
            incr differ
          }
        }
      }
    }
    if {$differ > 0} {
      fail "$differ of $references reference nets differ from the estimate in wire capacitance"
    } elseif {$references > 0} {
      puts "flat: $references reference nets carry their estimated wire capacitance"
    } else {
      puts "flat: no reference nets beside the SPEF, so its capacitance is not compared"
    }
  } else {
    set unannotated none
  }

  # Check the constraints. Any finding of check_setup fails, so that a
  # message of a kind that is not parsed here is never taken as a pass.
  check_setup -verbose > $reports/check_setup.rpt
  set stream [open $reports/check_setup.rpt]
  set checks [string trim [read $stream]]
  close $stream

  if {$checks ne ""} {
    set unconstrained 0
    regexp {(\d+) unconstrained endpoints?} $checks -> unconstrained
    fail "check_setup reports findings ($unconstrained unconstrained endpoints), listed in $reports/check_setup.rpt"
    puts [join [lrange [split $checks \n] 0 9] \n]
  } else {
    puts "flat: check_setup is clean"
  }

  # Worst slack and TNS
  set setup_wns [worst_slack -max]
  set hold_wns [worst_slack -min]
  set setup_tns [total_negative_slack -max]
  set hold_tns [total_negative_slack -min]

  # Path classes by start and end
  set top_from [concat [all_inputs] $top_cells]
  set top_to [concat [all_outputs] $top_cells]
  set all_banks {}
  foreach bank $banks {
    set all_banks [concat $all_banks [dict get $bank_cells $bank]]
  }
  set classes {}
  foreach bank $banks {
    set others {}
    foreach other $banks {
      if {$other ne $bank} {
        set others [concat $others [dict get $bank_cells $other]]
      }
    }
    lappend classes "inside $bank" [dict get $bank_cells $bank] [dict get $bank_cells $bank]
    lappend classes "$bank to other banks" [dict get $bank_cells $bank] $others
  }
  lappend classes "bank to top" $all_banks $top_to
  lappend classes "top to bank" $top_from $all_banks
  lappend classes "top only" $top_from $top_to

  # Worst paths of the whole design. These calls also set the format that
  # report_path_ends uses below.
  report_checks -path_delay max -group_path_count $path_count -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
  report_checks -path_delay min -group_path_count $path_count -fields {slew cap fanout} -digits 1 > $reports/hold.rpt

  set table {}
  foreach {name from to} $classes {
    set row [list $name]
    set file $reports/[string map {" " _} $name].rpt
    foreach delay {max min} {
      set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count $path_count -sort_by_slack]

      # Write the class's worst paths
      if {$delay eq "max"} {
        sta::redirect_file_begin $file
      } else {
        sta::redirect_file_append_begin $file
      }
      sta::report_path_ends $ends
      sta::redirect_file_end

      if {![llength $ends]} {
        lappend row - - -
        continue
      }
      set worst [lindex $ends 0]
      lappend row [format %.1f [sta::time_sta_ui [$worst slack]]] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
    }
    lappend table $row
  }

  # Print the classes
  puts [format "%-22s %9s %9s  %s" class setup_ps hold_ps "worst setup path; worst hold path"]
  foreach row $table {
    lassign $row name setup setup_from setup_to hold hold_from hold_to
    puts [format "%-22s %9s %9s  %s -> %s; %s -> %s" $name $setup $hold $setup_from $setup_to $hold_from $hold_to]
  }

  # Judge the slack
  if {$setup_wns < 0} {
    fail "setup slack [format %.1f $setup_wns] ps"
  }
  if {$hold_wns < 0} {
    fail "hold slack [format %.1f $hold_wns] ps"
  }
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "flat: path reports in $reports"

  return [format "setup_wns=%.1f hold_wns=%.1f setup_tns=%.1f hold_tns=%.1f unit=ps stage=%s parasitics=%s unannotated=%s clocks=%s" \
    $setup_wns $hold_wns $setup_tns $hold_tns $stage $parasitics $unannotated $clocks]
}

if {[catch {run} result]} {
  puts "flat: ERROR $result"
  puts "FLAT $mode $corner ERROR"
  exit 2
}
puts "FLAT $mode $corner $result"
if {$failures > 0} {
  puts "flat: $failures checks failed"
  exit 1
}
exit 0
