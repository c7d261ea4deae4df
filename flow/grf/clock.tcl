# Top clock tree

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_kit $corners
read_db $build_dir/3_place.odb
read_top_constraints $sdc
routing_settings

# Tree settings: M5 clock wires and strong buffers of the flops' flavour
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set cluster_size 20
set cluster_diameter 40
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# The tree builder would put the SRAMs and the banks on one macro tree, the
# SRAMs clocked ahead of the flops: take the SRAMs' clock pins off now and hang
# them on the register tree after.
set detached [detach_clock_pins $nat_master clk]

# With views of an earlier bank layout, whose clock pin read 790 fF, the
# builder hung two banks on one BUFx8 (3.2 ns of slew) and delayed the
# registers by 150 buffers to match. The banks get a tree of their own,
# built after the register tree.
set bank_pins [detach_clock_pins $bank_master clk]

# List the core clock's ungated registers before the tree, because once the
# tree was built no register traced back to the clock port
set core_registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]
      && [clock_root [[$inst findITerm CLK] getNet]] eq $clock_port} {
    lappend core_registers $inst
  }
}

# Hang each SRAM clock pin on the leaf net of the nearest core register
proc hang_on_core_registers {detached registers} {
  foreach {iterm root} $detached {
    if {$root ne $::clock_port} {
      error "[[$iterm getInst] getName] is clocked from $root, not $::clock_port"
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set nearest_distance 1e30
    foreach register $registers {
      lassign [$register getLocation] register_x register_y
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $register
        set nearest_distance $distance
      }
    }
    $iterm connect [[$nearest findITerm CLK] getNet]
  }
}

# The synchroniser stages are fixed against repair, which also stops the tree
# builder from moving their clock pins (ODB-0370): release them for the tree
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend fixed $inst
    $inst setDoNotTouch 0
  }
}

# Build the tree; the default non-default rule stops later repair (ODB-0445)
apply_dont_use $slvt_flavour
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -apply_ndr none -repair_clock_nets
hang_on_core_registers $detached $core_registers

# Put a buffer on a clock net at a place, driving a new net
proc add_clock_buffer {master name feed x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# The register tree's loads on the clock port, listed before the banks' root
# joins the port
set port_net [[$block findBTerm $clock_port] getNet]
set tree_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_loads $iterm
  }
}

# One buffer at the top of the spine under the clock pin drives both trees.
# In a trial tree on run 36's placement the port's BUFx4 drove 132 um of wire
# to the banks' root at the die's centre (116 ps, 237 ps of slew), and the
# root drove the four leaves 133 um away (75 ps of wire, 248 ps of slew at
# the leaves): the bank clock pins sat at 361 ps at SS. With the buffer
# under the pin and one buffer on each side they sat at 335 ps, with no
# slew over 90 ps on the banks' tree.
set bank_pin_x {}
set bank_pin_y {}
foreach {iterm root} $bank_pins {
  lassign [$iterm getAvgXY] found x y
  lappend bank_pin_x $x
  lappend bank_pin_y $y
}
set centre_x [expr {([tcl::mathfunc::min {*}$bank_pin_x] + [tcl::mathfunc::max {*}$bank_pin_x]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$bank_pin_y] + [tcl::mathfunc::max {*}$bank_pin_y]) / 2}]
set port_box [[$block findBTerm $clock_port] getBBox]
set spine_top [lindex [spine_box] 3]
set port_feed [add_clock_buffer BUFx16f_ASAP7_75t_R clkbuf_port $port_net \
  [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [um [expr {$spine_top - 2.0}]]]
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $port_feed
}

# The banks' tree: a root at the centre between the four clock pins, one
# buffer on each side half way up the spine, and a leaf at each pin
set bank_root [add_clock_buffer BUFx16f_ASAP7_75t_R clkbuf_bank_root $port_feed $centre_x $centre_y]
set sides {}
set index 0
foreach {iterm root} $bank_pins {
  lassign [$iterm getAvgXY] found x y
  set side [expr {$x < $centre_x ? "west" : "east"}]
  if {![dict exists $sides $side]} {
    dict set sides $side [add_clock_buffer BUFx16f_ASAP7_75t_R clkbuf_bank_$side $bank_root $x $centre_y]
  }
  $iterm connect [add_clock_buffer BUFx16f_ASAP7_75t_R clkbuf_bank_$index [dict get $sides $side] $x $y]
  incr index
}

# Mean SS arrival at a list of clock pins, on placement wires
proc mean_arrival {pins} {
  estimate_parasitics -placement
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [sta::find_pin $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delay the register tree to the banks' registers, which sit behind their
# clock pins by the clock tree path of the bank's SS view. The flow aims the
# registers' mean arrival at the banks' pins plus the middle of that path,
# and adds BUFx12f stages one at a time while each brings the mean closer.
set_propagated_clock [all_clocks]
set register_pins {}
foreach inst $core_registers {
  lappend register_pins [$inst getName]/CLK
}
set bank_clock_pins {}
foreach inst [macro_insts $bank_master] {
  lappend bank_clock_pins [$inst getName]/clk
}
set view_min [view_clock_tree_path $bank_dir/grf_bank_SS.lib min]
set view_max [view_clock_tree_path $bank_dir/grf_bank_SS.lib max]
set bank_registers [expr {[mean_arrival $bank_clock_pins] + ($view_min + $view_max) / 2.0}]
set registers_before [mean_arrival $register_pins]
set arrival $registers_before
lassign [[lindex $tree_loads 0] getAvgXY] found delay_x delay_y
set feed $port_feed
set register_delay_buffers 0
while {$arrival < $bank_registers} {
  if {$register_delay_buffers == 40} {
    error "40 delay stages leave the registers at $arrival ps, short of the banks' $bank_registers ps"
  }
  set name clkdelay_regs_$register_delay_buffers
  set next [add_clock_buffer BUFx12f_ASAP7_75t_R $name $feed $delay_x $delay_y]
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $next
  }
  set later [mean_arrival $register_pins]
  if {$later - $bank_registers > $bank_registers - $arrival} {
    # This stage overshoots by more than the shortfall it removes: take it out
    foreach iterm $tree_loads {
      $iterm disconnect
      $iterm connect $feed
    }
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $next
    break
  }
  set feed $next
  set arrival $later
  incr register_delay_buffers
}
progress cts [format "registers %.1f ps before the delay and %.1f ps after %d stages, against the banks' registers at %.1f ps (their pins plus %.1f ps, the middle of the SS view's %.1f to %.1f ps)" \
  $registers_before [mean_arrival $register_pins] $register_delay_buffers $bank_registers \
  [expr {($view_min + $view_max) / 2.0}] $view_min $view_max]

foreach inst $fixed {
  $inst setDoNotTouch 1
}
global_connect
detailed_placement
set tree_cells [expr {[llength [$block getInsts]] - $cells_before}]
progress cts "tree built, $tree_cells cells"

# Time with the tree. The SDC's budgets count from the registers' mean arrival,
# so it is read once the wires are estimated; it also resets the clock wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_top_constraints $sdc
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc latest_arrival {pin_name} {
  return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

# Report the tree at SS. A bank's registers see its pin's arrival plus the
# insertion delay of its view, which report_clock_skew adds as internal latency.
set arrivals {}
foreach inst $core_registers {
  lappend arrivals [latest_arrival [$inst getName]/CLK]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set lines [list [format "4_cts %d tree cells; ungated %s registers (%d) at SS: min %.1f ps, mean %.1f ps, max %.1f ps" \
  $tree_cells $clock_port [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean \
  [tcl::mathfunc::max {*}$arrivals]]]
foreach inst [concat [macro_insts $bank_master] [macro_insts $nat_master]] {
  lappend lines [format "4_cts %s clock pin at SS: %.1f ps" [$inst getName] [latest_arrival [$inst getName]/clk]]
}
set file $reports_dir/4_cts_clock.rpt
set stream [open $file w]
puts $stream [join $lines \n]
close $stream
foreach corner $corners {
  report_clock_skew -scenes $corner -include_internal_latency -digits 1 >> $file
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $file
}
puts [join $lines \n]
foreach corner $corners {
  lassign [corner_slacks $corner] setup tns hold
  progress cts [format "%s with the tree: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $corner $setup $tns $hold]
}

# Setup, then hold with margin for the SRAM inputs and the shift paths
repair_setup_round $slvt_flavour $slvt_limit
set cells_before_hold [llength [$block getInsts]]
apply_dont_use $slvt_flavour
repair_timing -hold -hold_margin 10 -max_utilization 90
global_connect
detailed_placement
estimate_parasitics -placement
puts "cts: hold repair added [expr {[llength [$block getInsts]] - $cells_before_hold}] cells"

check_supply_pins
report_stage_timing 4_cts
report_placement_summary 4_cts
save_stage 4_cts
