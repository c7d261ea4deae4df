# Bank floorplan

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_kit $corners
require_file $netlist
read_verilog $netlist
link_design $design
read_constraints $sdc

# Size the core from the netlist
lassign [cell_areas] cell_area macro_area
set core_height [snap_up [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect)}] $height_step]
set core_width [expr {$aspect * $core_height}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $start_utilization}]]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
odb::dbDoubleProperty_create $block start_utilization $start_utilization

# Place the macros flush with the top corners of the outline, pins facing the
# centre. They reach past the core, where place_macro refuses them, so odb sets them.
dict for {name place} [planned_macros] {
  lassign $place x y orientation
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}
set ram_master_db [[ord::get_db] findMaster $ram_master]
set ram_width [dbu_to_um [$ram_master_db getWidth]]
set ram_y [expr {$die_height - [dbu_to_um [$ram_master_db getHeight]]}]

# Widen the side halo so that the cut rows start on a site
set ram_reach [expr {$ram_width - $margin_x}]
set ram_halo_x [expr {[snap_up [expr {$ram_reach + $ram_halo_x}] $site_width] - $ram_reach}]

# Leave room for hold buffers beside the macro pins
set strip_y0 [expr {$ram_y - $ram_halo_y}]
set strip_y1 [expr {$margin_y + $core_height}]
set west_edge [expr {$ram_width + $ram_halo_x}]
set east_edge [expr {$die_width - $ram_width - $ram_halo_x}]
create_blockage -soft -region [list $west_edge $strip_y0 [expr {$west_edge + $ram_buffer_strip}] $strip_y1]
create_blockage -soft -region [list [expr {$east_edge - $ram_buffer_strip}] $strip_y0 $east_edge $strip_y1]

# Cut the rows around the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $ram_halo_x -halo_width_y $ram_halo_y

# Order the pins by bit along the south edge, the rest in the middle
set slices [bit_slices $slice_buses $nat_ports $data_width]
set middle [centre [other_ports [concat {*}$slices]] $clock_port]
set slice_pitch [place_sliced_pins $slices [expr {$data_width / 2 + 1}] $middle $pin_edge $pin_layer \
  $pin_margin [expr {$die_width - $pin_margin}] $pin_group_pitch $pin_group_gap]
puts [format "floorplan: %d bit slices %.2f um apart, %d pins in the middle" \
  [llength $slices] $slice_pitch [llength $middle]]

# Reserve M6 bands for the top
set band_layer [[$block getTech] findLayer $top_routing_layer]
set bands [m6_bands $margin_y $core_height $band_count $band_share]
foreach band $bands {
  lassign $band y0 y1
  odb::dbObstruction_create $block $band_layer 0 [um $y0] [um $die_width] [um $y1]
}

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $m5_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Two M6 strap pairs between each two bands, at the quarter points of the gap
set band_period [expr {$core_height / $band_count}]
set gap [expr {$band_period - ([lindex $bands 0 1] - [lindex $bands 0 0])}]
set pair [expr {2 * $m6_width + $m6_spacing}]
foreach offset [list [expr {$gap / 4 - $pair / 2}] [expr {$band_period - $gap / 4 - $pair / 2}]] {
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $band_period -offset [snap_down $offset 0.016]
}

define_pdn_grid -name rams -macro -cells $ram_master -voltage_domains CORE \
  -halo [list $ram_halo_x $ram_halo_y $ram_halo_x $ram_halo_y]
add_pdn_connect -grid rams -layers {M4 M5}
pdngen

check_supply_pins
save_stage 2_floorplan
