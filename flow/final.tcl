# Fill, extraction and final timing of a routed level

set block [ord::get_db_block]

# Fill every gap in the rows. Decap cells are left out, since after routing
# they can break spacing to the wires.
set fill_masters {}
foreach flavour $flavours {
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supply_pins

# Cut counts of each via layer, signal and supply wiring, for the GDS check
proc add_via_cuts {counts_name via} {
  upvar $counts_name counts
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      dict incr counts [$layer getName]
    }
  }
}

set cuts {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        add_via_cuts cuts [$decoder getTechVia]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        add_via_cuts cuts [$decoder getVia]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        add_via_cuts cuts $via
      }
    }
  }
}
set file [open $reports_dir/6_final_vias.rpt w]
foreach layer [lsort [dict keys $cuts]] {
  puts $file "$layer [dict get $cuts $layer]"
}
close $file
puts "final: via cuts $cuts"

# Database, DEF and netlist; extraction below drops the router's patches, so they come first
save_stage 6_final
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build_dir/6_final.def
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $build_dir/6_final.v
progress final "database, DEF and netlist written"
save_picture $reports_dir/6_final.png [session_lefs]

# Extract with the platform's rules. They hold a single RC set, so both
# corners' files carry the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $build_dir/6_final_$corner.spef
}
progress final "parasitics extracted"

# Final timing, each corner with its own SPEF. The SDC is read after the
# SPEF, so that its budgets count from the extracted clock arrival, and the
# SPEF once more after it, since the SDC's port loads are timed wrongly until then.
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
report_stage_timing 6_final
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fill
  }
}
set file [open $reports_dir/6_final_summary.rpt a]
puts $file "6_final fill cells $fill"
puts $file "6_final slew and capacitance misses $misses"
close $file
puts "6_final fill cells $fill"
puts "6_final slew and capacitance misses $misses"
