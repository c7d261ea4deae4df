# Bank threshold-voltage swaps on the routed database

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_kit $corners
read_db $build_dir/5_eco.odb
set block [ord::get_db_block]

# Extract the routed wires in a session of their own, since extraction drops
# the router's patches from the database it runs in, and time them
set spef $build_dir/5_swap.spef
exec env PNR_EXTRACT_DB=$build_dir/5_eco.odb PNR_EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
  $root/flow/grf_bank/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef
}
file delete $spef

proc report_slacks {label} {
  foreach corner $::corners {
    lassign [corner_slacks $corner] setup tns hold
    progress swap [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner $setup $tns $hold]
  }
}

# The flavours share one layout for each cell, so a swap changes no pin and
# no wire, and the route stays as it is
proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

proc swap_flavour {inst flavour} {
  set master [[$inst getMaster] getName]
  regsub {_(R|L|SL)$} $master "_$flavour" target
  set cell [get_lib_cells -quiet $target]
  if {$cell eq ""} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [lindex $cell 0]
  return 1
}

# Data-path instances of timing paths, ports and clock network left out. They
# are all read before any swap, since a swap invalidates the other paths.
proc path_cells {path_ends} {
  set insts {}
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[sta::is_clock_src $pin] || [catch {sta::sta_to_db_pin $pin} iterm] || $iterm in {"" NULL}} {
        continue
      }
      set inst [$iterm getInst]
      dict set insts [$inst getName] $inst
    }
  }
  return [dict values $insts]
}

report_slacks "before the swaps"
set swapped 0

# Setup: faster flavour on every cell of the failing paths at the slow corner
set faster {R L L SL}
for {set round 0} {$round < 8} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
  set failing [llength $paths]
  set insts [path_cells $paths]
  set count 0
  foreach inst $insts {
    set flavour [flavour_of [[$inst getMaster] getName]]
    if {$flavour ne "" && $flavour ne "SL" && ![string match SDFH* [[$inst getMaster] getName]]} {
      incr count [swap_flavour $inst [dict get $faster $flavour]]
    }
  }
  progress swap "setup round $round: $failing failing endpoints, $count cells swapped"
  incr swapped $count
  if {$count == 0} {
    break
  }
}

# Worst transition on the nets that an instance drives
proc driven_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
      if {$pin ne "" && $pin ne "NULL"} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

# Hold: slower flavour on cells of the failing paths at the fast corner
# while their own setup slack stays above a margin. A slower flavour raises
# a driver's transition by up to about a third, so drivers already near the
# 320 ps limit of the kit's Liberty keep their flavour.
set slower {SL L L R}
set setup_margin 30.0
set hold_slew_ceiling 220.0
set hold_swapped {}
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0]
  set failing [llength $paths]
  set insts [path_cells $paths]
  set count 0
  foreach inst $insts {
    set flavour [flavour_of [[$inst getMaster] getName]]
    if {$flavour eq "" || $flavour eq "R"} {
      continue
    }
    set worst 1e30
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        set worst [expr {min($worst, [get_property $pin slack_max])}]
      }
    }
    if {$worst > $setup_margin && [driven_slew $inst] < $hold_slew_ceiling} {
      if {![dict exists $hold_swapped [$inst getName]]} {
        dict set hold_swapped [$inst getName] $flavour
      }
      incr count [swap_flavour $inst [dict get $slower $flavour]]
    }
  }
  progress swap "hold round $round: $failing failing endpoints, $count cells swapped"
  incr swapped $count
  if {$count == 0} {
    break
  }
}

# Undo the hold swaps that leave a transition within 20 ps of the limit.
# After run 11's swaps sign-off found two pins at 347 ps, and margins at
# global route had not kept them off the limit.
set slew_guard 300.0
set restored 0
progress swap "slew limit misses after the hold swaps: [sta::max_slew_violation_count]"
dict for {name flavour} $hold_swapped {
  set inst [$block findInst $name]
  if {[driven_slew $inst] > $slew_guard} {
    incr restored [swap_flavour $inst $flavour]
  }
}
progress swap "slew guard: $restored hold swaps undone, [sta::max_slew_violation_count] slew limit misses left"

report_slacks "after $swapped swaps"
set share [flavour_share $slvt_flavour]
progress swap [format "%s share %.1f%% of cells" $slvt_flavour [expr {100 * $share}]]
if {$share > $slvt_limit} {
  error [format "%s share %.1f%% is over %.0f%%" $slvt_flavour [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}
report_stage_timing 5_swap
report_placement_summary 5_swap
save_stage 5_swap
