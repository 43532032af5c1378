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
# Clock nets that this stage routes again go on ECO_CLOCK_LAYERS. met3 and met4 have a seventh of
# met1's and met2's resistance per um (rc_slow.tcl): in run r18 a leaf-level net of 955 um
# half-perimeter, routed 626 um on met1 and met2 of its 1,886, gave 0.86 ns at ss against the limit
# of 0.75. Run r19's attempts with them on met3-met4 also had the slow-net buffers and stalled, so
# they stay on met1-met4 (flow/flow.mk).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(ECO_CLOCK_LAYERS)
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

# DRIVERS OF CHANGED NETS
# A net whose pins the repair changed has no extracted parasitics in this session, so the repair
# sizes its driver for the pin loads alone: in run r23 repair_design put a buf_6 (wire39131) 235 um
# from the sdfxtp_1 u_traj_fit.multiply_one[53], whose output then gave 0.874 ns of slew at ss at
# sign-off against the SDC's 0.75 (all 8 pins of the electrical miss). Each such net gets a wire
# load of 0.35 fF for each um of its half-perimeter, as the new buffers above, and its driver is
# sized up within its family until its output slew at ss is at most ECO_DRIVER_SLEW ns
# (flow/size_drivers.tcl). The loads stay set for the rest of the session.
source [file join [file dirname [info script]] size_drivers.tcl]
proc size_changed_drivers {stage} {
  global pins_of
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$net getName]
    if {[info exists pins_of($name)] && $pins_of($name) eq [net_pins $net]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
    if {[llength $sta_net] != 1} {
      error "eco: no timing net for $name"
    }
    # Liberty's capacitance unit is the pF.
    set_load [expr {0.35e-3 * $span}] $sta_net
    lappend nets $name
  }
  set resized [size_net_drivers $block $nets $::env(ECO_DRIVER_SLEW) $::env(DONT_USE_CELLS)]
  puts "eco: [llength $nets] nets changed by $stage given wire loads, [llength $resized] of their drivers sized up"
}

# TIES, FAR CLOCK PINS AND SLOW CLOCK NETS
# The placement stage gives each tie into a macro a buffer at the centre of its pins. Where that
# buffer feeds several pins, as the unused port-1 addresses of the SRAMs, its net runs along the
# macro's edge on met3 and met4 and breaks the antenna rule at the pins (run r18: 4 such nets, up
# to a ratio of 4,341 against 400 with a diode on the net; the router's repair adds no more). Each
# such pin gets a tie cell of its own beside it, and the buffer, its net, its diodes and, if it
# feeds nothing else, its tie cell are removed.
proc split_macro_ties {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
  set ties 0
  set buffers 0
  foreach buffer [$block getInsts] {
    if {![string match macro_tie_buffer_* [$buffer getName]]} {
      continue
    }
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm X] getNet]
    set pins {}
    set diodes {}
    set others {}
    foreach iterm [$out_net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] && [$iterm isInputSignal]} {
        lappend pins $iterm
      } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
        lappend diodes [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend others $iterm
      }
    }
    if {[llength $pins] < 2 || [llength $others]} {
      continue
    }
    set source ""
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq "" || [[[$source getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
      error "[$buffer getName] is not fed by a tie cell"
    }
    set level [[$source getMTerm] getName]
    foreach pin $pins {
      # Beside the pin, outside the macro, on the side that is nearest to the pin and has rows: a
      # pin on a side that faces the core's edge (run r18's probe: port-1 addresses 0 and 1 of banks
      # 0 and 1, 0.5 um below the core's top) has its tie round the macro's corner.
      set macro_box [[$pin getInst] getBBox]
      lassign [$pin getAvgXY] found px py
      set core [$block getCoreArea]
      set margin [expr {3 * $dbu}]
      set cy [expr {min(max($py, [$core yMin] + $margin), [$core yMax] - $margin)}]
      set cx [expr {min(max($px, [$core xMin] + $margin), [$core xMax] - $margin)}]
      set candidates [list \
        [list [expr {[$macro_box xMin] - 5 * $dbu}] $cy] [list [expr {[$macro_box xMax] + $dbu}] $cy] \
        [list $cx [expr {[$macro_box yMin] - 5 * $dbu}]] [list $cx [expr {[$macro_box yMax] + $dbu}]]]
      set best ""
      foreach candidate $candidates {
        lassign $candidate x y
        if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin ||
            $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
          continue
        }
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set tx $x
          set ty $y
        }
      }
      if {$best eq ""} {
        error "no room beside [[$pin getInst] getName]/[[$pin getMTerm] getName] for its tie cell"
      }
      set name macro_pin_tie_$ties
      set tie [odb::dbInst_create $block $tie_master $name]
      $tie setLocation [expr {int($tx)}] [expr {int($ty)}]
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $pin disconnect
      $pin connect $net
      [$tie findITerm $level] connect $net
      incr ties
    }
    foreach diode $diodes {
      odb::dbInst_destroy $diode
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    set loads 0
    foreach iterm [$in_net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads == 0} {
      odb::dbInst_destroy [$source getInst]
      odb::dbNet_destroy $in_net
    }
    incr buffers
  }
  puts "eco: $buffers macro tie buffers replaced by $ties tie cells beside their pins"
}

# A register clock pin far from its net's driver takes the whole wire's slew (run r18: bank 3's
# read_issued, 701 um from a branch buffer of the tree, 178.5 ps at tt against 150). Each such pin
# gets a clock buffer beside it.
# A net whose pins change loses its extracted parasitics in the timer, so the repair below sees the
# registers on such a clock net clocked as if by an ideal wire, earlier than they will be once routed.
# In run r19 the hold repair so missed a path into a register behind a clock net that had been
# touched (-0.048 ns at ff at sign-off, +0.264 ns in r18 with a hold buffer that r19's repair no
# longer kept). Each register clock pin on a touched clock net therefore gets the hold uncertainty
# ECO_TOUCHED_CLOCK_HOLD (ns) in this session, in place of the SDC's, so that the hold repair keeps
# that much more in hand on the paths that it captures.
proc hold_margin_behind {net} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [string match {*__*df*} $master]} {
      set_clock_uncertainty -hold $::env(ECO_TOUCHED_CLOCK_HOLD) \
        [sta::find_pin "[[$iterm getInst] getName]/CLK"]
    }
  }
}

proc buffer_far_clock_pins {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" ||
          ![string match {*__*df*} $master]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
      if {$distance > $reach_um} {
        lappend far [list $iterm $x $y $distance]
      }
    }
  }
  set count 0
  foreach entry $far {
    lassign $entry iterm x y distance
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set buffer [insert_buffer -buffer_cell $::env(ECO_CLOCK_PIN_BUFFER) -load_pins [sta::find_pin $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_pin_buffer_$count -net_name clock_pin_net_$count]
    set pin_net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
    $pin_net setSigType CLOCK
    hold_margin_behind $pin_net
    hold_margin_behind [[[$block findInst [get_full_name $buffer]] findITerm A] getNet]
    puts [format "eco: clock pin %s, %.0f um from its driver, behind clock_pin_buffer_%d" $pin $distance $count]
    incr count
  }
  puts "eco: $count far register clock pins buffered"
}

# Clock nets whose loads see more than ECO_CLOCK_NET_SLEW at ss on the extracted parasitics are listed
# and, with ECO_SLOW_CLOCKS = 1, routed again on the clock layers above. Their pins are touched so that
# the incremental global router takes them up. In run r19 that changed nothing: the worst,
# clknet_5_21__leaf_core_clk_root_regs, gave 0.858 ns at sign-off against r18's 0.859.
proc slow_clock_nets {limit} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst > $limit} {
      lappend nets $net
      puts [format "eco: clock net %s, %.3f ns of slew at its loads" [$net getName] $worst]
    }
  }
  return $nets
}

# Signal nets whose loads see more than ECO_NET_SLEW at ss on the extracted parasitics get buffers
# along the line from their driver to their loads' centre, one for each ECO_NET_SLEW of slew past
# the first, so that each stretch carries a share of the wire. repair_design alone does not mend
# them here: it judges the nets that it changes without wires (EST-0027), and in run r18 it
# reported 182 nets repaired while sign-off still found 119 pins over the limit on 32 nets, routed
# 1,400 to 3,000 um for 500 to 950 um of half-perimeter. Its estimates from the global routes
# stopped repair_timing on a net whose rebuilt route reached 2 of its 5 pins (RSZ-0074).
proc slow_signal_nets {limit} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set worst 0.0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$worst > $limit && $driver ne "" &&
        [[[$driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
      lappend nets [list [$net getName] $worst]
    }
  }
  return $nets
}

proc split_slow_nets {nets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach entry $nets {
    lassign $entry name worst
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        set x0 $x
        set y0 $y
      } elseif {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set x1 [expr {$sum_x / [llength $loads]}]
    set y1 [expr {$sum_y / [llength $loads]}]
    set stretches [expr {int(ceil($worst / $::env(ECO_NET_SLEW)))}]
    # From the loads back to the driver: each new buffer drives the one after it.
    for {set k [expr {$stretches - 1}]} {$k >= 1} {incr k -1} {
      set f [expr {double($k) / $stretches}]
      set buffer [insert_buffer -buffer_cell $::env(ECO_NET_BUFFER) -load_pins $loads \
        -location [list [expr {($x0 + $f * ($x1 - $x0)) / $dbu}] [expr {($y0 + $f * ($y1 - $y0)) / $dbu}]] \
        -buffer_name slew_buffer_$count -net_name slew_net_$count]
      set loads [get_pins -of_objects $buffer -filter "direction==input"]
      incr count
    }
    puts [format "eco: net %s, %.3f ns of slew at its loads, %d buffers" $name $worst [expr {$stretches - 1}]]
  }
  puts "eco: [llength $nets] slow signal nets, $count buffers"
}

# A driver that sizing leaves over the target has no larger size in its family. In run r24 the fit's
# xor2_4 _134288_, the largest xor2 of the kit, drove 78 fF at ss (a two-load net of about 100 um
# half-perimeter routed about five times as long in the multiplier square) with 0.862 ns of slew,
# and repair_design, which reads the nets it judges on placement estimates, left it. Such a driver
# gets an ECO_NET_BUFFER beside it that takes all its loads, so that it drives only the stub to the
# buffer. The slew is read on the extracted parasitics, which resizing keeps. Logic cells and flops
# only: in a trial on r24's databases, six of the nine drivers over the target were buf_12 or
# clkbuf_16 cells with one to twelve loads, whose nets stayed within the limit at sign-off.
proc buffer_slow_drivers {block nets target buffer_cell} {
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    # A buffer or inverter at its largest size drives a long wire whose own resistance sets the
    # slew, and one more beside it adds nothing; such nets are left to repair_design.
    set master [[$driver getInst] getMaster]
    if {[$master getType] ne "CORE" ||
        [regexp {^sky130_fd_sc_hd__(conb|buf|clkbuf|inv|clkinv)_} [$master getName]]} {
      continue
    }
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew <= $target} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name slow_driver_buffer_$count -net_name slow_driver_net_$count
    puts [format "eco: net %s, %s (%s) at %.3f ns of slew after sizing, %d loads behind a buffer" \
      $name [[$driver getInst] getName] [$master getName] $slew [llength $loads]]
    incr count
  }
  puts "eco: $count drivers over $target ns after sizing buffered"
  return $count
}

# REPAIR
set slow_clocks [slow_clock_nets $::env(ECO_CLOCK_NET_SLEW)]
set slow_nets [slow_signal_nets $::env(ECO_NET_SLEW)]
remove_fillers
global_route -start_incremental
if {$::env(ECO_SPLIT_TIES)} {
  split_macro_ties
}
buffer_far_clock_pins $::env(ECO_CLOCK_PIN_REACH)
if {$::env(ECO_SLOW_CLOCKS)} {
  foreach net $slow_clocks {
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
    hold_margin_behind $net
  }
}
if {$::env(ECO_SLOW_NETS)} {
  split_slow_nets $slow_nets
}
# Drivers of the nets over ECO_NET_SLEW on the extracted parasitics are sized up first, scan flops
# among them: repair_design leaves a flop that dont_use bars (the scan family, put in by scan
# replacement) at its size, and in run r23 the sdfxtp_1 u_traj_fit.multiply_one[53] kept 0.86 ns of
# slew at ss on its Q through this stage (0.874 at sign-off, all 8 pins of the electrical miss).
set slow_net_names {}
foreach entry $slow_nets {
  lappend slow_net_names [lindex $entry 0]
}
set slow_drivers [size_net_drivers $block $slow_net_names $::env(ECO_DRIVER_SLEW) $::env(DONT_USE_CELLS)]
puts "eco: [llength $slow_nets] nets over $::env(ECO_NET_SLEW) ns of slew on the extracted parasitics,\
  [llength $slow_drivers] of their drivers sized up"
buffer_slow_drivers $block $slow_net_names $::env(ECO_DRIVER_SLEW) $::env(ECO_NET_BUFFER)
repair_design -slew_margin 10 -cap_margin 10
size_new_buffers repair_design
size_changed_drivers repair_design
# Setup is repaired with 0.08 ns in hand: in run r16 this stage's own timing (the SPEF from before the
# repair, new nets estimated) read +0.033 ns after a repair to 0.02, and sign-off -0.027.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 0.08 -repair_tns 100
size_new_buffers repair_timing
size_changed_drivers repair_timing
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
  set dirty [expr {![info exists pins_of($name)] || $pins_of($name) ne [net_pins $net] ||
    $net in $slow_clocks}]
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
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_of($name)]} {
    incr added
  } elseif {$place_of($name) ne "[[$inst getBBox] xMin],[[$inst getBBox] yMin]"} {
    incr moved
  }
}
# Fill and decap cells were taken out for the repair and go back after the reroute, so they are
# not counted.
set removed 0
foreach name [array names master_of] {
  if {$master_of($name) ni $::env(FILL_CELLS) && [$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $added cells added, [expr {[llength $changed] - $added}] resized, $removed removed,\
  $moved moved, $rerouted nets rerouted"
# Its congestion report lands in the working folder under the name "-output_guide_coverage"
# (flow/antenna.tcl), so it runs from the reports folder.
set here [pwd]
cd $::env(REPORT_DIR)
global_route -end_incremental
cd $here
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
# on the route stage's. They are repaired as in the route stage, with its margin, in up to
# ECO_ANTENNA_ROUNDS rounds: in run r23 a single round left the scan net net33100 over the rule at
# sign-off (730 against 400 on met2), since its reroute made antennas of its own. Each round routes
# again the nets that were over the rule with a diode already (flow/antenna.tcl).
source [file join [file dirname [info script]] antenna.tcl]
# A round that starts with as many nets over the rule as the one before it shows that the one before
# repaired none, and it would route the same nets the same way again (run r24: the two port-1 tie
# nets in rounds 2 and 3, round 3 a full reroute for nothing), so it stops before its repair.
set over_before -1
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set over [repair_antenna_nets $::env(ANTENNA_MARGIN) $::env(REPORT_DIR)/eco_antenna_round$round.txt \
    $::env(REPORT_DIR)/eco_antenna_drc$round.rpt $::env(DROUTE_END_ITER) $over_before]
  puts "eco: antenna round $round, $over nets over the rule before it"
  if {$over == 0} {
    break
  }
  if {$over == $over_before} {
    puts "eco: antenna rounds end, round [expr {$round - 1}] repaired no net; round $round not repaired"
    break
  }
  set over_before $over
}
check_antennas -report_file $::env(REPORT_DIR)/eco_antenna.txt

# REPORT
# Slack after the repair is read from sign-off's extraction of the written database.
set file [open $report a]
puts $file "\nafter repair: $added cells added, [expr {[llength $changed] - $added}] resized, $removed removed,\
  $moved moved (before the antenna repair), $rerouted nets rerouted"
close $file
report_design_area >> $report

write_db $::env(OUTPUT)
