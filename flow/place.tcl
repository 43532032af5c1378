read_db $::env(INPUT)
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_thread_count $::env(THREADS)

# CONSTRAINTS
# A name in the SDC that matches nothing only warns in OpenSTA, so the messages are caught here.
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
if {[regexp {STA-0(36[0-9]|47[01])} $messages]} {
  error "the SDC names objects that do not exist"
}

# OpenSTA counts an endpoint that only a set_max_delay times as unconstrained, so each one it lists
# must still have a timed path.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
set untimed {}
foreach line [split $messages "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    if {[string trim $line] ne "" && ![regexp {unconstrained endpoints} $line]} {
      error "check_setup: $line"
    }
    continue
  }
  set endpoint [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
  if {[llength [find_timing_paths -to $endpoint]] == 0} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  error "unconstrained endpoints: [lrange $untimed 0 9]"
}

# The test controls are freed for repair, so that scan enable and the reset bypass get buffer trees.
# The timer leaves nets under case analysis alone.
unset_case_analysis [get_ports {scan_en scan_mode}]

source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# PORT-1 TIES
# Synthesis gives every constant pin a tie cell of its own. On a macro's unused port 1, whose pins face
# a core edge, that made one wire a pin through the 10 um core margin (run r12: overflow there, 4.45 ns
# of slew, up to 11 antenna diodes on one tie net). The constant-low port-1 inputs of each macro now
# share one tie cell, and so do the constant-high ones; placement then puts it where the shared net is
# shortest. Port-0 ties are left alone, since they sit beside pins that face the core.
set block [ord::get_db_block]
set merged 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set kept [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(addr1|csb1)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    set polarity [[$driver getMTerm] getName]
    if {![dict exists $kept $polarity]} {
      dict set kept $polarity $net
      continue
    }
    set tie [$driver getInst]
    $iterm disconnect
    $iterm connect [dict get $kept $polarity]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr merged
  }
}
puts "port-1 tie cells merged away: $merged"

# SLOT FEEDS
# The south band's SRAM inputs face two slots, and the write-data bus reaches both of them and the north
# band. The Steiner tree of such a net runs across banks 4 and 5, and timing-driven placement buffers it
# at the Steiner points over the macros, from where the buffers are pushed into the gap between the
# banks: in run r16's first placement 88 nets crossed bank 4, and global routing overflowed in over 4,000
# gcells over banks 4 and 5. Before global placement, each slot's pins of a net that reaches more than one
# slot get a buffer of their own at the slot's mouth, so that the net itself stays in the main channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slots {}
foreach {slot left right} {A 3 4 B 5 6} {
  set a [[$block findInst u_traj_store.u_bank$left.u_sram] getBBox]
  set b [[$block findInst u_traj_store.u_bank$right.u_sram] getBBox]
  dict set slots $slot banks [list [$block findInst u_traj_store.u_bank$left.u_sram] \
    [$block findInst u_traj_store.u_bank$right.u_sram]]
  dict set slots $slot x [expr {([$a xMax] + [$b xMin]) / 2.0 / $dbu}]
  dict set slots $slot y [expr {max([$a yMax], [$b yMax]) / double($dbu) + $::env(MACRO_HALO) + 5.0}]
}
set feeds 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    dict for {slot entry} $slots {
      if {[$iterm getInst] in [dict get $entry banks]} {
        dict lappend found $slot $iterm
      }
    }
  }
  if {[dict size $found] < 2} {
    continue
  }
  dict for {slot iterms} $found {
    set pins {}
    foreach iterm $iterms {
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $pins \
      -location [list [dict get $slots $slot x] [dict get $slots $slot y]] \
      -buffer_name slot_feed_$feeds -net_name slot_feed_net_$feeds
    incr feeds
  }
}
puts "slot feeds: $feeds buffers"
if {$feeds == 0} {
  error "no net reaches more than one slot; the write-data bus was expected to"
}

# GLOBAL PLACEMENT
# Legalisation keeps a site free on each side of a tie cell, since conb_1 beside some cells breaks
# npc.2, and of an a222oi_1: in run r14, 129 of them with their 129 a22oi_1 partners made the store's
# read select over bank 6, where the router left 34 shorts and DRC found 92 met1 spacing markers.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__a222oi_1} -left 1 -right 1
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# The read registers were held in front of their SRAMs through global placement, and are free again
# for legalisation and repair.
set held [open $::env(HELD_LIST)]
foreach name [split [string trim [read $held]] "\n"] {
  [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
}
close $held

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -slew_margin 20 -cap_margin 20

# LEGALISATION
# Repair buffers on wires that cross a macro are dropped over it, up to 400 um from a row.
detailed_placement -max_displacement {1500 800}
check_placement -verbose

# MACRO TIES
# Port-1 pins that face a core edge have no row beside them, so their tie cells land in the nearest
# gap, slot or channel, up to about 450 um away. A tie cell cannot drive that wire within the slew
# limit (5.3 ns in run r11) and the repair skips constant nets, so the macro pins of each such tie
# get a buffer of their own. It goes to the middle of the pins, and the legaliser takes it to the
# nearest row: placed beside the tie (run r17's first placement), bank 5's buffer stood 700 um east
# of its pins and they saw 1.05 ns. It is sized for the pins' span and 100 um to reach a row, at
# 0.35 fF for each um and 3 fF a pin (run r16: a buf_4 on 1,354 um and 27 pins, 1.6 ns).
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tie_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  set tie_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set far 0
    set xs {}
    set ys {}
    set pins {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || ![[[$load getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      lappend pins [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {abs($x - [$tie_box xMin]) + abs($y - [$tie_box yMin]) > 60 * $dbu} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set load_ff [expr {0.35 * (($x1 - $x0 + $y1 - $y0) / double($dbu) + 100) + 3.0 * [llength $pins]}]
    set tie_buffer [expr {$load_ff < 100 ? "sky130_fd_sc_hd__buf_4" :
      ($load_ff < 250 ? "sky130_fd_sc_hd__buf_8" : "sky130_fd_sc_hd__buf_12")}]
    insert_buffer -buffer_cell $tie_buffer -load_pins $pins \
      -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
      -buffer_name macro_tie_buffer_$tie_buffers -net_name macro_tie_net_$tie_buffers
    incr tie_buffers
  }
}
puts "macro ties buffered: $tie_buffers"
detailed_placement -max_displacement {1500 800}
check_placement -verbose

# TIMING
# The report is in the functional view again.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
set report $::env(REPORT_DIR)/place_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout slew cap} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_wns -digits 3
report_tns -digits 3
report_design_area

# WORST PATHS
# One line a path: slack, cells on the path counting the launching flop, start and end.
set summary [open $::env(REPORT_DIR)/place_paths.txt w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set cells 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [string match */* [get_full_name $pin]]} {
      incr cells
    }
  }
  puts $summary [format "%8.3f %3d %s -> %s" [get_property $path_end slack] $cells \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $summary

write_db $::env(OUTPUT)
