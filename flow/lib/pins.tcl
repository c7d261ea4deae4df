# Pin placement

# Track coordinates of a layer across the edge: x for a horizontal edge, y for a vertical one
proc edge_tracks {layer_name edge} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no tracks on $layer_name"
  }
  if {$edge in {bottom top}} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# Place pins in order at the free tracks nearest to the given positions
# (microns); tracks stay taken across calls, so groups never share one
set ::used_tracks {}

proc place_pins_at {pins positions edge layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tracks [edge_tracks $layer $edge]
  set layer_width [dbu_to_um [[[$block getTech] findLayer $layer] getWidth]]
  set length 0.24
  if {$edge in {bottom top}} {
    set size [list $layer_width $length]
  } else {
    set size [list $length $layer_width]
  }
  foreach pin $pins position $positions {
    set pin [port_name $pin]
    set index [nearest_track $tracks [um $position]]
    while {[dict exists $::used_tracks "$edge $layer $index"]} {
      incr index
    }
    if {$index >= [llength $tracks]} {
      error "no free $layer track for $pin"
    }
    dict set ::used_tracks "$edge $layer $index" 1
    set along [dbu_to_um [lindex $tracks $index]]
    switch $edge {
      bottom {set location [list $along [dbu_to_um [$die yMin]]]}
      top {set location [list $along [dbu_to_um [$die yMax]]]}
      left {set location [list [dbu_to_um [$die xMin]] $along]}
      right {set location [list [dbu_to_um [$die xMax]] $along]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
}

proc nearest_track {tracks position} {
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] < $position} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  return $low
}

# Spread pins evenly over a stretch of an edge
proc spread_pins {pins edge layer from to} {
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {$from + ($i + 0.5) * $step}]
  }
  place_pins_at $pins $positions $edge $layer
}

# Bit slices along an edge with a group of other pins in a gap at the split:
# slices before the split lie on the low side, the rest on the high side
proc place_sliced_pins {slices split middle edge layer from to group_pitch gap} {
  set group_width [expr {[llength $middle] * $group_pitch}]
  set slice_pitch [expr {($to - $from - $group_width - 2 * $gap) / [llength $slices]}]
  set index 0
  foreach slice $slices {
    set start [expr {$from + $index * $slice_pitch}]
    if {$index >= $split} {
      set start [expr {$start + $group_width + 2 * $gap}]
    }
    spread_pins $slice $edge $layer $start [expr {$start + $slice_pitch}]
    incr index
  }
  set group_start [expr {$from + $split * $slice_pitch + $gap}]
  spread_pins $middle $edge $layer $group_start [expr {$group_start + $group_width}]
  return $slice_pitch
}

# Bits of a flattened bus: element i, bit b of words of the given width
proc bus_bits {bus words width bit} {
  set names {}
  for {set i 0} {$i < $words} {incr i} {
    lappend names "$bus\[[expr {$i * $width + $bit}]\]"
  }
  return $names
}

# Name of a port as the database holds it: a bus bit from an escaped
# Verilog name keeps its brackets escaped
proc port_name {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    if {[$block findBTerm $candidate] ne "NULL"} {
      return $candidate
    }
  }
  error "no port $name"
}

# Port names, or the bits of a bus, that exist in the block
proc port_or_bits {name count} {
  set block [ord::get_db_block]
  if {$count == 1 && ![catch {port_name $name} found]} {
    return [list $found]
  }
  set names {}
  for {set i 0} {$i < $count} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Signal ports not named in the given list, in dictionary order
proc other_ports {placed} {
  set placed_set {}
  foreach name $placed {
    dict set placed_set [port_name $name] 1
  }
  set others {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [dict exists $placed_set $name]} {
      continue
    }
    lappend others $name
  }
  return [lsort -dictionary $others]
}

# Pins of each bit slice in their order along the edge: the low half of the
# bits, the NaT slice next to the middle, then the high half
proc bit_slices {buses nat width} {
  set slices {}
  for {set bit 0} {$bit < $width} {incr bit} {
    if {$bit == $width / 2} {
      set slice {}
      foreach {name count} $nat {
        lappend slice {*}[port_or_bits $name $count]
      }
      lappend slices $slice
    }
    set slice {}
    foreach {bus words} $buses {
      lappend slice {*}[bus_bits $bus $words $width $bit]
    }
    lappend slices $slice
  }
  return $slices
}

# Ports whose names start with one of the prefixes, in dictionary order
proc ports_with_prefix {prefixes} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# A list with one name moved to its middle
proc centre {names name} {
  set names [lsearch -all -inline -not -exact $names $name]
  return [linsert $names [expr {[llength $names] / 2}] $name]
}
