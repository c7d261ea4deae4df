# Register file environment and port budgets

# Load and drive every port
set_load 10 [all_outputs]
set_load 10 [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Views leave the clock ports undriven, because write_timing_model would count
# the driver into every arc.
if {$grf_mode ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
}

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The NaT-store SRAMs have only a typical view, so they take a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x21]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x21]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Group ports by clock and interface
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_inputs [concat [get_ports {rd_* wb_valid* wb_num* wb_be* wb_data* wb_nat* rse_cmd_valid rse_cmd_op* rse_cmd_count* rse_cmd_addr* rst_n dc_req_ready dc_rsp_valid dc_rsp_rdata*}] $core_scan_in]
set predicates [get_ports wb_pred*]
set core_outputs [concat [get_ports {op_* stall rse_cmd_ready}] $core_scan_out]
set cache_outputs [get_ports {dc_req_valid dc_req_write dc_req_addr* dc_req_wdata* dc_rsp_ready}]
set fabric_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready scan_in[8]}]
set fabric_outputs [get_ports {hrdata* hreadyout hresp scan_out[8]}]

if {$grf_mode eq "shift"} {
    # Shift: 40% of the period on every port
    # Scan enable reaches only the banks' pins once the scan flops' SE pins
    # are held, so it is timed from clk alone.
    set_input_delay {*}$core -max [expr {0.40 * $clk_period}] [concat $core_inputs $predicates [get_ports scan_en]]
    set_input_delay {*}$core -min 0 [concat $core_inputs $predicates [get_ports scan_en]]
    set_output_delay {*}$core -max [expr {0.40 * $clk_period}] [concat $core_outputs $cache_outputs]
    set_output_delay {*}$core -min 0 [concat $core_outputs $cache_outputs]
    set_input_delay {*}$fabric -max [expr {0.40 * $hclk_period}] $fabric_inputs
    set_input_delay {*}$fabric -min 0 $fabric_inputs
    set_output_delay {*}$fabric -max [expr {0.40 * $hclk_period}] $fabric_outputs
    set_output_delay {*}$fabric -min 0 $fabric_outputs
} else {
    # Register numbers, results, RSE commands, reset, cache responses, scan
    set_input_delay {*}$core -max 500 $core_inputs
    set_input_delay {*}$core -min 0 $core_inputs

    # Predicates arrive late
    set_input_delay {*}$core -max 445 $predicates
    set_input_delay {*}$core -min 0 $predicates

    # Scan enable reaches registers of both clocks
    if {$grf_mode eq "flow"} {
        # Scan enable changes only between modes, with the clocks stopped,
        # so placement times it from the clk edge alone. Launched from hclk
        # it would also fall under the 1 ns crossing bound into the banks.
        set_input_delay {*}$core -max 0 [get_ports scan_en]
        set_input_delay {*}$core -min 0 [get_ports scan_en]
    } else {
        set_input_delay {*}$core -max 500 [get_ports scan_en]
        set_input_delay {*}$core -min 0 [get_ports scan_en]
        set_input_delay {*}$fabric -max 1000 -add_delay [get_ports scan_en]
        set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
    }

    # Operands, stall, RSE ready, scan
    set_output_delay {*}$core -max 555 $core_outputs
    set_output_delay {*}$core -min 0 $core_outputs

    # Cache requests
    set_output_delay {*}$core -max 390 $cache_outputs
    set_output_delay {*}$core -min 0 $cache_outputs

    # AHB-Lite slave and the hclk scan chain
    set_input_delay {*}$fabric -max 1000 $fabric_inputs
    set_input_delay {*}$fabric -min 0 $fabric_inputs
    set_output_delay {*}$fabric -max 1000 $fabric_outputs
    set_output_delay {*}$fabric -min 0 $fabric_outputs
}
