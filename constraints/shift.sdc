source /opt/signoff/sdc.tcl

# CLOCKS
# Both chains shift at 25 MHz.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Shift selects scan data, opens every clock gate and bypasses the reset synchronisers. The resets
# are held inactive while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports est_*]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their own delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# SLEW
# The SRAM views limit address and mask slew to 0.04 ns, which no cell meets. The flow reads a copy
# without that limit, and every net, those pins included, is held to 0.75 ns instead.
set_max_transition 0.75 [current_design]

# SCAN PORTS
# Chains 0 to 7 shift on core_clk and chain 8 on ring_clk.
set core_arrival [at_mean_arrival core_clk]
set ring_arrival [at_mean_arrival ring_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max 16.0 $core_scan_in
set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
set_output_delay {*}$core_arrival -max 16.0 $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
set_input_delay {*}$ring_arrival -max 16.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_arrival -max 16.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[8]}]

# FUNCTIONAL PORTS
# Nothing is carried on the functional ports while the chains shift, and their budgets belong to the
# functional mode. Their paths are only bounded by one shift period and have no hold check.
set functional_inputs [get_ports {in_* ring_in_*}]
set functional_outputs [get_ports {est_* ring_out_*}]
set_max_delay 40.0 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 40.0 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# CORE AND RING CROSSINGS
# No chain crosses between the domains. Functional crossings keep the bound of the functional mode,
# and the asynchronous clocks have no hold relation.
set_max_delay 10.937 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 10.937 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
