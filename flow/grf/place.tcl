# Top placement

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_kit $corners
read_db $build_dir/2_floorplan.odb
read_constraints $sdc
early_bank_clocks
routing_settings

# Swap the flops for scan flops, all but the synchroniser stages, which
# stay as they are and untouched by repair
set sync_instances [sync_instance_names $netlist $rtl_files $sync_module]
set sync_count [find_sync_flops $flop_master $sync_stages]
puts "scan: synchronisers [join $sync_instances {, }], $sync_count stage flops"
if {[llength $sync_instances] == 0 || $sync_count != $sync_stages * [llength $sync_instances]} {
  error "found $sync_count synchroniser stage flops for [llength $sync_instances] synchronisers"
}
foreach name [dict keys $sync_flops] {
  [[ord::get_db_block] findInst $name] setDoNotTouch 1
}

# Fix the nets into the stages as well. Design repair stops with an error
# when a slow net ends at a fixed flop, and these nets are bounded by the
# crossing's maximum delay alone.
foreach name [dict keys $sync_flops] {
  [[[[ord::get_db_block] findInst $name] findITerm D] getNet] setDoNotTouch 1
}
scan_swap $flop_master $scan_master $scan_enable
global_connect

# Global placement
apply_dont_use
global_placement -density $place_density {*}$place_options
progress place "global placement"

# Move the router's bank write registers onto the cell that drives their D.
# The picks and data selects of the result inputs leave them no slack, while
# the paths from them into the banks have the bank's write budget. Placed
# for wire length, the registers sat beside the bank pins, up to 120 um from
# their selects (30 fF, 240 ps of slew at D). On run 31's placement this
# move with design repair and one repair round took the worst input path
# from -74.5 to -48.5 ps (runs record r19).
proc pull_to_driver {pattern} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm D] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "[$inst getName]: no cell drives its D"
    }
    lassign [$driver getLocation] x y
    $inst setLocation $x $y
    incr moved
  }
  return $moved
}
set pulled 0
foreach pattern $bank_write_registers {
  incr pulled [pull_to_driver $pattern]
}
if {$pulled != $bank_write_register_count} {
  error "moved $pulled bank write registers, expected $bank_write_register_count"
}
puts "place: $pulled bank write registers moved onto their D drivers"

# Stitch by location: each clk chain runs through its top segment, then the
# banks in the order that the netlist already connects
set block [ord::get_db_block]
set segments [order_chains [scan_flops $scan_master $chain_clock] $chain_count $chain_band]
set chain_list {}
for {set k 0} {$k < $chain_count} {incr k} {
  set in_port [port_name "scan_in\[$k\]"]
  set head [port_net $in_port]
  set first_bank {}
  foreach iterm [$head getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend first_bank $iterm
    }
  }
  if {[llength $first_bank] != 1} {
    error "$in_port reaches [llength $first_bank] bank scan pins, expected one"
  }
  set tail [connect_chain [lindex $segments $k] $head]
  move_sink [lindex $first_bank 0] $tail
  lappend chain_list $k $chain_clock $in_port [port_name "scan_out\[$k\]"]
}

# The hclk chain holds the fabric side's own flops
set fabric_flops [lindex [order_chains [scan_flops $scan_master $fabric_clock] 1 $chain_band] 0]
set in_port [port_name "scan_in\[$fabric_chain\]"]
set out_port [port_name "scan_out\[$fabric_chain\]"]
set tail [connect_chain $fabric_flops [port_net $in_port]]
move_sink [$block findBTerm $out_port] $tail
lappend chain_list $fabric_chain $fabric_clock $in_port $out_port
write_chain_list $build_dir/scan_chains.txt $chain_list
puts "scan: $chain_count $chain_clock segments of [llength [lindex $segments 0]] to\
  [llength [lindex $segments end]] flops, [llength $fabric_flops] $fabric_clock flops"
estimate_parasitics -placement

# Split the loads of a net into groups of neighbours along the spine, each
# behind its own buffer at the group's centre
proc split_loads {net master size prefix} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend loads [list $x $y $iterm]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  set buffer_master [[ord::get_db] findMaster $master]
  set count 0
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    set name ${prefix}_$count
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach load $group {
      set sink [lindex $load 2]
      $sink disconnect
      $sink connect $out
    }
    incr count
  }
  return $count
}

# Build the scan enable tree in two levels. The swap hangs every scan flop
# on the one port net, and design repair turns such a net into long chains
# of buffers that miss the cycle.
set enable_net [port_net $scan_enable]
set leaves [split_loads $enable_net $scan_tree_master $scan_leaf_loads scan_en_leaf]
set branches [split_loads $enable_net $scan_tree_master $scan_branch_loads scan_en_branch]
puts "scan: $scan_enable tree of $branches branches and $leaves leaves"
global_connect
estimate_parasitics -placement

# Constraints, macros and supplies at global placement
check_constrained
check_macro_places [planned_macros]
check_supply_pins 1

# Give each load of a constant its own tie cell. Synthesis leaves one
# TIELOx1 that drove dc_req_addr[2:0] and the router's pick buffers across
# the die at 2.4 ns of slew in run 16, and repair leaves tie nets alone.
foreach port {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  repair_tie_fanout -separation 0.5 $port
}
global_connect
estimate_parasitics -placement

# Buffer the ports, then repair slew, capacitance and fanout
buffer_ports
repair_design
global_connect
progress place "port buffers and design repair"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
progress place "legal placement"

# Setup repair
source $root/flow/$design/eco.tcl

# Reports and the database
check_supply_pins
set worst [report_stage_timing 3_place]
report_placement_summary 3_place
report_target 3_place $worst $setup_target
save_stage 3_place
report_congestion 3_place
check_spare_layer $reports_dir/3_place_congestion.rpt
save_picture $reports_dir/3_place.png [session_lefs]
