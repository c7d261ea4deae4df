# Timing view helpers

# The kit's transition limit at a corner: the smallest max_transition that
# its cell libraries give a pin. (The SIMPLE libraries' default is 4,000 ps,
# while each of their pins says 320 ps.)
proc kit_transition_limit {corner} {
  set limits {}
  foreach lib [kit_libs $corner] {
    require_file $lib
    if {[string match *.gz $lib]} {
      set text [exec zcat $lib | grep -E {^\s*max_transition\s*:}]
    } else {
      set text [exec grep -E {^\s*max_transition\s*:} $lib]
    }
    set found [regexp -all -inline {max_transition\s*:\s*([0-9.]+)} $text]
    if {[llength $found] == 0} {
      error "no pin max_transition in $lib"
    }
    foreach {line limit} $found {
      lappend limits $limit
    }
  }
  return [lindex [lsort -real $limits] 0]
}

# write_timing_model gives the view's pins no transition limit, so the top
# would drive them at any slew: at run 30's placement, 255 bank pins read up
# to 1,191 ps. Inside the bank each pin meets cells of the kit, so the view
# takes the kit's default limit, in the units that it was written in.
proc add_transition_limit {path limit} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$path is not written in ps"
  }
  if {[regsub {(time_unit\s*:\s*"1ps";\n)} $text "\\1  default_max_transition : $limit;\n" text] != 1} {
    error "no time_unit line in $path"
  }
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}
