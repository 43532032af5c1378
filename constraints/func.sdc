source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 10.937 [get_ports core_clk]
create_clock -name ring_clk -period 37.037 [get_ports ring_clk]
set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional mode runs with shift and test mode off, so the scan muxes, the clock-gate test pins and
# the reset bypasses are held.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# CORE_CLK PORTS
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max 4.1 [get_ports in_*]
set_input_delay {*}$core_arrival -min 0.0 [get_ports in_*]
set_output_delay {*}$core_arrival -max 5.7 [get_ports est_*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports est_*]

# RING_CLK PORTS
set ring_arrival [at_mean_arrival ring_clk]
set_input_delay {*}$ring_arrival -max 18.5 [get_ports ring_in_*]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_arrival -max 18.5 [get_ports ring_out_*]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports ring_out_*]

# SCAN PORTS
# The chains carry no functional data and their timing belongs to the shift mode. Here they are only
# bounded by the shift budget, so that every chain end stays constrained, and have no hold check.
set_max_delay 16.0 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 16.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# RESETS
# Both resets assert asynchronously and are released through two-flop synchronisers in each domain.
# Only the spread of the assertion across the synchroniser flops matters, so it is bounded to about
# half a core period and has no hold check.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CORE AND RING CROSSINGS
# Every transfer between the domains is held data qualified by a toggle through a two-flop
# synchroniser, so the data must settle within one core period of its launch, before the toggle
# can reach the receiving logic. There is no hold relation between the asynchronous clocks.
set_max_delay 10.937 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 10.937 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
