read_db $::env(INPUT)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set report $::env(REPORT_DIR)/eco_timing.txt
set file [open $report w]
puts $file "routed, extracted"
close $file
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# STATE BEFORE REPAIR
foreach inst [$block getInsts] {
  set master_of([$inst getName]) [[$inst getMaster] getName]
  set place_of([$inst getName]) [[$inst getBBox] xMin],[[$inst getBBox] yMin]
}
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
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    set pins_of([$net getName]) [net_pins $net]
  }
}

# NEW BUFFERS
# The nets that the repair makes have no parasitics in the extracted SPEF, so it sizes its new
# buffers for their pin loads alone: in run r16 it left clkbuf_1 cells on 600 to 1,250 um of wire
# (wire38526: 252 fF against the cell's 81 fF, its loads at 4.62 ns of slew). Each new buffer is
# therefore sized again for its output net: 0.35 fF for each um of half-perimeter (r16's new nets
# were routed 1.2 to 1.8 times their half-perimeter at about 0.2 fF/um) and 3 fF a load pin. It gets
# the smallest buffer whose slow-corner max_capacitance (Liberty) is at least twice that load, so
# that the slew stays within the SDC's limit, half the Liberty's; a buffer is never made smaller.
set buffer_limit_ff {
  sky130_fd_sc_hd__buf_1 81.5 sky130_fd_sc_hd__buf_2 198.7 sky130_fd_sc_hd__buf_4 353.4
  sky130_fd_sc_hd__buf_6 495.3 sky130_fd_sc_hd__buf_8 5000.0 sky130_fd_sc_hd__buf_12 5000.0
  sky130_fd_sc_hd__buf_16 5000.0 sky130_fd_sc_hd__clkbuf_1 81.5 sky130_fd_sc_hd__clkbuf_2 181.3
  sky130_fd_sc_hd__clkbuf_4 330.5 sky130_fd_sc_hd__clkbuf_8 585.9 sky130_fd_sc_hd__clkbuf_16 1017.2
}
set buffer_ladder {
  sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8
}
proc size_new_buffers {stage} {
  global master_of buffer_ladder buffer_limit_ff
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[info exists master_of($name)] || ![dict exists $buffer_limit_ff $master]} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    set loads 0
    foreach iterm [$net getITerms] {
      # A pin's own shapes, since an SRAM's middle may lie hundreds of um from its pin.
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set load_ff [expr {0.35 * $span + 3.0 * $loads}]
    if {[dict get $buffer_limit_ff $master] >= 2.0 * $load_ff} {
      continue
    }
    foreach cell $buffer_ladder {
      if {[dict get $buffer_limit_ff $cell] >= 2.0 * $load_ff} {
        break
      }
    }
    if {[dict get $buffer_limit_ff $cell] > [dict get $buffer_limit_ff $master]} {
      replace_cell $name $cell
      incr resized
    }
  }
  puts "eco: $resized new buffers sized again for their wires after $stage"
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
size_new_buffers repair_design
# Setup is repaired with 0.08 ns in hand: in run r16 this stage's own timing (the SPEF from before the
# repair, new nets estimated) read +0.033 ns after a repair to 0.02, and sign-off -0.027.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 0.08 -repair_tns 100
size_new_buffers repair_timing
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 0.04
set file [open $report a]
puts $file "\nafter repair, before rerouting"
close $file
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

# LEGALISATION
# Unchanged cells are locked, so that only new and resized cells move: with every cell free (run
# r14), legalisation moved neighbours under wires that were kept, and the router's first pass met
# 4,147 violations. In run r12 the locked legaliser found no room for one upsized gate; if it fails,
# the cells are freed and legalised again, and the nets of every moved cell are routed again.
# A resized cell that was held (FIRM) may no longer fit its row end, so it is freed (run r12).
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_of($name)] || $master_of($name) ne [[$inst getMaster] getName]} {
    lappend changed $name
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__a222oi_1} -left 1 -right 1
set legalised [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$legalised} {
  puts "eco: legalisation with unchanged cells locked failed ($message), all cells freed"
  detailed_placement
}

# Antenna diodes of the route stage stand inside the padding of some tie cells and a222oi_1, so
# the padding is not checked.
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__a222oi_1} -left 0 -right 0
check_placement -verbose

# REROUTE
# Nets whose pins changed, or that reach a cell that moved, lose their wires and are routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![info exists pins_of($name)] || $pins_of($name) ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![info exists place_of($inst_name)] ||
          $place_of($inst_name) ne "[[$inst getBBox] xMin],[[$inst getBBox] yMin]"} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [llength $changed] cells new or resized, $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_congestion.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
# The router can stop on a pin that has lost its access points (DRT-1231), on a net that was not
# touched (run r14: a reset pin of u_traj_store.issue_column[0]). Such nets lose their wires too, and
# the router runs again, at most three times.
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
    # The log escapes the brackets of bus names; the database may keep them either way.
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set pin [string map {\\ {}} $pin]
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    }
    if {$inst eq "NULL"} {
      error "detailed route: no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: pin $pin had no access point, net [$net getName] routed again"
  }
}

# ANTENNAS
# The reroute has its own antennas: run r16's final database had 60 nets over the rule, against 36
# on the route stage's. They are repaired as in the route stage, with its margin.
source [file join [file dirname [info script]] antenna.tcl]
repair_antenna_nets $::env(ANTENNA_MARGIN) $::env(REPORT_DIR)/eco_antenna_first.txt \
  $::env(REPORT_DIR)/eco_antenna_drc.rpt $::env(DROUTE_END_ITER)
check_antennas -report_file $::env(REPORT_DIR)/eco_antenna.txt

# REPORT
# Slack after the repair is read from sign-off's extraction of the written database.
set file [open $report a]
puts $file "\nafter repair: [llength $changed] cells new or resized, $rerouted nets rerouted"
close $file
report_design_area >> $report

write_db $::env(OUTPUT)
