# Scan insertion

# Synchroniser instances: from the netlist's modules if it kept them, else
# from every RTL file
proc sync_instance_names {netlist rtl_files module_pattern} {
  set pattern "^\\s*\\\\?${module_pattern}\\S*\\s+(\\\\?\[A-Za-z_\]\[A-Za-z0-9_\$\]*)\\s*\\("
  foreach files [list [list $netlist] $rtl_files] {
    set names {}
    foreach file $files {
      set stream [open $file]
      set text [read $stream]
      close $stream
      foreach {match name} [regexp -all -inline -line $pattern $text] {
        lappend names [string trimleft $name \\]
      }
    }
    if {[llength $names] > 0} {
      return [lsort -unique $names]
    }
  }
  return {}
}

proc named_in_sync {name} {
  foreach sync $::sync_instances {
    if {[regexp "(^|\[./\])[string map {. \\.} $sync]\[./\]" $name]} {
      return 1
    }
  }
  return 0
}

# Stage flops of every synchroniser. A first stage is a flop named under a
# synchroniser instance whose input comes from no such flop; the later stages
# follow its output through repeaters, because a flattened netlist names the
# last stage after the parent's net.
proc find_sync_flops {flop_master stages} {
  set block [ord::get_db_block]
  set named {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $flop_master && [named_in_sync [$inst getName]]} {
      dict set named [$inst getName] $inst
    }
  }
  set ::sync_flops {}
  dict for {name inst} $named {
    set driver [repeater_driver [[$inst findITerm D] getNet]]
    if {$driver ne "" && [dict exists $named [[$driver getInst] getName]]} {
      continue
    }
    dict set ::sync_flops $name 1
    for {set stage 1} {$stage < $stages} {incr stage} {
      set next {}
      foreach load [repeater_loads [[$inst findITerm QN] getNet]] {
        set candidate [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [[$candidate getMaster] getName] eq $flop_master} {
          lappend next $candidate
        }
      }
      if {[llength $next] != 1} {
        error "synchroniser stage after $name drives [llength $next] flops, expected one"
      }
      set inst [lindex $next 0]
      dict set ::sync_flops [$inst getName] 1
    }
  }
  return [dict size $::sync_flops]
}

proc is_sync_stage {inst} {
  return [dict exists $::sync_flops [$inst getName]]
}

# Driver of a net, looking back through buffers and inverters
proc repeater_driver {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [[[$driver getInst] getMaster] isSequential]} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Loads of a net that are not buffers or inverters, looking through those
proc repeater_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [repeater_output $iterm]
    if {$output eq ""} {
      lappend loads $iterm
    } else {
      lappend loads {*}[repeater_loads [$output getNet]]
    }
  }
  return $loads
}

# Net of a port, created when the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set name [port_name $name]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Replace each plain flop by the scan flop, keeping its name and nets
proc scan_swap {flop_master scan_master enable_port} {
  set block [ord::get_db_block]
  set scan [[ord::get_db] findMaster $scan_master]
  if {$scan eq "NULL"} {
    error "no master $scan_master"
  }
  set enable [port_net $enable_port]
  set swapped 0
  set kept 0
  set others {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne $flop_master} {
      if {[[$inst getMaster] isSequential] && ![string match SDF* $master]} {
        dict incr others $master
      }
      continue
    }
    if {[is_sync_stage $inst]} {
      incr kept
      continue
    }
    set name [$inst getName]
    set module [$inst getModule]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
      $module addInst $flop
    }
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan swap: $swapped flops to $scan_master, $kept synchroniser stages kept"
  dict for {master count} $others {
    puts "scan swap: $count $master left as they are"
  }
  return [list $swapped $kept]
}

# Input port that drives a pin, through buffers, inverters and clock gates
proc source_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set iterm $clock
      continue
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# Scan flops clocked from a port
proc scan_flops {scan_master clock} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $scan_master
        && [source_port [$inst findITerm CLK]] eq $clock} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# Split flops into columns of equal length and order each as a U:
# up the west half, down the east half, so both ends lie at the bottom
proc order_chains {flops count band} {
  set by_x [lsort -command compare_x $flops]
  set total [llength $by_x]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set column [lrange $by_x $first $last]
    set half [expr {[llength $column] / 2}]
    set up [serpentine [lrange $column 0 [expr {$half - 1}]] $band]
    set down [lreverse [serpentine [lrange $column $half end] $band]]
    lappend chains [concat $up $down]
  }
  return $chains
}

proc compare_x {a b} {
  return [expr {[inst_x $a] - [inst_x $b]}]
}

# Bottom to top in bands (microns high), alternating direction in x
proc serpentine {flops band} {
  set rows {}
  foreach inst $flops {
    dict lappend rows [expr {int([inst_y $inst] / [um $band])}] $inst
  }
  set order {}
  set flip 0
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -command compare_x [dict get $rows $row]]
    if {$flip} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set flip [expr {!$flip}]
  }
  return $order
}

# Connect one chain from a head net; returns the net of the last output
proc connect_chain {flops head} {
  set net $head
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
  }
  return $net
}

# Move a chain's sink (an output port or a macro pin) onto the chain's last
# net, and remove what drove the sink before if it now drives nothing
proc move_sink {sink net} {
  set old [$sink getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $sink disconnect
  }
  $sink connect $net
  if {$old ne "NULL"} {
    remove_dead_driver $old
  }
}

# Remove a net with no load, and its driver when that is a tie cell, buffer
# or inverter, back along the inputs that are left without loads in turn
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return
  }
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {$outputs != 1 || [llength $inputs] > 1} {
    return
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# Trace a chain from its scan-in port to its scan-out port, through buffers
# and through the scan pins of macros
proc trace_chain {in_port out_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  set steps {}
  for {set guard 0} {$guard < 1000000} {incr guard} {
    set found [scan_sink $net {} $out_port]
    if {$found eq ""} {
      error "scan chain from $in_port breaks after [llength $steps] steps"
    }
    lassign $found sink repeaters
    lappend steps {*}$repeaters $sink
    lassign $sink kind name bit
    switch $kind {
      port {
        return $steps
      }
      flop {
        set net [[[$block findInst $name] findITerm QN] getNet]
      }
      macro {
        set net [[[$block findInst $name] findITerm "scan_out\[$bit\]"] getNet]
      }
    }
    if {$net eq "NULL"} {
      error "scan chain from $in_port ends open at $name"
    }
  }
  error "scan chain from $in_port does not end"
}

# First scan input found from a net, searching through repeaters
proc scan_sink {net repeaters out_port} {
  if {[llength $repeaters] > 64} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_port} {
      return [list [list port $out_port] $repeaters]
    }
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SI"} {
      return [list [list flop [$inst getName]] $repeaters]
    }
    if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      return [list [list macro [$inst getName] $bit] $repeaters]
    }
  }
  foreach iterm [$net getITerms] {
    set output [repeater_output $iterm]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set kind [expr {[string match INV* [[$inst getMaster] getName]] ? "inverter" : "buffer"}]
    set found [scan_sink [$output getNet] [concat $repeaters [list [list $kind [$inst getName]]]] $out_port]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

# Output of a buffer or inverter whose input is this pin
proc repeater_output {iterm} {
  if {![$iterm isInputSignal]} {
    return ""
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return ""
  }
  set inputs 0
  set outputs {}
  foreach candidate [$inst getITerms] {
    if {[$candidate isInputSignal]} {
      incr inputs
    } elseif {[$candidate isOutputSignal]} {
      lappend outputs $candidate
    }
  }
  if {$inputs != 1 || [llength $outputs] != 1} {
    return ""
  }
  return [lindex $outputs 0]
}

# Chain list for the shift simulation
proc write_chain_list {file chains} {
  set stream [open $file w]
  puts $stream "# chain clock scan_in scan_out flops, then one line a step in shift order"
  puts $stream "# Every flop inverts (QN to SI). A macro line names the block's own chain."
  foreach {index clock in_port out_port} $chains {
    set steps [trace_chain $in_port $out_port]
    set flops [llength [lsearch -all -index 0 $steps flop]]
    if {[lindex $steps end] ne [list port $out_port]} {
      close $stream
      error "scan chain $index from $in_port ends at [lindex $steps end], not $out_port"
    }
    puts $stream [string map {\\ {}} "chain $index $clock $in_port $out_port $flops"]
    foreach step [lrange $steps 0 end-1] {
      puts $stream [string map {\\ {}} "  [join $step { }]"]
    }
  }
  close $stream
}
