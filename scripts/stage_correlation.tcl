# Stage correlation of the top

set root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]

proc setting {name {default ""}} {
  set variable CORRELATION_[string toupper $name]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  if {$default eq ""} {
    error "$variable is not set"
  }
  return $default
}

proc require_input {path} {
  if {![file readable $path]} {
    error "missing input: $path"
  }
}

set out [file normalize [setting out]]
set inputs [file normalize [setting inputs $root/build/grf]]
set bank_inputs [file normalize [setting bank [file dirname $inputs]/grf_bank]]
set endpoint_count [setting endpoints 200]
set net_count [setting nets 12]
set threads [setting threads 2]
set stage [setting stage all]
set corner SS
set func_sdc $root/constraints/grf_func.sdc
set stages {6_final 3_place 4_cts 5_route_global}

# The tables go outside the repository
if {[string first $root/ $out/] == 0} {
  error "output folder $out is inside the repository"
}

# Run each stage in its own session, the final layout first for the endpoints
if {$stage eq "all"} {
  file mkdir $out
  foreach name $stages {
    require_input $inputs/$name.odb
  }
  require_input $inputs/6_final_$corner.spef
  foreach file [list grf_bank.lef grf_bank_$corner.lib] {
    require_input $bank_inputs/$file
  }
  foreach name $stages {
    puts "correlation: $name, log in $out/$name.log"
    file delete $out/$name.tsv
    set ::env(CORRELATION_STAGE) $name
    if {[catch {exec openroad -no_splash -threads $threads -exit $script > $out/$name.log 2>@1} message]} {
      error "$name session failed, see $out/$name.log: [lindex [split $message \n] end]"
    }
    require_input $out/$name.tsv
  }
  set ::env(CORRELATION_STAGE) tables
  set stage tables
}

# Kit, views and constraints of the stage, as the flow reads them
proc read_stage {name} {
  global inputs bank_inputs corner func_sdc
  set ::env(PNR_BUILD_DIR) $::out/build
  set ::env(PNR_BANK_DIR) $bank_inputs
  uplevel #0 [list source $::root/flow/grf/setup.tcl]
  require_input $inputs/$name.odb
  read_kit $corner
  read_db $inputs/$name.odb
}

# Worst path report to one endpoint, optionally from one startpoint
proc path_report {endpoint {start ""}} {
  set from {}
  if {$start ne ""} {
    set from [list -from [get_pins -quiet $start]]
    if {[llength [lindex $from 1]] == 0} {
      set from [list -from [get_ports -quiet $start]]
    }
    if {[llength [lindex $from 1]] == 0} {
      return ""
    }
  }
  set to [get_pins -quiet $endpoint]
  if {[llength $to] == 0} {
    set to [get_ports -quiet $endpoint]
  }
  if {[llength $to] == 0} {
    error "endpoint $endpoint is missing in this stage"
  }
  sta::redirect_string_begin
  report_checks -path_delay max {*}$from -to $to -format full -fields {input_pin capacitance slew} \
    -digits 3 -no_line_splits -group_path_count 1 -endpoint_path_count 1
  return [sta::redirect_string_end]
}

# Parse a full report into its parts; keep the worst of several groups
proc parse_report {text} {
  set best {}
  foreach block [regexp -all -inline {Startpoint:.*?slack \([A-Z]+\)} $text] {
    set part [dict create launch 0.0 capture 0.0 uncertainty 0.0 crpr 0.0 setup 0.0 external 0.0 \
      cell 0.0 wire 0.0 points {} start "" arrival "" required "" slack ""]
    set section launch
    set previous ""
    set first_time ""
    foreach line [split $block \n] {
      set line [string trimright $line]
      if {![regexp {^\s*((?:-?[0-9]+\.[0-9]+\s+)+)([\^v] )?\s*(.*)$} $line -> numbers edge description]} {
        continue
      }
      set numbers [regexp -all -inline {\S+} $numbers]
      set time [lindex $numbers end]
      set delay [expr {[llength $numbers] > 1 ? [lindex $numbers end-1] : 0.0}]
      if {$edge ne "" && ![string match "input external delay*" $description]} {
        if {$section ne "launch"} {
          continue
        }
        set pin [lindex $description 0]
        set cap [expr {[llength $numbers] == 4 ? [lindex $numbers 0] : ""}]
        set slew [expr {[llength $numbers] >= 3 ? [lindex $numbers end-2] : ""}]
        if {$previous eq ""} {
          set kind start
          set first_time [expr {$time - $delay}]
          dict set part start $pin
        } elseif {[file dirname $pin] eq [file dirname $previous] && [string first / $pin] > 0} {
          set kind cell
        } else {
          set kind wire
        }
        if {$kind eq "wire"} {
          dict set part wire [expr {[dict get $part wire] + $delay}]
        } else {
          dict set part cell [expr {[dict get $part cell] + $delay}]
        }
        dict lappend part points [list $pin $kind $delay $cap $slew]
        set previous $pin
        continue
      }
      switch -regexp -- $description {
        {^clock network delay} {
          dict set part [expr {$section eq "launch" ? "launch" : "capture"}] $delay
        }
        {^input external delay} {
          dict set part external $delay
        }
        {^data arrival time} {
          if {$section eq "launch"} {
            dict set part arrival $time
          }
          set section capture
        }
        {^clock uncertainty} {
          dict set part uncertainty [expr {-$delay}]
        }
        {^clock reconvergence pessimism} {
          dict set part crpr $delay
        }
        {^library setup time} {
          dict set part setup [expr {-$delay}]
        }
        {^output external delay} {
          dict set part setup [expr {-$delay}]
        }
        {^data required time} {
          if {[dict get $part required] eq ""} {
            dict set part required $time
          }
        }
        {^slack} {
          dict set part slack $time
        }
      }
    }
    if {[dict get $part slack] eq "" || [dict get $part arrival] eq "" || [llength [dict get $part points]] < 2} {
      error "unparsed path report:\n$block"
    }
    set sum [expr {$first_time + [dict get $part cell] + [dict get $part wire]}]
    if {abs($sum - [dict get $part arrival]) > 0.1} {
      error "path delays add to $sum, not the arrival [dict get $part arrival]:\n$block"
    }
    if {$best eq "" || [dict get $part slack] < [dict get $best slack]} {
      set best $part
    }
  }
  return $best
}

proc emit {stream args} {
  puts $stream [join $args \t]
}

proc emit_path {stream reading endpoint part} {
  emit $stream path $reading $endpoint [dict get $part start] [dict get $part slack] [dict get $part arrival] \
    [dict get $part required] [dict get $part launch] [dict get $part capture] [dict get $part uncertainty] \
    [dict get $part crpr] [dict get $part setup] [dict get $part cell] [dict get $part wire] \
    [llength [dict get $part points]]
  set index 0
  foreach point [dict get $part points] {
    emit $stream point $reading $endpoint $index {*}$point
    incr index
  }
}

# Endpoint and startpoint of each path at the final stage
proc final_paths {} {
  set paths {}
  set stream [open $::out/6_final.tsv]
  foreach line [split [read $stream] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "path" && [lindex $fields 1] eq "6_final"} {
      lappend paths [lindex $fields 2] [lindex $fields 3]
    }
  }
  close $stream
  if {[llength $paths] / 2 != $::endpoint_count} {
    error "6_final.tsv holds [expr {[llength $paths] / 2}] endpoints, expected $::endpoint_count"
  }
  return $paths
}

# Time every final endpoint, worst path and the final path's startpoint
proc time_endpoints {stream reading} {
  set count 0
  foreach {endpoint start} [final_paths] {
    set part [parse_report [path_report $endpoint]]
    if {$part eq ""} {
      error "no constrained path to $endpoint in $reading"
    }
    emit_path $stream $reading $endpoint $part
    set same [parse_report [path_report $endpoint $start]]
    if {$same ne ""} {
      emit_path $stream ${reading}_same $endpoint $same
    }
    incr count
  }
  puts "correlation: $reading, $count endpoints timed"
}

# Wire and total capacitance of a net from report_net
proc net_caps {net} {
  sta::redirect_string_begin
  report_net -digits 4 $net
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]
      || ![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> total_low total_high]} {
    error "no capacitance for net $net"
  }
  return [list [expr {$high eq "" ? $low : $high}] [expr {$total_high eq "" ? $total_low : $total_high}]]
}

# Length by layer from report_wire_length
proc net_layers {net mode} {
  utl::teeStringBegin
  report_wire_length -net $net -$mode -verbose
  set text [utl::teeStringEnd]
  if {![regexp {wire length: ([0-9.]+)um} $text -> total]} {
    error "no $mode wire length for net $net"
  }
  set layers {}
  foreach {-> layer length} [regexp -all -inline {Layer (M[0-9]+)\s*:\s*([0-9.]+)um} $text] {
    dict set layers $layer $length
  }
  return [list $total $layers]
}

# Nets of the final paths by rank, the load pin first seen on each
proc path_nets {} {
  set nets {}
  set stream [open $::out/6_final.tsv]
  foreach line [split [read $stream] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "point" && [lindex $fields 1] eq "6_final" && [lindex $fields 5] eq "wire"} {
      set object [get_pins -quiet [lindex $fields 4]]
      if {[llength $object] == 0} {
        set object [get_ports [lindex $fields 4]]
      }
      set net [get_full_name [get_nets -of_objects $object]]
      if {![dict exists $nets $net]} {
        dict set nets $net [lindex $fields 4]
      }
    }
  }
  close $stream
  return $nets
}

proc emit_nets {stream reading mode} {
  foreach {net load} [path_nets] {
    lassign [net_caps $net] wire total
    set line [list net $reading $net $load $wire $total]
    if {$mode ne ""} {
      lassign [net_layers $net $mode] length layers
      lappend line $length $layers
    }
    emit $stream {*}$line
  }
}

# Resistance and capacitance of some nets from a SPEF
proc spef_nets {spef wanted} {
  set stream [open $spef]
  set names {}
  set c_scale ""
  set current ""
  set section ""
  set found {}
  while {[gets $stream line] >= 0} {
    if {$line eq "" || [string index $line 0] ne "*" && $current eq "" && $section ne "map"} {
      continue
    }
    if {[regexp {^\*C_UNIT ([0-9.]+) (PF|FF)} $line -> value unit]} {
      set c_scale [expr {$value * ($unit eq "PF" ? 1000.0 : 1.0)}]
    } elseif {$line eq "*NAME_MAP"} {
      set section map
    } elseif {$section eq "map" && [regexp {^(\*[0-9]+) (.*)$} $line -> index name]} {
      set name [string map {\\ {}} $name]
      if {[dict exists $wanted $name]} {
        dict set names $index $name
      }
    } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> index total]} {
      set section net
      set current [expr {[dict exists $names $index] ? [dict get $names $index] : ""}]
      if {$current ne ""} {
        dict set found $current [list [expr {$total * $c_scale}] 0.0]
      }
    } elseif {$line eq "*RES"} {
      set section res
    } elseif {[string match "\\*END*" $line]} {
      set current ""
      set section ""
    } elseif {$current ne "" && $section eq "res" && [llength $line] == 4} {
      lassign [dict get $found $current] cap resistance
      dict set found $current [list $cap [expr {$resistance + [lindex $line 3]}]]
    } elseif {[string index $line 0] eq "*" && $section eq "map" && ![string match {\*[0-9]*} $line]} {
      set section ""
    }
  }
  close $stream
  if {$c_scale eq ""} {
    error "no capacitance unit in $spef"
  }
  foreach name [dict keys $wanted] {
    if {![dict exists $found $name]} {
      error "net $name is not in $spef"
    }
  }
  return $found
}

# Final layout as sign-off reads it: SS views, func SDC, extracted SPEF
if {$stage eq "6_final"} {
  read_stage 6_final
  set spef $inputs/6_final_$corner.spef
  require_input $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints $func_sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  puts [format "correlation: 6_final setup WNS %.1f ps at %s" [sta::worst_slack -max] $corner]

  # Pick the worst endpoints, one path each
  set ends [sta::find_timing_paths -path_delay max -group_path_count [expr {4 * $endpoint_count}] \
    -endpoint_path_count 1 -sort_by_slack]
  set endpoints {}
  foreach end $ends {
    set name [get_full_name [$end pin]]
    if {![dict exists $endpoints $name]} {
      dict set endpoints $name [expr {[$end slack] * 1e12}]
    }
    if {[dict size $endpoints] == $endpoint_count} {
      break
    }
  }
  if {[dict size $endpoints] != $endpoint_count} {
    error "found [dict size $endpoints] endpoints, expected $endpoint_count"
  }

  set stream [open $out/6_final.tsv.part w]
  dict for {endpoint slack} $endpoints {
    set part [parse_report [path_report $endpoint]]
    if {abs([dict get $part slack] - $slack) > 0.01} {
      error "report reads [dict get $part slack] ps at $endpoint, the timer $slack ps"
    }
    emit_path $stream 6_final $endpoint $part
  }
  close $stream
  file rename -force $out/6_final.tsv.part $out/6_final.tsv
  puts "correlation: 6_final, $endpoint_count endpoints timed"

  # Slew and capacitance misses
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits -digits 3
  set text [sta::redirect_string_end]
  set stream [open $out/6_final.tsv a]
  set kind ""
  set misses 0
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      continue
    }
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      if {$kind eq ""} {
        error "unparsed check report line: $line"
      }
      emit $stream miss $kind $pin $slack
      incr misses
    }
  }
  puts "correlation: 6_final, $misses slew and capacitance misses"

  # Nets of the paths: extracted caps, routed layers, SPEF resistance
  set nets [path_nets]
  set spef_values [spef_nets $spef $nets]
  foreach {net load} $nets {
    lassign [net_caps $net] wire total
    lassign [net_layers $net detailed_route] length layers
    lassign [dict get $spef_values $net] spef_cap resistance
    emit $stream net 6_final $net $load $wire $total $length $layers $spef_cap $resistance
  }
  close $stream
  puts "correlation: 6_final, [dict size $nets] nets of the paths"
}

# Placement: placement estimates, ideal clocks, the banks captured early
if {$stage eq "3_place"} {
  read_stage 3_place
  read_constraints $func_sdc
  early_bank_clocks
  estimate_parasitics -placement
  puts [format "correlation: 3_place setup WNS %.1f ps at %s" [sta::worst_slack -max] $corner]
  set stream [open $out/3_place.tsv.part w]
  time_endpoints $stream 3_place
  close $stream
  file rename -force $out/3_place.tsv.part $out/3_place.tsv
}

# Clock tree: placement estimates, M5 clock wires, propagated clocks
if {$stage eq "4_cts"} {
  read_stage 4_cts
  read_constraints $func_sdc
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints $func_sdc
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts [format "correlation: 4_cts setup WNS %.1f ps at %s" [sta::worst_slack -max] $corner]
  set stream [open $out/4_cts.tsv.part w]
  time_endpoints $stream 4_cts
  close $stream
  file rename -force $out/4_cts.tsv.part $out/4_cts.tsv
}

# Global route: its own estimates, and placement estimates on the same netlist
if {$stage eq "5_route_global"} {
  read_stage 5_route_global
  set ::clock_tree_built 1
  read_constraints $func_sdc
  set_propagated_clock [all_clocks]
  routing_settings
  set_wire_rc -clock -layer M5
  set stream [open $out/5_route_global.tsv.part w]

  estimate_parasitics -placement
  read_constraints $func_sdc
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  puts [format "correlation: 5_route_global on placement estimates, setup WNS %.1f ps at %s" \
    [sta::worst_slack -max] $corner]
  time_endpoints $stream 5_route_global_placement
  emit_nets $stream 5_route_global_placement ""

  # The guides in the database stand for the second global route
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] > 0} {
      incr guided
    }
  }
  if {$guided == 0} {
    error "$inputs/5_route_global.odb holds no global route guides"
  }
  puts "correlation: 5_route_global, $guided nets with guides"
  estimate_parasitics -global_routing
  read_constraints $func_sdc
  set_propagated_clock [all_clocks]
  puts [format "correlation: 5_route_global setup WNS %.1f ps at %s" [sta::worst_slack -max] $corner]
  time_endpoints $stream 5_route_global
  emit_nets $stream 5_route_global global_route
  close $stream
  file rename -force $out/5_route_global.tsv.part $out/5_route_global.tsv
}

# Tables from the stage files
if {$stage ne "tables"} {
  exit 0
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
}

# Read the stage files into paths, points, misses and nets
set paths {}
set points {}
set misses {}
set nets {}
foreach name $stages {
  require_input $out/$name.tsv
  set stream [open $out/$name.tsv]
  foreach line [split [read $stream] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      path {
        lassign $fields -> reading endpoint start slack arrival required launch capture uncertainty crpr \
          setup cell wire count
        dict set paths $reading $endpoint [dict create start $start slack $slack launch $launch \
          capture $capture uncertainty $uncertainty crpr $crpr setup $setup cell $cell wire $wire]
      }
      point {
        lassign $fields -> reading endpoint index pin kind delay
        dict lappend points $reading,$endpoint [list $pin $kind $delay]
      }
      miss {
        dict set misses [lindex $fields 2] [lindex $fields 1]
      }
      net {
        dict set nets [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 end]
      }
      "" {}
      default {
        error "unparsed line in $name.tsv: $line"
      }
    }
  }
  close $stream
}
set endpoints [dict keys [dict get $paths 6_final]]
set readings {3_place 4_cts 5_route_global_placement 5_route_global 6_final}
foreach reading $readings {
  foreach endpoint $endpoints {
    if {![dict exists $paths $reading $endpoint]} {
      error "endpoint $endpoint has no path in $reading"
    }
  }
}

# Clock part of a path: capture minus launch latency with the pessimism removal
proc clock_part {part} {
  return [expr {[dict get $part capture] - [dict get $part launch] + [dict get $part crpr]}]
}

# Delay changes of the final path's points on stages that repair would act on
proc repair_split {endpoint} {
  set base ""
  foreach reading {5_route_global_same 5_route_global} {
    if {[dict exists $::points $reading,$endpoint] && $base eq ""
        && [dict get $::paths $reading $endpoint start] eq [dict get $::paths 6_final $endpoint start]} {
      set base $reading
    }
  }
  if {$base eq ""} {
    return [list "" "" "" 0]
  }
  set before {}
  foreach point [dict get $::points $base,$endpoint] {
    dict set before [lindex $point 0] [lindex $point 2]
  }
  set flagged 0.0
  set other 0.0
  set unmatched 0.0
  set previous ""
  set flagged_pins 0
  foreach point [dict get $::points 6_final,$endpoint] {
    lassign $point pin kind delay
    set flag [expr {[dict exists $::misses $pin] || ($previous ne "" && [dict exists $::misses $previous])}]
    if {[dict exists $::misses $pin]} {
      incr flagged_pins
    }
    if {![dict exists $before $pin]} {
      set unmatched [expr {$unmatched + $delay}]
    } elseif {$flag} {
      set flagged [expr {$flagged + $delay - [dict get $before $pin]}]
    } else {
      set other [expr {$other + $delay - [dict get $before $pin]}]
    }
    set previous $pin
  }
  return [list $flagged $other $unmatched $flagged_pins]
}

# Endpoint table
set stream [open $out/endpoints.csv w]
puts $stream [join {rank endpoint start_final slack_3_place slack_4_cts slack_5_route_global slack_6_final
  slack_5_route_global_placement_estimate clock_4_cts clock_5_route_global clock_6_final
  cell_4_cts cell_5_route_global cell_6_final wire_4_cts wire_5_route_global wire_6_final
  setup_4_cts setup_6_final misses_on_path delay_change_at_misses delay_change_elsewhere unmatched_delay} ,]
set rank 0
set steps {}
foreach endpoint $endpoints {
  incr rank
  set row [list $rank $endpoint [dict get $paths 6_final $endpoint start]]
  foreach reading {3_place 4_cts 5_route_global 6_final 5_route_global_placement} {
    lappend row [dict get $paths $reading $endpoint slack]
  }
  foreach field {clock cell wire} {
    foreach reading {4_cts 5_route_global 6_final} {
      set part [dict get $paths $reading $endpoint]
      lappend row [format %.3f [expr {$field eq "clock" ? [clock_part $part] : [dict get $part $field]}]]
    }
  }
  lappend row [dict get $paths 4_cts $endpoint setup] [dict get $paths 6_final $endpoint setup]
  lassign [repair_split $endpoint] flagged other unmatched flagged_pins
  lappend row $flagged_pins $flagged $other $unmatched
  puts $stream [join $row ,]
  dict set steps $endpoint [list $flagged $other $unmatched $flagged_pins]
}
close $stream
puts "correlation: endpoint table in $out/endpoints.csv"

# The reading's path from the final path's startpoint
proc same_part {reading endpoint} {
  set start [dict get $::paths 6_final $endpoint start]
  if {[dict exists $::paths ${reading}_same $endpoint]} {
    return [dict get $::paths ${reading}_same $endpoint]
  }
  if {[dict get $::paths $reading $endpoint start] eq $start} {
    return [dict get $::paths $reading $endpoint]
  }
  return ""
}

# Loss of each step at the endpoint, and on the final path split into clock, cell, wire and setup
set lines {}
lappend lines "step,mean_loss,worst_loss,paths_compared,mean_path_loss,mean_clock,mean_cell,mean_wire,mean_setup,mean_other"
foreach {from to} {3_place 4_cts 4_cts 5_route_global 5_route_global 6_final 4_cts 6_final 3_place 6_final
                   5_route_global_placement 5_route_global 5_route_global_placement 6_final} {
  set losses {}
  set parts {path {} clock {} cell {} wire {} setup {} other {}}
  foreach endpoint $endpoints {
    lappend losses [expr {[dict get $paths $from $endpoint slack] - [dict get $paths $to $endpoint slack]}]
    set a [same_part $from $endpoint]
    set b [same_part $to $endpoint]
    if {$a eq "" || $b eq ""} {
      continue
    }
    set loss [expr {[dict get $a slack] - [dict get $b slack]}]
    set clock [expr {[clock_part $a] - [clock_part $b]}]
    set cell [expr {[dict get $b cell] - [dict get $a cell]}]
    set wire [expr {[dict get $b wire] - [dict get $a wire]}]
    set setup [expr {[dict get $b setup] - [dict get $a setup]}]
    dict lappend parts path $loss
    dict lappend parts clock $clock
    dict lappend parts cell $cell
    dict lappend parts wire $wire
    dict lappend parts setup $setup
    dict lappend parts other [expr {$loss - $clock - $cell - $wire - $setup}]
  }
  set line [format "%s to %s,%.1f,%.1f,%d" $from $to [mean $losses] [tcl::mathfunc::max {*}$losses] \
    [llength [dict get $parts path]]]
  foreach field {path clock cell wire setup other} {
    append line [format ",%.1f" [mean [dict get $parts $field]]]
  }
  lappend lines $line
}
set flagged {}
set other {}
set with_misses 0
foreach endpoint $endpoints {
  lassign [dict get $steps $endpoint] a b unmatched count
  if {$a ne ""} {
    lappend flagged $a
    lappend other $b
  }
  if {$count > 0} {
    incr with_misses
  }
}
lappend lines [format "global route to final on the same path: %d of %d endpoints matched, %d with slew or capacitance misses on the path" \
  [llength $flagged] [llength $endpoints] $with_misses]
lappend lines [format "mean delay change on stages at a miss %.1f ps, elsewhere %.1f ps" [mean $flagged] [mean $other]]

# Wire figures of the kit's RC file, as read_constraints sets them
set rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
require_input $rc_file
set stream [open $rc_file]
set rc_text [read $stream]
close $stream
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> signal_r signal_c]} {
  error "no signal wire RC in $rc_file"
}
set layer_r {}
set layer_c {}
foreach {-> layer r c} [regexp -all -inline {set_layer_rc -layer (M[0-9]) -resistance (\S+) -capacitance (\S+)} $rc_text] {
  dict set layer_r $layer [expr {$r * 1000.0}]
  dict set layer_c $layer $c
}
set signal_r [expr {$signal_r * 1000.0}]

# Net table and the sums over every net of the paths
set stream [open $out/nets.csv w]
puts $stream [join {net load placement_wire_ff steiner_um placement_r_ohm global_route_wire_ff global_route_um
  global_route_layers global_route_r_ohm final_wire_ff routed_um routed_layers spef_r_ohm
  placement_wire_delay global_route_wire_delay final_wire_delay} ,]
set sums {steiner 0.0 global 0.0 routed 0.0 place_c 0.0 global_c 0.0 final_c 0.0 final_r 0.0 mix_c 0.0 mix_r 0.0
  global_layer_r 0.0 count 0}
set routed_by_layer {}
set global_by_layer {}
set normal {}
set index 0
foreach net [dict keys [dict get $nets 6_final]] {
  lassign [dict get $nets 6_final $net] load final_wire final_total routed routed_layers spef_c spef_r
  foreach reading {5_route_global_placement 5_route_global} {
    if {![dict exists $nets $reading $net]} {
      error "net $net is missing in $reading"
    }
  }
  lassign [dict get $nets 5_route_global_placement $net] -> place_wire
  lassign [dict get $nets 5_route_global $net] -> global_wire -> global_length global_layers
  set steiner [expr {$place_wire / $signal_c}]
  set global_r 0.0
  dict for {layer length} $global_layers {
    set global_r [expr {$global_r + $length * [dict get $layer_r $layer]}]
    dict set global_by_layer $layer [expr {([dict exists $global_by_layer $layer] ? [dict get $global_by_layer $layer] : 0.0) + $length}]
  }
  set mix_c 0.0
  set mix_r 0.0
  dict for {layer length} $routed_layers {
    set mix_c [expr {$mix_c + $length * [dict get $layer_c $layer]}]
    set mix_r [expr {$mix_r + $length * [dict get $layer_r $layer]}]
    dict set routed_by_layer $layer [expr {([dict exists $routed_by_layer $layer] ? [dict get $routed_by_layer $layer] : 0.0) + $length}]
  }
  if {$routed > 0 && $global_length > 0} {
    foreach {key value} [list steiner $steiner global $global_length routed $routed place_c $place_wire \
        global_c $global_wire final_c $final_wire final_r $spef_r mix_c $mix_c mix_r $mix_r global_layer_r $global_r] {
      dict set sums $key [expr {[dict get $sums $key] + $value}]
    }
    dict incr sums count
  }

  # Wire delay into the load on the final path at each reading
  set delays {}
  foreach reading {5_route_global_placement 5_route_global 6_final} {
    set delay ""
    foreach key [list ${reading}_same ${reading}] {
      foreach endpoint $endpoints {
        if {$delay eq "" && [dict exists $points $key,$endpoint]} {
          foreach point [dict get $points $key,$endpoint] {
            if {[lindex $point 0] eq $load} {
              set delay [lindex $point 2]
            }
          }
        }
      }
    }
    lappend delays $delay
  }
  if {$index < $net_count} {
    set layers_text [lmap {layer length} $routed_layers {format %s:%.1f $layer $length}]
    set global_text [lmap {layer length} $global_layers {format %s:%.1f $layer $length}]
    puts $stream [join [list $net $load $place_wire [format %.1f $steiner] [format %.0f [expr {$steiner * $signal_r}]] \
      $global_wire $global_length [join $global_text " "] [format %.0f $global_r] $final_wire $routed \
      [join $layers_text " "] [format %.0f $spef_r] {*}$delays] ,]
  }
  incr index
}
close $stream
puts "correlation: net table in $out/nets.csv"

# Sums over the nets of the paths
dict with sums {
  lappend lines [format "nets of the paths with routed and global routed wires: %d" $count]
  lappend lines [format "length: Steiner %.0f um, global route %.0f um (%.3f of Steiner), routed %.0f um (%.3f of Steiner, %.3f of global route)" \
    $steiner $global [expr {$global / $steiner}] $routed [expr {$routed / $steiner}] [expr {$routed / $global}]]
  lappend lines [format "wire capacitance: placement estimate %.0f fF, global route estimate %.0f fF, extracted %.0f fF (%.3f and %.3f of extracted)" \
    $place_c $global_c $final_c [expr {$place_c / $final_c}] [expr {$global_c / $final_c}]]
  lappend lines [format "capacitance per um: extracted %.4f fF/um of routed wire, layer table on the routed layers %.4f, set_wire_rc signal %.4f" \
    [expr {$final_c / $routed}] [expr {$mix_c / $routed}] $signal_c]
  lappend lines [format "resistance per um: extracted %.1f ohm/um of routed wire (with vias), layer table on the routed layers %.1f, set_wire_rc signal %.1f" \
    [expr {$final_r / $routed}] [expr {$mix_r / $routed}] $signal_r]
  lappend lines [format "resistance: placement estimate %.0f ohm, global route layers %.0f ohm, extracted %.0f ohm" \
    [expr {$steiner * $signal_r}] $global_layer_r $final_r]
}
foreach layer [lsort [dict keys $routed_by_layer]] {
  set global_length [expr {[dict exists $global_by_layer $layer] ? [dict get $global_by_layer $layer] : 0.0}]
  lappend lines [format "layer %s: routed %.0f um, global route %.0f um" $layer [dict get $routed_by_layer $layer] $global_length]
}

# Fit the extracted C and R of the nets to their routed length by layer
proc solve {matrix vector} {
  set size [llength $vector]
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row $column} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
        set pivot $row
      }
    }
    if {abs([lindex $matrix $pivot $column]) < 1e-9} {
      error "layer fit is singular in column $column"
    }
    set swap [lindex $matrix $pivot]
    lset matrix $pivot [lindex $matrix $column]
    lset matrix $column $swap
    set swap [lindex $vector $pivot]
    lset vector $pivot [lindex $vector $column]
    lset vector $column $swap
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $column} {
        continue
      }
      set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
      for {set k $column} {$k < $size} {incr k} {
        lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
    }
  }
  set result {}
  for {set row 0} {$row < $size} {incr row} {
    lappend result [expr {[lindex $vector $row] / [lindex $matrix $row $row]}]
  }
  return $result
}

# Layers under 3% of the routed length join the next layer up, M1 joins M2
set total_routed [tcl::mathop::+ 0.0 {*}[dict values $routed_by_layer]]
set fit_layers {}
foreach layer [lsort [dict keys $routed_by_layer]] {
  if {$layer ne "M1" && [dict get $routed_by_layer $layer] >= 0.03 * $total_routed} {
    lappend fit_layers $layer
  }
}
proc fit_column {layer} {
  set number [string range $layer 1 end]
  foreach candidate $::fit_layers {
    if {[string range $candidate 1 end] >= $number} {
      return [lsearch $::fit_layers $candidate]
    }
  }
  return [expr {[llength $::fit_layers] - 1}]
}
set size [expr {[llength $fit_layers] + 1}]
foreach quantity {c r} {
  set matrix [lrepeat $size [lrepeat $size 0.0]]
  set vector [lrepeat $size 0.0]
  foreach net [dict keys [dict get $nets 6_final]] {
    lassign [dict get $nets 6_final $net] load final_wire final_total routed routed_layers spef_c spef_r
    if {$routed <= 0} {
      continue
    }
    set row [lrepeat $size 0.0]
    lset row end 1.0
    dict for {layer length} $routed_layers {
      set column [fit_column $layer]
      lset row $column [expr {[lindex $row $column] + $length}]
    }
    set value [expr {$quantity eq "c" ? $final_wire : $spef_r}]
    for {set i 0} {$i < $size} {incr i} {
      for {set j 0} {$j < $size} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + [lindex $row $i] * [lindex $row $j]}]
      }
      lset vector $i [expr {[lindex $vector $i] + [lindex $row $i] * $value}]
    }
  }
  set fitted [solve $matrix $vector]
  set text {}
  foreach layer $fit_layers value [lrange $fitted 0 end-1] {
    set table [expr {$quantity eq "c" ? [dict get $layer_c $layer] : [dict get $layer_r $layer]}]
    lappend text [format "%s %.4g (layer table %.4g)" $layer $value $table]
  }
  set unit [expr {$quantity eq "c" ? "fF/um" : "ohm/um"}]
  lappend lines [format "extracted %s by layer, %s, fitted over the nets of the paths: %s, per net %.4g" \
    [string toupper $quantity] $unit [join $text ", "] [lindex $fitted end]]
}

set stream [open $out/summary.txt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
puts "correlation: summary in $out/summary.txt"
