# DIODE NAMES
# The repair names its diodes ANTENNA_<n> from the first free index upwards without looking again,
# so a gap in the numbering (a diode deleted by an edit) makes it create a name that exists, and it
# crashes on the missing instance (signal 11 in RepairAntennas::setDiodeLoc, runs r19 and r20).
# Before each repair the highest-numbered diodes take the free names, so that the numbering has no
# gap and few names change.
proc renumber_diodes {block} {
  set taken {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> index]} {
      dict set taken $index $inst
    }
  }
  set count [dict size $taken]
  set above {}
  foreach index [lsort -integer -decreasing [dict keys $taken]] {
    if {$index > $count} {
      lappend above $index
    }
  }
  set moved 0
  for {set index 1} {$index <= $count} {incr index} {
    if {![dict exists $taken $index]} {
      set last [lindex $above $moved]
      [dict get $taken $last] rename ANTENNA_$index
      incr moved
    }
  }
  puts "antenna diodes: $count, $moved renamed into gaps of the numbering"
}

# REPAIR ON DETAILED WIRES
# Shared by the route and repair stages. The SRAM views' inputs carry a gate area in the run-time
# LEF copies, so that nets into the macros are repaired too. Diodes go in on the detailed wires, with fill taken out so that they can be
# legalised; diodes beside pins on a core edge have no row within the repair's own reach, so they
# are then legalised with a wider one. Each net that gained a diode loses its wires and is routed
# again from new guides. Returns the number of nets over the rule before the repair. With stop_at,
# a round that finds exactly that many nets over the rule (as many as the round before it, which
# therefore repaired none) returns without repairing.
proc repair_antenna_nets {margin first_report drc_report end_iter {stop_at -1}} {
  set violations [check_antennas -report_file $first_report]
  if {$violations == 0 || $violations == $stop_at} {
    return $violations
  }
  set block [ord::get_db_block]
  set diodes_before {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend diodes_before [$inst getName]
    }
  }
  # Nets over the rule that already carry a diode get none from the repair (GRT-0243). In run r23
  # two port-1 tie nets so stayed over the rule: on each, a met3 run of 81 and 87 um along a bank's
  # edge reached the tie buffer and its diode through via2, yet the checker (the router's own and
  # sign-off's alike) credited that run with no diffusion (required ratio 400, not the 2,774 that its
  # diode gives at met1 on the same net), while bank 5's tie, routed along the same edge on met1,
  # was credited. Such nets are routed again from their pins, so that the router takes a new path.
  set over_nets {}
  set file [open $first_report]
  foreach line [split [read $file] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend over_nets $name
    }
  }
  close $file
  set diode_nets {}
  foreach name $over_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diode_nets $net
        break
      }
    }
  }
  renumber_diodes $block
  remove_fillers
  global_route -start_incremental
  foreach net $diode_nets {
    # Touching a pin makes the incremental global router take the net up again.
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "antenna repair: [llength $diode_nets] nets over the rule with a diode already, routed again"
  set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__a222oi_1} -left 1 -right 1
  if {[catch {repair_antennas -ratio_margin $margin} message]} {
    puts "antenna repair stopped: $message"
    detailed_placement -max_displacement {1500 800}
  }

  # The repair puts diodes beside the pins it protects, inside the padding of tie cells and a222oi_1
  # (run r15: nine cells), and the legaliser leaves them there. The padding served the legalisation
  # of the logic and is not checked here.
  set_placement_padding -global -left 0 -right 0
  set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__a222oi_1} -left 0 -right 0
  check_placement -verbose
  set repaired 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL" || [$inst getName] in $diodes_before} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr repaired
      }
    }
  }
  puts "antenna repair: $violations nets over the rule, $repaired nets rerouted"
  # The call writes a congestion report named "-output_guide_coverage" into the working folder,
  # with or without -congestion_report_file (runs r18 and r19), so it runs from the folder of the
  # stage's reports.
  set here [pwd]
  cd [file dirname $drc_report]
  global_route -end_incremental
  cd $here
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  detailed_route -output_drc $drc_report -droute_end_iter $end_iter -verbose 1
  return $violations
}
