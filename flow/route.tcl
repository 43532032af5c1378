read_db $::env(INPUT)
set_thread_count $::env(THREADS)
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ANTENNAS
# The margin covers later reroutes. Each diode adds little to the allowed ratio (0.43 um2 of
# diffusion, about 170 on the met1 to met4 side-area rule), so the margin sets the count: at 30%,
# run r15 put up to 11 diodes at one buffer input and 526 of them in the 200 um square of the read
# select above bank 6, where they crowded the router. 15% takes about a third fewer.
source [file join [file dirname [info script]] antenna.tcl]
repair_antenna_nets $::env(ANTENNA_MARGIN) $::env(REPORT_DIR)/antenna_first.txt \
  $::env(REPORT_DIR)/route_drc.rpt $::env(DROUTE_END_ITER)
check_antennas -report_file $::env(REPORT_DIR)/antenna.txt

write_db $::env(OUTPUT)
