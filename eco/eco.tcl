read_db $::env(INPUT)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
define_corners slow
read_liberty -corner slow $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner slow $lib
}
# The base flow's list of barred cells holds here too. Without it, repair_design buffered an ECO 1
# net with probec_p_8 (run r28), whose supply pins lie on met3 to met5 and reach no rail: the cell
# was unpowered, and the grid check reported every rail of the block cut off.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RC_SLOW)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 $::env(ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(ADJUST_MET4)

# STATE BEFORE THE PATCH
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
foreach inst [$block getInsts] {
  set place_of([$inst getName]) [$inst getLocation]
  set master_of([$inst getName]) [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    set pins_of([$net getName]) [net_pins $net]
  }
}

# PATCH
remove_fillers
global_route -start_incremental
source $::env(PATCH)

# SIZING
# The patch's cells come at the size that synthesis or the spare gave them. In the first ECO 1
# trial on run r23's database, an a41oi_1 and a buf_1 of the patch drove 1.3 to 1.5 ns of slew at
# ss and the patch missed setup by 0.527 ns (extracted). Every driver of a net whose pins the
# patch changed is sized for its wire (eco/size.tcl).
source eco/size.tcl
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    set name [$net getName]
    if {![info exists pins_of($name)] || $pins_of($name) ne [net_pins $net]} {
      lappend changed $name
    }
  }
}
set sorted_changed [lsort $changed]
set resized [eco_size_drivers $block $changed $::env(ECO_SLEW_TARGET)]
puts "eco: [llength $changed] nets changed by the patch, [llength $resized] of their drivers sized up"

# BUFFERING AND SETUP
# Sizing leaves a driver that has no larger size as it is: in run r26, the base's mux2i_4 _081189_
# drove eco1's two new size-4 loads at 1.189 ns, and ECO 2's xnor2_4 eco2_60 drove 1,505 um of wire
# at 292.5 fF. repair_design, and then repair_timing with ECO_SETUP_MARGIN set, may buffer or size
# only the patch: every signal net that the patch did not change, and every cell that is neither new
# nor on a changed net, is held (dont_touch) while they run, and each takes its own flag back
# afterwards. A held load of a changed net stops the buffering (RSZ-3006 in the first trial), so the
# loads stay free; repair_design sizes only the drivers of the nets it repairs.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [lsearch -sorted -exact $sorted_changed [$net getName]] < 0 && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set free {}
foreach name $changed {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    dict set free [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![$inst isDoNotTouch] && [info exists place_of($name)] && ![dict exists $free $name]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set before_buffering [llength [$block getInsts]]
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) \
  -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)
puts "eco: repair_design on the patch, [expr {[llength [$block getInsts]] - $before_buffering}] cells added"
if {$::env(ECO_SETUP_MARGIN) ne ""} {
  set before_timing [llength [$block getInsts]]
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(ECO_SETUP_PASSES)
  puts "eco: repair_timing on the patch, [expr {[llength [$block getInsts]] - $before_timing}] cells added"
}
foreach object $held {
  $object setDoNotTouch 0
}

# LEGALISATION
# Only the new and resized cells may move: every other cell is locked for the legaliser and takes
# its own status back afterwards.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__a222oi_1} -left 1 -right 1
set held {}
foreach inst [$block getInsts] {
  if {[info exists place_of([$inst getName])] && $master_of([$inst getName]) eq [[$inst getMaster] getName]} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
set legalised [catch {detailed_placement} message]
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
if {$legalised != 0} {
  error "legalisation of the new cells failed: $message"
}

# SIZING ON THE LEGAL PLACEMENT
# Sizing and legalisation also change nets that the patch did not: a resized load adds to its
# input net's load, and a moved cell lengthens its nets, while repair_design held those nets. In
# run r29's eco1 the legaliser moved the upsized o22ai_4 _133886_ 28 um, and the buf_1 driving its
# input net26863 gave 0.947 ns of slew at ss at sign-off (limit 0.75). So the drivers of every
# net on a resized or moved cell, and of the changed nets, are sized again on the legal placement,
# and the cells that this resizes are legalised once more, with every other cell locked.
set affected {}
foreach name $changed {
  dict set affected $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists place_of($name)] && ($place_of($name) ne [$inst getLocation]
      || $master_of($name) ne [[$inst getMaster] getName])} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set affected [$net getName] 1
      }
    }
  }
}
set late [eco_size_drivers $block [dict keys $affected] $::env(ECO_SLEW_TARGET)]
puts "eco: [dict size $affected] nets on resized or moved cells or changed, [llength $late] drivers sized up on the legal placement"
if {[llength $late] > 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $late && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  set legalised [catch {detailed_placement} message]
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  if {$legalised != 0} {
    error "legalisation of the cells sized on the legal placement failed: $message"
  }
}
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__a222oi_1} -left 0 -right 0
check_placement -verbose

# REROUTE
# Nets whose pins changed, or that reach a cell that moved or was resized, lose their wires.
set touched {}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![info exists pins_of($name)] || $pins_of($name) ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[info exists place_of($inst_name)] && ($place_of($inst_name) ne [[$iterm getInst] getLocation]
        || $master_of($inst_name) ne [[[$iterm getInst] getMaster] getName])} {
      set dirty 1
    }
  }
  if {$dirty} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $net
  }
}
foreach inst [$block getInsts] {
  if {[info exists place_of([$inst getName])] && $place_of([$inst getName]) ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco: [llength $touched] nets rerouted, $moved start cells moved"

# The congestion report lands in the working folder under the name "-output_guide_coverage", so the
# call runs from the reports folder.
set here [pwd]
cd $::env(REPORT_DIR)
global_route -end_incremental
cd $here
filler_placement $::env(FILL_CELLS)
check_placement -verbose
# The router can stop on a pin without an access point (DRT-1231) on a net that the patch did not
# touch. Such nets lose their wires too and the router runs again, at most three times.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt \
    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt >= 3 || ![string match *DRT-1231* $message] || [llength $pins] == 0} {
    error "detailed route failed: $message"
  }
  foreach {match pin} $pins {
    set pin [string map {\\ {}} $pin]
    set slash [string last / $pin]
    set inst [$block findInst [string map {\[ \\[ \] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    }
    if {$inst eq "NULL"} {
      error "detailed route: no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend touched $net
    }
    puts "eco: pin $pin had no access point, net [$net getName] routed again"
  }
}

set file [open $::env(REPORT_DIR)/eco_nets.txt w]
foreach net $touched {
  puts $file [$net getName]
}
close $file

write_db $::env(OUTPUT)
