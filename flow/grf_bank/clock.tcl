# Bank clock tree

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_kit $corners
read_db $build_dir/3_place.odb
read_constraints $sdc
routing_settings

# Tree settings: M5 clock wires and strong buffers of the flops' flavour
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set cluster_size 20
set cluster_diameter 40

# The tree builder would give the SRAMs a macro tree clocked well ahead of the
# flops: take their clock pins off now and hang them on the register tree after
set detached [detach_clock_pins $ram_master clk]

# Build the tree; the default non-default rule stops later repair (ODB-0445)
apply_dont_use $slvt_flavour
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -apply_ndr none -repair_clock_nets
hang_on_register_tree $detached $scan_master
global_connect
detailed_placement

# Time with the tree: the SDC's budgets follow the built tree
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup, then hold with margin for the SRAM inputs and the shift paths
repair_setup_round $slvt_flavour $slvt_limit
apply_dont_use $slvt_flavour
repair_timing -hold -hold_margin 10 -max_utilization 90
global_connect
detailed_placement
estimate_parasitics -placement

check_supply_pins
report_stage_timing 4_cts
report_placement_summary 4_cts
save_stage 4_cts
