# Sizes the drivers of the patch's nets for their wires. Sourced by eco/eco.tcl after the patch,
# with the slow corner's Liberty, wire RC and SDC read and the patch's cells placed. It takes the
# names of the nets whose pins the patch changed, and sizes each driver of them up within its own
# family (flow/size_drivers.tcl) until its output slew at ss on placement estimates is at most
# target ns or no larger size is left. It returns the resized instances.
source flow/size_drivers.tcl

proc eco_size_drivers {block nets target} {
  estimate_parasitics -placement
  return [size_net_drivers $block $nets $target $::env(DONT_USE_CELLS)]
}
