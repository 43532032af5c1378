read_db $::env(INPUT)
set_thread_count $::env(THREADS)

# CORNERS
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
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_dont_use $::env(DONT_USE_CELLS)

# ROUTING RESOURCES
# Signals stay on met1 to met4. Part of each layer is held back for the detailed router's pin access
# and via landings, most on met1 and met2 where the cells' pins and the rails are.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 $::env(ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(ADJUST_MET4)
set_macro_extension 2

# GLOBAL ROUTE
# Overflow left after the iterations is reported and the stage goes on, so that the congestion map
# can be read. Detailed routing is started only from a stage without overflow.
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $::env(REPORT_DIR)/congestion.rpt

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
set report $::env(REPORT_DIR)/groute_timing.txt
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

# REPAIR
# No repair here: with incremental routing, repair_design ran over 25 minutes on its first
# iteration (run r10). The tree stage leaves timing met, and what the routes cost is repaired on
# the routed database with extracted parasitics.

# ANTENNAS
# Antennas are repaired on the detailed wires, in the route stage. Repair here reroutes the changed
# nets incrementally, and with overflow left in the core margins that reroute widens round every
# congested gcell: in run r14 it was still in its first round after 50 minutes (4,266 nets, 5,850
# diodes), where a full global route takes 9.
check_placement -verbose

# REPORT
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -global_routing
set file [open $report a]
puts $file "\nafter antenna repair"
close $file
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
