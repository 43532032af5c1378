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
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# REPORTS
set report $::env(REPORT)
set file [open $report w]
puts $file "$::env(INPUT), [file tail $::env(SDC)], worst slack over both corners, paths: setup at slow, hold at fast"
close $file
report_worst_slack -max -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report

# Paths through the patch's nets
set nets {}
set file [open $::env(PATCH_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
  set net [get_nets -quiet $name]
  if {[llength $net] && [get_property $net name] ni {VDD VSS}} {
    lappend nets $net
  }
}
close $file
set file [open $report a]
puts $file "\npaths through the [llength $nets] nets of the patch"
close $file
if {[llength $nets]} {
  report_checks -path_delay max -corner slow -through $nets -digits 3 >> $report
  report_checks -path_delay min -corner fast -through $nets -digits 3 >> $report
}
# Slew and capacitance of the whole database at both corners, and their counts.
set file [open $report a]
puts $file "\nslew and capacitance over the limits"
close $file
report_check_types -max_slew -max_capacitance -violators -digits 3 >> $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "slew pins over [sta::max_slew_violation_count]"
puts "capacitance pins over [sta::max_capacitance_violation_count]"
