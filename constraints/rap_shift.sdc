# rap scan shift mode

# Shift clocks
# The tester shifts both domains at 25 MHz, and no chain crosses between them.
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

# Clock margins
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow sources this file again once the tree is built, and sign-off reads it that way.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Shift runs in test mode, so every clock gate is open and the reset pins drive the clears directly.
set_case_analysis 1 [get_ports test_mode]
# The scan enable is high for the whole shift, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {ing*_ready reg_ack reg_rdata* scan_out*}]
set_load 0.020 [get_ports {host_valid host_data* host_last}]

# The SRAM views limit address and mask slew to 0.04 ns, which no cell meets, so those pins are held to this limit.
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays get twice the derate.
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets
# Every port has 40% of the shift period, counted from its own domain's mean clock arrival once the tree is built.
# The tester drives the resets with the other pins, so in this mode they are timed as ordinary inputs.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]
set shift_budget [expr {0.4 * $shift_period}]

# Core clock domain
set core_inputs [get_ports {rst_n test_mode scan_en ing*_valid ing*_data* host_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max $shift_budget $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set core_outputs [get_ports {ing*_ready host_valid host_data* host_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max $shift_budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Register port domain and chain 7
set port_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in[7]}]
set_input_delay {*}$port_clock -max $shift_budget $port_inputs
set_input_delay {*}$port_clock -min 0.0 $port_inputs
set port_outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]
set_output_delay {*}$port_clock -max $shift_budget $port_outputs
set_output_delay {*}$port_clock -min 0.0 $port_outputs

# Register port crossing
# No chain crosses between the clocks, but the functional crossing paths still stand in the netlist, so they keep
# their functional bounds.
set crossing_bound 12.5
set synchronizer_inputs [get_pins *u_sync_*.stage1*/D]

# The request reaches clk as a level through a two-flop synchronizer, whose first stage needs only a short wire.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to $synchronizer_inputs
# A synchronizer's first stage has no hold relation to the other clock.
set_false_path -hold -from [get_clocks reg_clk] -to $synchronizer_inputs
# The acknowledge returns to reg_clk as a level through a two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $synchronizer_inputs
# A synchronizer's first stage has no hold relation to the other clock.
set_false_path -hold -from [get_clocks clk] -to $synchronizer_inputs

# The access held in reg_clk is used in clk only after the synchronized request.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_regs.command_*] -to [get_clocks clk]
# The held access is stable for two core cycles before its first use, so it has no hold relation.
set_false_path -hold -from [get_cells u_regs.command_*] -to [get_clocks clk]
# The read data held in clk is taken in reg_clk only after the synchronized acknowledge.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_regs.read_hold*] -to [get_clocks reg_clk]
# The held read data is stable for two port cycles before it is taken, so it has no hold relation.
set_false_path -hold -from [get_cells u_regs.read_hold*] -to [get_clocks reg_clk]
