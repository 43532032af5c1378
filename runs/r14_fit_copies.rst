Fit operand copies
=================

Run r14 took the RTL of commit cccfddb (the fit's operand registers copied for each accumulator)
through the whole flow at 12 threads: synthesis, floorplan, placement and tree of commit cccfddb,
global and detailed route of commit c409fe8 (antenna repair moved to the detailed wires), and the
repair stage on the routed database. It was synthesized before the FSM pass was turned off
(c409fe8), so its netlist still has the recoded state registers.

RTL
---

In run r12 the fit's multiply stage missed setup by 0.761 ns, and 2.3 ns of that path was the
buffer tree of one sample bit, which fed 32 Booth row selects in two arrays::

   u_traj_fit.multiply_sample[0][116]$_DFF_P_/Q    0.697
   load_slew38705/X  wire38704/X  place31110/X  place31109/X  place31106/X    2.315 (5 buffers)

The operand registers now hold the Booth digits and samples once for each of the four
accumulators, packed, with keep on the variables; synthesis puts keep on their cells, since
Yosys merged the copies otherwise (128 sample flops both ways, 256 with it). Synthesis::

   9,617 plain flops (9,297 in r12), 682,871 um2 of cells (677,347 in r12)

Placement
---------

Utilization 42.1% of 2.326 mm2 (``scripts/check_floorplan.py``), chains of 1,258 to 1,259 flops
on core_clk and 235 on ring_clk. The constant port-1 inputs of each macro now share one tie cell
per polarity (63 tie cells fewer), and 34 of those ties drive their net through a buffer.
Worst slack by fit stage at placement, ideal clocks, slow corner (own query of the placed
database)::

   operand stage (to multiply_*)        +0.741 ns
   multiply stage (to partial)          +0.868 ns
   accumulate stage (to accumulator_*)  +0.188 ns
   design                                0.000 (r12: -0.784)

A split of seven carry-save levels in the multiply stage and one in the accumulate stage (three
held rows) was placed beside it at 3 threads: multiply +0.332 ns, accumulate +0.300 ns. The gain
of 0.11 ns on the worse stage lies within what the thread count moves, so the split stays at six
and two.

Clock tree
----------

After the tree and repair at both corners (854 hold buffers)::

   wns max 0.000
   tns max 0.000
   worst slack min 0.098

Global route
------------

Overflow 453 (960 in r12): the south margin now carries two tie nets a macro, and what is left
lies in the north-west corner round the Doppler memory and beside bank 3::

   448 overflowing gcells, counted in 200 um regions (x to the right, y up)
     1400   88   57    0    0    0   32    0    0   10   21    0    0   33
     1200   29    0    0    0    0    0    0    0    0    0    0    0    0
     1000   18   12   28    0    0    0    0    0    0    0    2    0    0
      800    0    0    0    0    0    0    0    0    0    0    0    0    0
      600    0    0    0    0    0    0    0    0    0    0    0    0    0
      400    0    0    0    0    0    0    0    0    0    0    0    0    0
      200    0    0    0    0    0    0    0    0    0    0    0    0    0
        0   65   42    3    0    1    1    1    0    0    2    0    0    3

The stage's antenna repair found 1,469 violations, put in 285 jumpers and 5,850 diodes, and its
incremental reroute of 4,266 nets was still in its first round after 50 minutes, in the global
router's search for nets near congestion (read from a stack trace). It was stopped. Antennas are
now repaired on the detailed wires in the route stage (commit c409fe8), and the global route ran
again without it (7 minutes). Timing on the global routes::

   wns max -0.734     (u_doppler correlation, the fit's accumulate stage at -0.677)
   tns max -18.364
   worst slack min -0.437   (bank 6 and bank 5 address and data inputs)

Detailed route and antennas
---------------------------

The first detailed route (eight passes, 40 minutes) ended with fewer violations than r12's::

   45317  19574  18116  2447  591  334  257  223  202

check_antennas then found 916 nets. The repair (fill out, ratio margin 30) found 1,446 nets and
put in 1,606 diodes; 10 beside pins on a core edge needed the wider legalisation. The 1,446 nets
lost their wires and the incremental global route took them in seconds, but the second detailed
route started again from 35,669 violations and took another 38 minutes::

   35669  10968  9284  2076  1039  720  596  544  491
   Viol/Layer        mcon   met1   met2   met3   met4
   Cut Spacing          4      0      0      0      0
   Metal Spacing        0    203     10     10      0
   Short                0    231     25      4      4
   [INFO ANT-0002] Found 47 net violations.   (335 in r12)

430 of the 491 lie in one 200 um square of the channel, x 1,400 to 1,600 um and y 600 to
800 um, just above bank 6's north-west corner, on repair buffer nets (net32785 and its like);
r12 had 70 in the same square. The rest sit at SRAM pins on core edges.

Repair on the routed database
-----------------------------

Extracted at each corner (own sessions) before repair: setup -0.427 ns, hold -0.517 ns, with 188
slew and 29 capacitance pins, most of them scan enable pins of the bank read registers (2.27 ns)
and the port-1 tie net of bank 5 (2.06 ns). repair_design resized 132 cells and put in 103
buffers; repair_timing met hold (+0.040 ns) but left setup at -0.419 ns, its worst endpoint the
enable of a Doppler settings clock gate copy (u_doppler.u_settings_gate.u_gate_clone4/GATE),
with the scan controls free. After legalisation (309 cells new or resized, 335 nets rerouted)
the router stopped in its first pass on a pin with no access point, on a net that the repair had
not touched::

   [ERROR DRT-1231] Pin u_traj_store.issue_column\[0\]$_DFFE_PN0P_/RESET_B does not have access point

The stage now destroys the wires of such nets and runs the router again (at most three times).
The database streamed and signed off below is the router's (``make gds ECO_REPAIR=0``).

Sign-off
--------

The router's database (``make gds ECO_REPAIR=0``: every wire and via count of the GDS equal to
the DEF's, 147.8 MB) was run through ``signoff run signoff/hagen_che.toml`` by group (decks,
timing, layout, logic, and function with project), each with its own output folder; the timing,
layout and bench runs with ``--record``::

   PASS  lock, design, bench (16 of 16), coverage, mutants, gatesim (24 of 24), goals
   PASS  size, structure, equiv, crossings
   PASS  placement, macros, grid, power (166.7 mW), ir (0.33%, 5.9 mV), parasitics, corners,
         exceptions, constrained, sdc, clocks
   OPEN  slack        setup -0.124 ns (ss, u_traj_fit.partial[3][40] to accumulator_slope_q[25],
                      4 of 23,510 endpoints, 0.264 ns in all)
                      hold -0.517 ns at ss, -0.355 at tt, -0.216 at ff
                      (u_traj_store.queue_address[0][1] to u_bank6.u_sram/addr0[1], 28 to 48 endpoints)
   OPEN  electrical   974 slew pins at ss (bank_data[32]/SCE 2.268 ns), 23 capacitance pins
                      (u_doppler.u_mem.u_sram/dout0[28] 57.28 fF, at most 27.56)
   OPEN  routing      282 router violations, 34 shorts, between repair buffer nets at
                      (1,425 to 1,565, 735 to 800) um
   OPEN  antenna      47 nets
   OPEN  rtl          1,606 of 10,324 registers and 78 SRAM inputs differ
   figures: setup_slack_ns=-0.12353 hold_slack_ns=-0.51711 power_mw=166.68 cell_area_um2=1.0513e+06
            wire_length_um=4.6052e+06 timed_endpoints=47814

The clock slew limit now holds on every pin (two pins over in r12), so its pending row is gone.

The rtl comparison
------------------

Two synthesized netlists of this RTL were compared with the RTL by sign-off's rtl check, each
from a database made of the netlist alone (no layout, no scan), beside the run:

   synthesis as in r14 (FSM pass on):  1,737 of 10,343 registers and 78 SRAM inputs differ
   synthesis with -nofsm:                558 of 10,448 registers differ, every SRAM input matches

The first reproduces the routed design's failure, so the cause lies in synthesis, not in the
layout: Yosys's FSM pass recoded u_pilot_extract.state and u_pilot_extract.sym_dy, and the
comparison could not pair them, nor the registers whose next state depends on them. The flow
synthesizes with -nofsm from commit c409fe8. What is left (the fit's carry-save rows, the weight
engine's products, the interpolator's rotation rows and phasor registers) was not read further.

The project's scan shift check traced and flushed the nine chains of the routed netlist (1,258 to
1,259 flops on core_clk, 235 on ring_clk, the 8 spare flops of ECO 1 off the chains) in 270 s. A
first attempt, started beside the sign-off groups and the repair stage at low priority, timed out
in its simulation after 900 s and was run again on its own.

The square of the router's violations (x 1,400 to 1,600 um, y 700 to 820 um) was read from the
final database: 129 a222oi_1, 129 a22oi_1 (the store's read-data select), 578 buffers, 402 diodes,
41 flops and smaller gates, 12,158 um2 of cells in 24,000 um2 before decap, fill and taps. LVS
found 15 shorts; the five that its report names lie in this square. No wire touches an SRAM's
inner met1 any longer (124 in r12).

The repair stage was run again on r14 with the router retry (commit 7d5fb6b). The same pin
stopped the first pass; the stage destroyed the wires of its net, the core reset net net26469,
and ran the router again. That pass started from 10,180 violations and stalled::

   10180  5665  5531  4811  4477  4350  4313  4297
   Viol/Layer         li1   mcon   met1    via   met2   met3   met4
   Short                0      0   1400      2   1089    728    311

It was stopped after eight of its twenty passes, so no repaired database of r14 exists.

DRC took 66 minutes and found 195 markers of eight rules (162 of seven in r12)::

   fail rule/m1.2: 92 of 'm1.2 : min. m1 spacing : 0.14um' at (1484.45, 798.74) ...
   fail rule/m4.2: 50 of 'm4.2 : min. m4 spacing : 0.3um' at (2109.20, 1140.09) ...
   fail rule/npc.2: 27 of 'npc.2 : min. npc spacing ...' at (2406.80, 1007.92) ...
   m4.4a (16) at (1568.60, 688.08) ..., m2.2 (4), ct.2 (3), m1.1 (2), m1.7 (1)

The met1, met2 and mcon markers lie in the square of the router's violations. r14 was synthesized
with and2_0; all 27 npc.2 markers were located in the final database, and each lies on the left
edge of an and2_0, as in r12. The cell is left out from commit 80a4b10. The m4.2 and m4.4a markers were not read further.
