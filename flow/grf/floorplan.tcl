# Top floorplan

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_kit $corners
require_file $netlist
read_verilog $netlist
link_design $design
read_top_constraints $sdc

# Size the die from the bank outline
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [dbu_to_um [$bank getWidth]]
set bank_height [dbu_to_um [$bank getHeight]]
set die_width [snap_up [expr {2 * $bank_width + 3 * $channel}] $macro_grid]
set die_height [snap_up [expr {2 * $bank_height + $spine_height + 2 * $edge_margin}] $row_height]
set core_x0 [snap_up 0.5 $site_width]
set core_x1 [snap_down [expr {$die_width - 0.5}] $site_width]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 0.54 $core_x1 [expr {$die_height - 0.54}]]
source $platform_dir/openRoad/make_tracks.tcl

# Keep the rows of the spine only: the channels are narrower than a tap
# needs and carry routing alone
lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
set block [ord::get_db_block]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [um $spine_y0] || [$box yMax] > [um $spine_y1]} {
    odb::dbRow_destroy $row
  }
}
lassign [cell_areas] cell_area macro_area
set spine_area [expr {($spine_x1 - $spine_x0) * ($spine_y1 - $spine_y0)}]
puts [format "floorplan: die %.2f x %.2f um, spine rows %.2f um high, cells %.1f um2, spine utilization %.1f%%" \
  $die_width $die_height [expr {$spine_y1 - $spine_y0}] $cell_area [expr {100 * $cell_area / $spine_area}]]

# Place the banks and the NaT SRAMs
dict for {name place} [planned_macros] {
  lassign $place x y orientation
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

# Cut the rows around the SRAMs and add taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $nat_halo -halo_width_y $nat_halo

# North edge: issue and scan, the clock in the middle
set north [centre [ports_with_prefix [concat $north_ports [list $clock_port]]] $clock_port]
spread_pins $north top $vertical_pin_layer $pin_margin [expr {$die_width - $pin_margin}]

# South edge: results and operands under their slices, the rest in the middle
set slices [bit_slices $slice_buses $nat_ports $data_width]
set middle [ports_with_prefix $south_group]
set slice_pitch [place_sliced_pins $slices [expr {$data_width / 2 + 1}] $middle bottom \
  $vertical_pin_layer $pin_margin [expr {$die_width - $pin_margin}] $pin_group_pitch $pin_group_gap]

# East edge: cache link and AHB beside the spine
set east [ports_with_prefix $east_ports]
spread_pins $east right $horizontal_pin_layer $spine_y0 $spine_y1
set placed [concat $north {*}$slices $middle $east]
set left [other_ports $placed]
if {[llength $left] > 0} {
  error "ports with no side: $left"
}
puts [format "floorplan: %d north, %d south in %d slices %.2f um apart, %d east" \
  [llength $north] [expr {[llength [concat {*}$slices]] + [llength $middle]}] [llength $slices] \
  $slice_pitch [llength $east]]

# Power grid
routing_settings
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre an M7 pair on the NaT SRAMs' column, because their own grid's M6
# stripes reach no other strap. Put its left edge half way between two
# tracks, which leaves the same clearance to the nearest free track on both
# sides.
set nat_ram [lindex [macro_insts $nat_master] 0]
set nat_x [lindex [dict get [planned_macros] [$nat_ram getName]] 0]
set nat_width [dbu_to_um [[$nat_ram getMaster] getWidth]]
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set m7_left [expr {$nat_x + ($nat_width - $m7_pair) / 2}]
set m7_phase [expr {$m7_track_offset + $m7_track_pitch / 2}]
set m7_left [expr {$m7_phase + $m7_track_pitch * round(($m7_left - $m7_phase) / $m7_track_pitch)}]
set core_y0 [dbu_to_um [[$block getCoreArea] yMin]]

# pdngen's offset places the first strap's centre, not its edge (the first
# trial came out 0.272 um to the left)
set m7_offset [expr {fmod($m7_left + $m7_width / 2 - $core_x0, $m7_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3

# M6 straps in the spine only, clear of the banks' reserved bands
set m6_offset [expr {$spine_y0 - $core_y0 + 1.0}]
set m6_count [expr {int(($spine_y1 - $spine_y0 - 2.0) / $m6_pitch) + 1}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $m6_offset -number_of_straps $m6_count
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [format %.3f $m7_offset]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# Banks: the M7 straps join their M6 supply pins
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]

define_pdn_grid -name rams -macro -cells $nat_master -voltage_domains CORE \
  -halo [list $nat_halo $nat_halo $nat_halo $nat_halo]
add_pdn_stripe -grid rams -layer M5 -width $m5_width -spacing $m5_spacing -pitch $nat_m5_pitch -offset 0.3
add_pdn_stripe -grid rams -layer M6 -width $m6_width -spacing $m6_spacing -pitch $nat_m6_pitch -offset 0.5
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
pdngen

check_supply_pins 1

# Check the left edge of each M7 pair against the tracks
set edges {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend edges [$box xMin]
      }
    }
  }
}
set pairs {}
foreach edge [lsort -integer -unique $edges] {
  if {[llength $pairs] == 0 || $edge - [lindex $pairs end] > [um $m7_pair]} {
    lappend pairs $edge
  }
}
if {[llength $pairs] == 0} {
  error "no M7 straps"
}
set edges $pairs
set track [um $m7_track_pitch]
foreach edge $edges {
  if {($edge - [um $m7_phase]) % $track != 0} {
    error "M7 strap edge at [dbu_to_um $edge] um is off the track grid"
  }
}
if {[lsearch -exact $edges [um $m7_left]] < 0} {
  error "no M7 pair at [format %.3f $m7_left] um over the NaT SRAMs"
}
puts [format "floorplan: %d M7 pairs, %.3f um apart, left edges half way between tracks" [llength $edges] $m7_pitch]
save_stage 2_floorplan
