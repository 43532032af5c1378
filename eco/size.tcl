# Sizes the drivers of the patch's nets for their wires. Sourced by eco/eco.tcl after the patch,
# with the slow corner's Liberty, wire RC and SDC read and the patch's cells placed. It takes the
# names of the nets whose pins the patch changed, and sizes each driver of them up within its own
# family (flow/size_drivers.tcl) until its output slew at ss on placement estimates is at most
# target ns or no larger size is left. It returns the resized instances.
#
# A resized cell takes the estimated parasitics of every net on its pins with it, so a driver whose
# net has a resized load reads its slew without wire in the same pass: in the eco1 layout on run
# r24's database, ici_order's sdfrtp_1 (0.98 ns on estimates after the patch) was so left at size 1,
# and gave 1.251 ns at sign-off. The parasitics are therefore estimated again and the pass repeated
# until it sizes nothing, at most four times.
source flow/size_drivers.tcl

proc eco_size_drivers {block nets target} {
  set resized {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set sized [size_net_drivers $block $nets $target $::env(DONT_USE_CELLS)]
    puts "eco: sizing pass $pass, [llength $sized] drivers sized up"
    if {[llength $sized] == 0} {
      break
    }
    lappend resized {*}$sized
  }
  return [lsort -unique $resized]
}
