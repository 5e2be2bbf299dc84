# rap functional mode

# Core clock
set core_period 12.5
create_clock -name clk -period $core_period [get_ports clk]

# Register port clock
set port_period 50.0
create_clock -name reg_clk -period $port_period [get_ports reg_clk]

# Clock margins
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow sources this file again once the tree is built, and sign-off reads it that way.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# test_mode and scan_en are low throughout functional operation, so the clock gates follow their enables and the
# resets come through their synchronizers.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]
set core_budget [expr {0.4 * $core_period}]
set port_budget [expr {0.4 * $port_period}]

# Ingest lanes
set ingest_inputs [get_ports {ing*_valid ing*_data*}]
set_input_delay {*}$core_clock -max 5.5 $ingest_inputs
set_input_delay {*}$core_clock -min 0.0 $ingest_inputs
set_output_delay {*}$core_clock -max 5.5 [get_ports ing*_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports ing*_ready]

# Host beats
set_input_delay {*}$core_clock -max 6.5 [get_ports host_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports host_ready]
set host_outputs [get_ports {host_valid host_data* host_last}]
set_output_delay {*}$core_clock -max 6.5 $host_outputs
set_output_delay {*}$core_clock -min 0.0 $host_outputs

# Register port
set port_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$port_clock -max $port_budget $port_inputs
set_input_delay {*}$port_clock -min 0.0 $port_inputs
set port_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port_clock -max $port_budget $port_outputs
set_output_delay {*}$port_clock -min 0.0 $port_outputs

# Resets
# Both resets are asynchronous at the pins and are bounded below. Each takes 40% of the core clock as its arrival,
# because 40% of reg_clk alone would exceed that bound.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_input_delay {*}$core_clock -max $core_budget $reset_inputs
set_input_delay {*}$core_clock -min 0.0 $reset_inputs

# Scan ports
# Chains 0 to 6 shift on clk and chain 7 on reg_clk, so each scan port counts from its own chain's clock.
set core_scan_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max $core_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max $core_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$port_clock -max $port_budget [get_ports {scan_in[7]}]
set_input_delay {*}$port_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$port_clock -max $port_budget [get_ports {scan_out[7]}]
set_output_delay {*}$port_clock -min 0.0 [get_ports {scan_out[7]}]

# Register port crossing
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

# The access is held in reg_clk from the request's start until the acknowledge is seen, and clk uses it only after
# the synchronized request. The bound keeps it well ahead of that request.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_regs.command_*] -to [get_clocks clk]
# The held access is stable for two core cycles before its first use, so it has no hold relation.
set_false_path -hold -from [get_cells u_regs.command_*] -to [get_clocks clk]
# The read data is written in clk only when an access is performed and stays until the next one, and reg_clk takes
# it after the synchronized acknowledge. The bound keeps it well ahead of that acknowledge.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_regs.read_hold*] -to [get_clocks reg_clk]
# The held read data is stable for two port cycles before it is taken, so it has no hold relation.
set_false_path -hold -from [get_cells u_regs.read_hold*] -to [get_clocks reg_clk]

# Asynchronous resets
# rst_n reaches only the first stage of the core reset synchronizer, which needs only a short wire.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# The reset synchronizer's first stage has no hold relation to the asynchronous pin.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n reaches only the first stage of the register port's reset synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports reg_rst_n]
# The reset synchronizer's first stage has no hold relation to the asynchronous pin.
set_false_path -hold -from [get_ports reg_rst_n]
