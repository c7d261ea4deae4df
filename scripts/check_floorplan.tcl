# Floorplan and scan check

set level $::env(PNR_LEVEL)
source [file join [file dirname [file normalize [info script]]] .. flow $level setup.tcl]
set db_file $::env(PNR_DB)
require_file $db_file

foreach lef [session_lefs] {
  require_file $lef
  read_lef $lef
}
read_db $db_file
set block [ord::get_db_block]
set tech [$block getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc um2 {box} {
  return [expr {[dbu_to_um [$box dx]] * [dbu_to_um [$box dy]]}]
}

puts "check_floorplan: $level, [file tail $db_file]"

# Outline and utilization
if {$level eq "grf_bank"} {
  foreach {name box} [list die $die core $core] {
    set ratio [expr {double([$box dx]) / [$box dy]}]
    if {abs($ratio - $aspect) > 1e-6} {
      fail [format "%s is %.4f:1, not %.1f:1" $name $ratio $aspect]
    } else {
      pass [format "%s %.2f x %.2f um, %.1f:1" $name [dbu_to_um [$box dx]] [dbu_to_um [$box dy]] $ratio]
    }
  }
  set property [odb::dbDoubleProperty_find $block start_utilization]
  if {$property eq "NULL"} {
    fail "the database holds no start utilization"
  } else {
    # The core height moves in steps of 2.16 um, so the start may lie a step below the target
    set start [$property getValue]
    set step_loss [expr {1.0 - pow(1.0 - $height_step / [dbu_to_um [$core dy]], 2)}]
    if {$start > $utilization + 1e-6 || $start < $utilization * (1.0 - $step_loss) - 1e-6} {
      fail [format "start utilization %.1f%%, planned %.1f%%" [expr {100 * $start}] [expr {100 * $utilization}]]
    } else {
      pass [format "start utilization %.1f%% (planned %.1f%%)" [expr {100 * $start}] [expr {100 * $utilization}]]
    }
  }
} else {
  set bank [[ord::get_db] findMaster $bank_master]
  set width [expr {2 * [dbu_to_um [$bank getWidth]] + 3 * $channel}]
  if {[dbu_to_um [$die dx]] < $width - 1e-6 || [dbu_to_um [$die dx]] > $width + $macro_grid} {
    fail [format "die %.2f um wide, the banks and channels need %.2f" [dbu_to_um [$die dx]] $width]
  } else {
    pass [format "die %.2f x %.2f um from the bank outline" [dbu_to_um [$die dx]] [dbu_to_um [$die dy]]]
  }
  if {$channel > 10.0 || $edge_margin > 10.0} {
    fail "channels of $channel and $edge_margin um, at most 10"
  }
}
lassign [cell_areas] cell_area macro_area
pass [format "now %.1f%% of the core in cells and macros" [expr {100 * ($cell_area + $macro_area) / [um2 $core]}]]

# Macro places and orientations
if {[catch {check_macro_places [planned_macros]} message]} {
  fail $message
} else {
  pass "macros at their planned places and orientations"
}

# Keep-outs: no cell and no row within a macro's halo
if {$level eq "grf_bank"} {
  set halos [dict create $ram_master [list $ram_halo_x $ram_halo_y]]
} else {
  set halos [dict create $nat_master [list $nat_halo $nat_halo] $bank_master {0 0}]
}
set intruders {}
set keepouts {}
foreach inst [macro_insts] {
  set master [[$inst getMaster] getName]
  lassign [dict get $halos $master] hx hy
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - [um $hx]}] [expr {[$box yMin] - [um $hy]}] \
    [expr {[$box xMax] + [um $hx]}] [expr {[$box yMax] + [um $hy]}]]
}
proc overlaps {box keepout} {
  lassign $keepout name x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    # one site of slack for the rows' own rounding at the halo edge
    lassign $keepout name x0 y0 x1 y1
    if {[overlaps $box [list $name [expr {$x0 + [um $site_width]}] $y0 [expr {$x1 - [um $site_width]}] $y1]]} {
      lappend intruders "[$inst getName] in the halo of $name"
    }
  }
}
foreach row [$block getRows] {
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[overlaps [$row getBBox] [list $name [expr {$x0 + [um $site_width]}] [expr {$y0 + 1}] \
        [expr {$x1 - [um $site_width]}] [expr {$y1 - 1}]]]} {
      lappend intruders "row [$row getName] in the halo of $name"
    }
  }
}
if {[llength $intruders] > 0} {
  fail "[llength $intruders] cells or rows inside macro halos, first [lrange $intruders 0 4]"
} else {
  pass "no cell or row inside a macro halo"
}
if {$level eq "grf_bank"} {
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  if {$soft != 2} {
    fail "$soft soft blockages for hold buffers, expected 2"
  } else {
    pass "buffer strips beside both macro pin edges"
  }
}

# Pin sides and layers
if {$level eq "grf_bank"} {
  set pin_sides [list [list * $pin_edge $pin_layer]]
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ {}} [$bterm getName]]
  set expected {}
  foreach side $pin_sides {
    if {[string match [lindex $side 0] $name]} {
      set expected [lrange $side 1 2]
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch -- [lindex $expected 0] {
    bottom {set on_edge [expr {[$box yMin] == [$die yMin]}]}
    top {set on_edge [expr {[$box yMax] == [$die yMax]}]}
    left {set on_edge [expr {[$box xMin] == [$die xMin]}]}
    right {set on_edge [expr {[$box xMax] == [$die xMax]}]}
    default {set on_edge 0}
  }
  if {!$on_edge || $layer ne [lindex $expected 1]} {
    lappend misplaced "$name on $layer, expected [join $expected { on }]"
  }
}
if {[llength $misplaced] > 0} {
  fail "[llength $misplaced] pins off their side, first [lrange $misplaced 0 4]"
} else {
  pass "every signal pin on its side and layer"
}

# Bit slices in order along the south edge, the clock pin in the middle third
set previous -1
set disorder {}
set index 0
foreach slice [bit_slices $slice_buses $nat_ports $data_width] {
  set xs {}
  foreach name $slice {
    set box [lindex [[lindex [[$block findBTerm [port_name $name]] getBPins] 0] getBoxes] 0]
    lappend xs [$box xMin]
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  if {$low <= $previous} {
    lappend disorder $index
  }
  set previous $high
  incr index
}
if {[llength $disorder] > 0} {
  fail "bit slices out of order or overlapping at slices [lrange $disorder 0 9]"
} else {
  pass "$index bit slices in order along the south edge"
}
set clock_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
set clock_x [expr {double([$clock_box xMin] - [$die xMin]) / [$die dx]}]
if {$clock_x < 1.0 / 3 || $clock_x > 2.0 / 3} {
  fail [format "clock pin at %.0f%% of the width" [expr {100 * $clock_x}]]
} else {
  pass [format "clock pin at %.0f%% of the width" [expr {100 * $clock_x}]]
}

# Reserved M6 bands (bank) and supply straps clear of them
if {$level eq "grf_bank"} {
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $top_routing_layer && [$box getDX] == [$die dx]} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  set reserved 0
  foreach band $bands {
    set reserved [expr {$reserved + [lindex $band 1] - [lindex $band 0]}]
  }
  set share [expr {double($reserved) / [$core dy]}]
  if {[llength $bands] != $band_count || abs($share - $band_share) > 0.064 * $band_count / [dbu_to_um [$core dy]]} {
    fail [format "%d %s bands holding %.1f%% of the core height, planned %d and %.1f%%" [llength $bands] \
      $top_routing_layer [expr {100 * $share}] $band_count [expr {100 * $band_share}]]
  } else {
    pass [format "%d %s bands holding %.1f%% of the tracks" [llength $bands] $top_routing_layer [expr {100 * $share}]]
  }
  set crossing 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $top_routing_layer} {
          continue
        }
        foreach band $bands {
          if {[$box yMin] < [lindex $band 1] && [lindex $band 0] < [$box yMax]} {
            incr crossing
          }
        }
      }
    }
  }
  if {$crossing > 0} {
    fail "$crossing supply shapes on $top_routing_layer inside the bands"
  } else {
    pass "no supply strap inside the bands"
  }
}

# Routing layers: settings and shapes
set top_layer [[$tech findLayer $top_routing_layer] getRoutingLevel]
if {[lindex [split $signal_layers -] 1] ne $top_routing_layer} {
  fail "signal layers $signal_layers end below or above $top_routing_layer"
} else {
  pass "signal routing on $signal_layers"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $top_layer} {
        incr high_pins
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$wire getNet] ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_layer} {
        incr high_wires
      }
    }
  }
}
if {$high_pins + $high_wires > 0} {
  fail "$high_pins pins and $high_wires signal wires above $top_routing_layer"
} else {
  pass "no signal pin or wire above $top_routing_layer"
}

# Scan: every flop but the synchronisers swapped, every scan flop on a chain
# (repair may have resized either kind, so they are told apart by the scan input)
set plain {}
set scan {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[$inst findITerm SI] ne "NULL"} {
    lappend scan [$inst getName]
  } else {
    lappend plain [$inst getName]
  }
}
if {$level eq "grf"} {
  set sync_instances [sync_instance_names $netlist $rtl_files $sync_module]
  find_sync_flops $flop_master $sync_stages
  set chains [list]
  for {set k 0} {$k < $chain_count} {incr k} {
    lappend chains $k $chain_clock
  }
  lappend chains $fabric_chain $fabric_clock
} else {
  set sync_flops {}
  set chains {}
  for {set k 0} {$k < $chain_count} {incr k} {
    lappend chains $k $chain_clock
  }
}
set unswapped {}
foreach name $plain {
  if {![is_sync_stage [$block findInst $name]]} {
    lappend unswapped $name
  }
}
if {[llength $unswapped] > 0} {
  fail "[llength $unswapped] plain flops outside the synchronisers, first [lrange $unswapped 0 4]"
} else {
  pass "[llength $scan] scan flops, [llength $plain] synchroniser stages left plain"
}

set on_chain {}
set chain_report {}
foreach {k clock} $chains {
  set in_port [port_name "scan_in\[$k\]"]
  set out_port [port_name "scan_out\[$k\]"]
  if {[catch {trace_chain $in_port $out_port} steps]} {
    fail "chain $k: $steps"
    continue
  }
  set flops 0
  foreach step $steps {
    if {[lindex $step 0] eq "flop"} {
      incr flops
      set inst [$block findInst [lindex $step 1]]
      if {[is_sync_stage $inst]} {
        fail "chain $k passes the synchroniser stage [lindex $step 1]"
      }
      if {[source_port [$inst findITerm CLK]] ne $clock} {
        fail "chain $k holds [lindex $step 1], not clocked by $clock"
      }
      if {[source_port [$inst findITerm SE]] ne $scan_enable} {
        fail "[lindex $step 1] has its scan enable off $scan_enable"
      }
      dict set on_chain [lindex $step 1] $k
    }
  }
  lappend chain_report "$k:$flops"
}
set off_chain [expr {[llength $scan] - [dict size $on_chain]}]
if {$off_chain != 0} {
  fail "$off_chain scan flops on no chain"
} else {
  pass "chains present, flops per chain [join $chain_report { }]"
}
set list_file [file join [file dirname $db_file] scan_chains.txt]
if {![file readable $list_file]} {
  fail "no chain list $list_file"
} else {
  set stream [open $list_file]
  set listed [regexp -all -line {^chain } [read $stream]]
  close $stream
  if {$listed != [llength $chains] / 2} {
    fail "the chain list names $listed chains, expected [expr {[llength $chains] / 2}]"
  } else {
    pass "chain list with $listed chains"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
