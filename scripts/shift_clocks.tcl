# Untimed pins in the shift mode

source [file normalize [file join [file dirname [info script]] .. flow lib common.tcl]]

proc setting {name {default ""}} {
  return [env_or SHIFT_CLOCKS_[string toupper $name] $default]
}

set root [file normalize [file join [file dirname [info script]] ..]]
set level [setting level grf_bank]
set build [setting build $root/build]
set odb [setting odb $build/$level/6_final.odb]
set sdc [setting sdc $root/constraints/${level}_shift.sdc]
set report [setting report $build/shift_clocks/$level.rpt]
set flavours {R L SL}

switch -- $level {
  grf {
    set macro_libs [list [setting bank_lib $build/grf_bank/grf_bank_SS.lib] $lib_dir/fakeram7_64x21.lib]
  }
  grf_bank {
    set macro_libs [list $lib_dir/fakeram_256x64.lib]
  }
  default {
    error "unknown level '$level', expected grf or grf_bank"
  }
}
foreach path [concat [list $odb $sdc] [kit_libs SS] $macro_libs] {
  require_file $path
}
file mkdir [file dirname $report]
file delete -force $report
progress shift_clocks "$level, [file tail $odb], [file tail $sdc]"

# Read the layout and the slow corner
read_db $odb
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_libs SS] $macro_libs] {
  read_liberty $lib
}

# Read the shift constraints on the built tree
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# Count the scan flops and the clock gates
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
set gate_pins {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  dict set gate_pins [get_full_name $gate]/SE 1
}
set clock_pins [sta::all_registers -clock_pins]
progress shift_clocks "[llength $scan_flops] scan flops, [dict size $gate_pins] clock gates, [llength $clock_pins] register clock pins"
if {![llength $scan_flops]} {
  error "no scan flops in $odb"
}

# Collect the findings of check_setup
sta::redirect_string_begin
check_setup -verbose
set checks [string trim [sta::redirect_string_end]]
set counts {}
set listed {}
set kind ""
foreach line [split $checks \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count kind]} {
    dict set counts $kind $count
    dict set listed $kind {}
  } elseif {$kind ne "" && [string trim $line] ne ""} {
    dict lappend listed $kind [string trim $line]
  } elseif {[string trim $line] ne ""} {
    error "unparsed line of check_setup: $line"
  }
}

# Sort them: clock gates' test pins may stand, anything else fails
set stream [open $report w]
puts $stream "Shift clocks of $level: [file tail $odb] with [file tail $sdc] at SS"
puts $stream "scan flops: [llength $scan_flops]"
puts $stream "clock gates: [dict size $gate_pins]"
puts $stream "register clock pins: [llength $clock_pins]"
set failures 0
if {![dict size $counts]} {
  puts $stream "check_setup: no findings"
}
dict for {kind count} $counts {
  set names [dict get $listed $kind]
  if {[llength $names] != $count} {
    close $stream
    error "check_setup lists [llength $names] of $count $kind"
  }
  set allowed 0
  if {$kind in {"unconstrained endpoints" "unconstrained endpoint"}} {
    foreach name $names {
      if {[dict exists $gate_pins $name]} {
        incr allowed
      }
    }
  }
  puts $stream "$kind: $count, of them clock-gate test pins: $allowed"
  foreach name $names {
    puts $stream "  $name"
  }
  if {$allowed != $count} {
    incr failures [expr {$count - $allowed}]
  }
  progress shift_clocks "$count $kind ($allowed clock-gate test pins)"
}
close $stream
progress shift_clocks "report in $report"

if {$failures} {
  puts "shift_clocks: FAIL, $failures pins unclocked or untimed in shift beyond the clock gates' test pins"
  exit 1
}
puts "shift_clocks: PASS, no pin untimed in shift other than clock-gate test pins"
