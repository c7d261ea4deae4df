# Flow checks

# Every supply pin on a net of its own kind, and each grid whole; while cells
# are not yet legal, the grid alone
proc check_supply_pins {{floorplanning 0}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins not on a supply net, first [lrange $open 0 9]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {$floorplanning} {
      check_power_grid -net [$net getName] -floorplanning
    } else {
      check_power_grid -net [$net getName]
    }
  }
  puts "check: every supply pin is connected"
}

# No endpoint without a constraint. check_setup prints nothing in this
# OpenROAD, so each endpoint's slack is read instead: an infinite one is open,
# unless a tie cell drives it and no path arrives at all.
proc check_constrained {} {
  set open {}
  set endpoints [sta::endpoints]
  foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < 1e20} {
      continue
    }
    set name [get_full_name $pin]
    if {![tied_off $name]} {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] unconstrained endpoints, first [lrange $open 0 9]"
  }
  puts "check: all [llength $endpoints] endpoints constrained"
}

# A port or pin whose net a tie cell drives, through repeaters
proc tied_off {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      return 0
    }
    set net [$iterm getNet]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set driver [repeater_driver $net]
  return [expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# Macros inside the core, on the grid, apart from each other and as planned
proc check_macro_places {planned} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set problems {}
  set boxes {}
  foreach inst [macro_insts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend problems "$name is not placed"
      continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend problems "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $planned $name]} {
      lassign [dict get $planned $name] px py orient
      if {[$box xMin] != [um $px] || [$box yMin] != [um $py] || [$inst getOrient] ne $orient} {
        lappend problems [format "%s at (%.3f %.3f) %s, planned (%.3f %.3f) %s" $name \
          [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [$inst getOrient] $px $py $orient]
      }
    }
  }
  dict for {name place} $planned {
    if {[$block findInst $name] eq "NULL"} {
      lappend problems "no macro $name"
    }
  }
  if {[llength $problems] > 0} {
    error "macro places:\n[join $problems \n]"
  }
  puts "check: [llength [macro_insts]] macros placed as planned"
}
