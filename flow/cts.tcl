read_db $::env(INPUT)
set_thread_count $::env(THREADS)

# CORNERS
# Setup is repaired at the slow corner and hold at both. The SRAMs have a typical view only, which
# stands in at both corners with the SDC's derate.
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(MACRO_LIBS_FAST) {
  read_liberty -corner fast $lib
}
source $::env(RC_SLOW)
source $::env(RC_FAST)
read_sdc $::env(SDC)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# LEGALISATION OF THE SPARES
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# CLOCK TREE
# One tree from each root buffer. The order selector's registers and ECO 1's spare flops hang on
# ungated core_clk leaves. The clock gate copies are sinks of the same tree and drive their few
# registers directly, so their nets are left out of the list and get no tree of their own.
clock_tree_synthesis -clk_nets {core_clk_root ring_clk_root} -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# The macro tree's delay buffers are dropped near the clock pin, among the north banks, and may need
# to move a long way to a row.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1500 800}
write_db $::env(TREE_OUTPUT)

# CONSTRAINTS WITH THE TREE
# The port budgets count from the tree's mean arrival, so the SDC is read again once the tree is in.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

set report $::env(REPORT_DIR)/cts_timing.txt
report_clock_skew -digits 3 > $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

# TIMING REPAIR
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.10
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# REPORT
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
set file [open $report a]
puts $file "\nafter repair"
close $file
report_clock_skew -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout slew cap} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db $::env(OUTPUT)
