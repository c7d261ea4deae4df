# Clock arrival at the port registers

source [file normalize [file join [file dirname [info script]] .. flow lib common.tcl]]

proc setting {name {default ""}} {
  return [env_or PORT_CLOCKS_[string toupper $name] $default]
}

proc picoseconds {value} {
  return [format %.1f $value]
}

set root [file normalize [file join [file dirname [info script]] ..]]
set level [setting level grf]
set corner [setting corner SS]
set build [setting build $root/build]

# Inputs of the level
switch -- $level {
  grf {
    set odb [setting odb $build/grf/6_final.odb]
    set bank_lib [setting bank_lib $build/grf_bank/grf_bank_$corner.lib]
    set bank_report [setting bank_report $build/port_clocks/grf_bank_$corner.rpt]
    set macro_libs [list $bank_lib $lib_dir/fakeram7_64x21.lib]
    set groups {
      issue/operand {rd_* op_* stall}
      results {wb_*}
      RSE-command {rse_*}
      cache-link {dc_*}
      AHB {h*}
      reset {rst_n}
      scan {scan_in* scan_out*}
    }
  }
  grf_bank {
    set odb [setting odb $build/grf_bank/6_final.odb]
    set macro_libs [list $lib_dir/fakeram_256x64.lib]
    set groups {
      read {hold rd_*}
      write {wr*}
      owner {own_*}
      spill-store {sram_* refill_data*}
      scan {scan_in* scan_out*}
    }
  }
  default {
    error "unknown level '$level', expected grf or grf_bank"
  }
}
if {$corner ni {SS FF TT}} {
  error "unknown corner '$corner', expected SS, FF or TT"
}

# ASAP7 has one RC set, so typical takes the slow extraction.
set spef_corner [expr {$corner eq "TT" ? "SS" : $corner}]
set spef [setting spef [file dirname $odb]/6_final_$spef_corner.spef]
set sdc [setting sdc $root/constraints/${level}_func.sdc]
set report [setting report $build/port_clocks/${level}_$corner.rpt]
set threads [setting threads 2]
set groups [setting groups $groups]
set flavours {R L SL}

foreach path [concat [list $odb $spef $sdc] [kit_libs $corner] $macro_libs] {
  require_file $path
}
if {$level eq "grf"} {
  require_file $bank_report
}
file delete -force $report
set_thread_count $threads
progress port_clocks "$level at $corner, $threads threads"

# Read the layout, its corner and its parasitics
read_db $odb
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_libs $corner] $macro_libs] {
  read_liberty $lib
}
utl::teeStringBegin
read_spef $spef
set log [utl::teeStringEnd]
if {[regexp -line {^.*(ERROR|Error).*$} $log line]} {
  error "reading $spef: $line"
}
progress port_clocks "read $odb and $spef"

# Read the func constraints with the tree built, so that the budgets take
# their reference pins from the propagated clocks
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
progress port_clocks "read $sdc"

# Fail on a loaded driver without parasitics. Dummy clock loads drive
# nothing and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no count of partially unannotated drivers"
}
set unannotated $partial
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -of_objects [get_pins $name]]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  } else {
    incr unloaded
  }
}
if {$unannotated} {
  error "$unannotated loaded drivers have no or partial parasitics in $spef"
}
progress port_clocks "every loaded driver annotated, $unloaded unloaded drivers left out"

# Clock pins of the sequential cells and macros
set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set kinds {}
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set kinds [$inst getName] macro
    if {[$master getName] eq "grf_bank"} {
      lappend banks [$inst getName]
    }
  } elseif {[string match ICG* [$master getName]]} {
    dict set kinds [$inst getName] clock-gate
  }
}
set banks [lsort -dictionary $banks]
set clock_ports {}
foreach port [all_inputs] {
  dict set clock_ports [get_full_name $port] 1
}
foreach port [all_inputs -no_clocks] {
  dict unset clock_ports [get_full_name $port]
}

proc cell_clock_pin {cell} {
  if {[dict exists $::clock_pins $cell]} {
    return [dict get $::clock_pins $cell]
  }
  foreach pin [get_pins -of_objects [get_cells $cell]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      dict set ::clock_pins $cell $pin
      return $pin
    }
  }
  error "no clock pin on $cell"
}

# Latest and earliest arrival of the rising edge at one clock pin. Every
# sequential cell here is rising-edge triggered.
proc pin_arrival {pin} {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks ([join $clocks {, }])"
  }
  return [list [lindex $clocks 0] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Find the port registers of each group
set rows {}
set ignored {}
set counted {}
foreach {group patterns} $groups {
  set inputs {}
  set outputs {}
  set unconnected 0
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      error "port pattern '$pattern' of group $group matches nothing"
    }
    foreach port $ports {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
      if {[$bterm getNet] eq "NULL"} {
        incr unconnected
        continue
      }
      switch -- [get_property $port direction] {
        input {
          if {![dict exists $clock_ports [get_full_name $port]]} {
            lappend inputs $port
          }
        }
        output {
          lappend outputs $port
        }
        default {
          error "port [get_full_name $port] of group $group is neither input nor output"
        }
      }
    }
  }

  # Collect the cells at the far ends. Logic whose output drives nothing
  # ends a path too, and is counted apart.
  set ends {}
  if {[llength $inputs]} {
    set ends [get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    set ends [concat $ends [get_fanin -to $outputs -startpoints_only -flat]]
  }
  set cells {}
  set through 0
  set dead {}
  foreach pin $ends {
    if {[sta::Pin_is_top_level_port $pin]} {
      incr through
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pins $cell] || [dict exists $kinds $cell]} {
      dict set cells $cell 1
    } else {
      dict set dead $cell 1
    }
  }
  if {![dict size $cells]} {
    error "the [llength $inputs] inputs and [llength $outputs] outputs of group $group reach no register"
  }

  # Sum the arrivals by clock and kind
  set sums {}
  foreach cell [dict keys $cells] {
    set kind [expr {[dict exists $kinds $cell] ? [dict get $kinds $cell] : "register"}]
    lassign [pin_arrival [cell_clock_pin $cell]] clock early late
    set key [list $clock $kind]
    if {[dict exists $sums $key]} {
      lassign [dict get $sums $key] count earliest latest
      dict set sums $key [list [incr count] [expr {min($earliest, $early)}] [expr {max($latest, $late)}]]
    } else {
      dict set sums $key [list 1 $early $late]
    }
  }
  foreach key [lsort [dict keys $sums]] {
    lassign $key clock kind
    lassign [dict get $sums $key] count earliest latest
    lappend rows [list $clock $group $kind $count $earliest $latest]
    dict set counted $clock 1
  }
  lappend ignored [list $group $unconnected [dict size $dead] $through]
  progress port_clocks "$group: [llength $inputs] inputs, [llength $outputs] outputs, [dict size $cells] registers, $unconnected unconnected ports, [dict size $dead] unloaded gates, $through port-to-port ends"
}

# Mean arrival of each clock over the level's registers, which the port
# budgets count from, and the arrival at its own port
set means {}
foreach clock [lsort [dict keys $counted]] {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  dict set means $clock [list [mean_clock_arrival $clock] \
    [get_property $port arrival_min_rise] [get_property $port arrival_max_rise]]
}

# Rising-edge clock tree paths of the bank's view, {earliest latest}
proc view_insertion {lib} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set start [string first {pin("clk")} $text]
  set end [string first "\n    \}" $text $start]
  if {$start < 0 || $end < 0} {
    error "no clk pin in $lib"
  }
  set body [string range $text $start $end]
  set found {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s+cell_rise\(scalar\) .\s+values\("([0-9.]+)"\)}]
    if {![regexp $pattern $body -> value]} {
      error "no ${side}_clock_tree_path on clk in $lib"
    }
    lappend found $value
  }
  return $found
}

# Bank registers by group from the bank's own report, {group {earliest latest}},
# taken from its clock port
proc bank_registers {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set port ""
  set found {}
  foreach line $lines {
    if {[regexp {^clk\s+(\S+)\s+register\s+\d+\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+$} $line -> group early late]} {
      dict set found $group [list $early $late]
    } elseif {[regexp {^clock port clk arrival ([-0-9.]+) ([-0-9.]+) ps$} $line -> early late]} {
      set port [list $early $late]
    }
  }
  if {![dict size $found] || $port eq ""} {
    error "no clk register rows or no clock port line in $file"
  }
  dict for {group times} $found {
    dict set found $group [list [expr {[lindex $times 0] - [lindex $port 0]}] [expr {[lindex $times 1] - [lindex $port 1]}]]
  }
  return $found
}

# Write the tables
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream "Clock arrival at the port registers of $level, corner $corner, func constraints, propagated clocks"
puts $stream "layout $odb"
puts $stream "parasitics $spef"
puts $stream "constraints $sdc"
puts $stream "Times in ps from the clock's source edge. Earliest and latest carry the SDC's early and late derates."
puts $stream ""
puts $stream [format "%-6s %-14s %-10s %6s %9s %9s %7s" clock group kind count earliest latest skew]
foreach row $rows {
  lassign $row clock group kind count earliest latest
  puts $stream [format "%-6s %-14s %-10s %6d %9s %9s %7s" $clock $group $kind $count \
    [picoseconds $earliest] [picoseconds $latest] [picoseconds [expr {$latest - $earliest}]]]
}
puts $stream ""
puts $stream [format "%-14s %11s %14s %15s" group unconnected unloaded_gates port_to_port]
foreach line $ignored {
  puts $stream [format "%-14s %11d %14d %15d" {*}$line]
}
puts $stream ""
dict for {clock times} $means {
  lassign $times mean early late
  puts $stream "mean clock arrival $clock [picoseconds $mean] ps"
  puts $stream "clock port $clock arrival [picoseconds $early] [picoseconds $late] ps"
}

# Add each bank's own insertion to the arrival at its clock pin
if {$level eq "grf"} {
  if {![llength $banks]} {
    error "no grf_bank instance in $odb"
  }
  lassign [view_insertion $bank_lib] view_early view_late
  set inside [bank_registers $bank_report]
  puts $stream ""
  puts $stream "Bank clock pins, and the bank's registers reached through them"
  puts $stream "view $bank_lib: clock tree path [picoseconds $view_early] to [picoseconds $view_late] ps"
  puts $stream "own report $bank_report"
  puts $stream ""
  puts $stream [format "%-8s %-22s %9s %9s %7s" bank through earliest latest skew]
  set all_early 1
  set all_late -1
  foreach bank $banks {
    lassign [pin_arrival [cell_clock_pin $bank]] clock early late
    if {$clock ne "clk"} {
      error "$bank/clk is on $clock"
    }
    set lines [list [list "clock pin" $early $late] [list "view, all registers" [expr {$early + $view_early}] [expr {$late + $view_late}]]]
    dict for {group times} $inside {
      lappend lines [list "own report, $group" [expr {$early + [lindex $times 0]}] [expr {$late + [lindex $times 1]}]]
    }
    foreach line $lines {
      lassign $line through earliest latest
      puts $stream [format "%-8s %-22s %9s %9s %7s" $bank $through \
        [picoseconds $earliest] [picoseconds $latest] [picoseconds [expr {$latest - $earliest}]]]
    }
    set all_early [expr {min($all_early, $early + $view_early)}]
    set all_late [expr {max($all_late, $late + $view_late)}]
  }
  puts $stream [format "%-8s %-22s %9s %9s %7s" all "view, all registers" \
    [picoseconds $all_early] [picoseconds $all_late] [picoseconds [expr {$all_late - $all_early}]]]
}
close $stream

# Print the report
set stream [open $report]
puts -nonewline [read $stream]
close $stream
progress port_clocks "report in $report"
