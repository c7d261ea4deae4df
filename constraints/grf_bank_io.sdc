# Bank environment and port budgets

# Top-level side of every port
set_load 10 [all_outputs]
set_load 10 [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Views leave the clock ports undriven, because write_timing_model would count
# the driver into every arc.
if {$grf_mode ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The spill-store SRAMs have only a typical view, so they take a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Ports by interface
set read_inputs [get_ports {hold rd_en* rd_idx*}]
set read_outputs [get_ports {rd_data* rd_nat*}]
set write_inputs [get_ports {wr_en* wr_idx* wr_be* wr_data* wr_nat* wr1_fill}]
set owner_inputs [get_ports {own_rd own_idx*}]
set owner_select [get_ports own_out]
set owner_outputs [get_ports own_nat]
set spill_inputs [get_ports {sram_ce sram_we sram_row* sram_refill refill_data*}]
set spill_outputs [get_ports sram_rdata*]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

if {$grf_mode eq "shift"} {
    # Shift: 40% of the period on every port, as at the top
    set inputs [concat $read_inputs $write_inputs $owner_inputs $owner_select $spill_inputs $scan_inputs]
    set outputs [concat $read_outputs $owner_outputs $spill_outputs $scan_outputs]
    set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $inputs
    set_input_delay {*}$core -min 0 $inputs
    set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $outputs
    set_output_delay {*}$core -min 0 $outputs
} else {
    # Read index and hold: R1 and the stall register at the top drive all four
    # banks through the spine, an estimated 360 ps, so 40% is outside.
    set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $read_inputs
    set_input_delay {*}$core -min 0 $read_inputs

    # Read data: R3 here feeds R4 at the top through the bank select and the
    # bypass, an estimated 600 ps with the wire, so 55% is outside.
    set_output_delay {*}$core -max [expr {0.55 * $clk_period}] $read_outputs
    set_output_delay {*}$core -min 0 $read_outputs

    # Write ports: the router registers each bank's two write ports, and the
    # top merges fills and debug writes behind them, an estimated 300 ps with
    # the wire, so 30% is outside.
    set_input_delay {*}$core -max [expr {0.30 * $clk_period}] $write_inputs
    set_input_delay {*}$core -min 0 $write_inputs

    # Owner reads: RSE and debug registers through one select at the top, 40%.
    set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $owner_inputs
    set_input_delay {*}$core -min 0 $owner_inputs
    set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $owner_outputs
    set_output_delay {*}$core -min 0 $owner_outputs

    # own_out ends at a register here, as the other owner inputs do.
    set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $owner_select
    set_input_delay {*}$core -min 0 $owner_select

    # Spill store: RSE registers drive the SRAM controls and refill data, and an
    # RSE register takes the read data after the four-bank select, 40% each way.
    set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $spill_inputs
    set_input_delay {*}$core -min 0 $spill_inputs
    set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $spill_outputs
    set_output_delay {*}$core -min 0 $spill_outputs

    # Scan: chains run from bank to bank through the top, 40% each way. The
    # scan enable changes only between modes, with the clock stopped, so
    # placement times it from the clk edge alone: at 40% its func-period path
    # into the clock gates' test pins, which no sign-off mode has, drove repair.
    set_input_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports scan_in*]
    set_input_delay {*}$core -min 0 $scan_inputs
    if {$grf_mode eq "flow"} {
        set_input_delay {*}$core -max 0 [get_ports scan_en]
    } else {
        set_input_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports scan_en]
    }
    set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $scan_outputs
    set_output_delay {*}$core -min 0 $scan_outputs
}
