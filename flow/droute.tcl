read_db $::env(INPUT)
set_thread_count $::env(THREADS)
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# DECAP AND FILL
# Gaps are filled before detailed routing, so that the router sees every cell it must keep clear of.
# The largest decaps go first, and plain fill closes what is left.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORT_DIR)/route_drc_first.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

write_db $::env(OUTPUT)
