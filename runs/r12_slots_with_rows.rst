Slots with rows
===============

Run r12 took the RTL of commit dc305ad (the centring sweep and the SRAM reset copy on the
synchronizer's second stage) through the whole flow at 12 threads, with the floorplan and flow
changes that run r11 called for (commits b9b1ead to 3576aeb).

Floorplan
---------

In run r11 the 80 um slots between the south banks had lost their rows, since a gap narrower than
one and a half stripe pitches between halos is cleared. The read registers of banks 3 to 6 then
stood at the slot's channel end, about 400 um from their pins, and the slot overflowed. The slots
are now 110 um and the gap between the pairs 90 um, so both keep their rows. Each bank's read
registers stand in a 20 um strip in front of its data pins::

   u_traj_store.u_bank3.u_sram dout0: 64 cells placed east of the macro in (436.7, 153.9) to (456.7, 562.5) um
   u_traj_store.u_bank4.u_sram dout0: 64 cells placed west of the macro in (506.4, 153.9) to (526.4, 562.5) um

Port-1 pins that face a core edge still have no row beside them. Their tie cells land in the
nearest rows, up to about 450 um away, and in r11 one of them drove its wire with 5.3 ns of slew.
The placement stage now puts a buffer behind each tie cell that is over 60 um from its macro pin
(86 in this run).

Placement and clock tree
------------------------

Placement utilization 42.4% of 2.326 mm2 (``scripts/check_floorplan.py``). The worst paths are
no longer SRAM read data but the fit's accumulate stage::

   wns max -0.784
   -0.784  23 u_traj_fit.partial[1][38]$_DFF_P_/Q -> u_traj_fit.accumulator_value_q[33]$_DFF_P_/D

Its adder had been spread round the coefficient memory, from y = 13 to 546 um, behind three
wire buffers. After the tree and repair at both corners (gate copies of at most 12 registers
within 60 um)::

   wns max -0.391
   tns max -0.812
   worst slack min 0.096

A trial on the same placement input with a density of 0.60 and timing-driven net weights up to
5 (in place of 0.55 and the stock 1.9) placed at +0.421 ns and met setup after the tree (WNS 0,
hold +0.100 ns), at 3 threads. That setting is taken into the flow for the next run (run r13).

Clustering the tree's macro sinks (the gate copies and SRAMs) in groups of 8 within 80 um, in
place of the builder's 4 within 1,366 um, raised the setup skew from 1.29 to 1.69 ns, and was not
kept.

Global route
------------

Adjustments 0.45, 0.35, 0.10 and 0.05 on met1 to met4. Overflow fell from 4,883 in r11 to 1,010,
and none of it is in the slots. It lies in the core margins beside port-1 pins and SRAM clock
pins, where the macro extension leaves no capacity::

   998 overflowing gcells, counted in 200 um regions (x to the right, y up)
     1400   63   71    0    0    0   46    0    0   10   32    0    0   50
     1200   57    0   32    0    0    0    0    0    0    0    0    0    0
     1000   32   72  107    0    0    0    0    0    0    0    2    0    0
      800    0    0    0    0    0    0    0    0    0    0    0    0    0
      600    0    0    0    0    0    0    0    0    0    0    0    0    0
      400    0    0    0    0    0    0    0    0    0    0    0    0    0
      200    0    0    3    0    0    0    0    0    0    0    0    0    0
        0   79  185   42   11   13    4   23   23   16   18    0    0    7

Antenna repair found 1,462 nets, put in 278 jumpers and then diodes, and its own legalisation
stopped on 11 diodes beside edge pins (DPL-0036). The stage now legalises them with a wider
reach and routes the design again (960 overflow). Timing on the global routes::

   wns max -1.120     (the fit's accumulate stage)
   tns max -78.919
   worst slack min -0.659   (bank 3 address and data inputs at the fast corner)

Detailed route
--------------

A first detailed route with up to 64 passes fell from 45,891 violations to 340 in eight passes
and then by about 15 a pass at 3 to 4 minutes each (174 after 14 passes, 78 minutes), so it was
stopped and the stage set to eight passes (``DROUTE_END_ITER``). The run repeated at 12 threads
to the same counts, and ended in 57 minutes::

   [INFO DRT-0199]   Number of violations = 45891.
   [INFO DRT-0199]   Number of violations = 22290.
   [INFO DRT-0199]   Number of violations = 20314.
   [INFO DRT-0199]   Number of violations = 3332.
   [INFO DRT-0199]   Number of violations = 961.
   [INFO DRT-0199]   Number of violations = 664.
   [INFO DRT-0199]   Number of violations = 500.
   [INFO DRT-0199]   Number of violations = 340.
   Viol/Layer        met1   met2   met3   met4
   Metal Spacing       48      2     40      4
   Short              120     81     34     11
   [INFO ANT-0002] Found 335 net violations.

Violations by 200 um region, as for the overflow above::

   1400   15   10    9    0    0    0    0    0    7   10    0    0    9
   1200    0    0    9    0    0    0    0    0    0    0    0    0    0
   1000    0   21   22    2    0    0    0    0    0    0    0    0    0
    800    0    0    3    0    0    0    0   70    0    0    0    0    0
    600    0    0    0    0    0    0    0    0    0    0    0    0    0
    400    0    0    0    0    0    0    0    0    0    0    0    0    0
    200    0    0    0    0    0    0    0    0    0    0    0    0    0
      0   33   79   41    0    0    0    0    0    0    0    0    0    0

Most lie where the overflow was: port-1 tie nets and clock leaves of banks 0 and 3 and the
Doppler memory that cross the macro's obstruction to reach pins on a core edge, for example::

   violation type: Short
      srcs: inst:u_traj_store.u_bank3.u_sram net:clknet_leaf_565_core_clk_root
      bbox = (266.0400, 62.0300) - (266.6400, 62.1700) on Layer met2

The rest, 70 in one square in the middle of the channel, are met1 spacing and shorts between
repair buffer nets at their pins. The slots are clean. The database was streamed to GDS with every
wire and via count equal to the DEF's (146 MB) and run through sign-off by group.

Not done in this run: the repair stage on the routed database (``make eco``) was written here and
started beside sign-off, so the signed-off database is the router's (``ECO_REPAIR=0``).

Placement trial at 12 threads
-----------------------------

The density and net weight of the trial were run again through the flow at 12 threads (run r13,
not routed). Placement came out at -0.811 ns, not +0.421 ns, so the trial's figure was a draw of
the thread count. After the tree's repair setup was met (WNS 0, hold +0.099 ns), and on the global
routes, before antenna repair, WNS was -0.949 ns and TNS -35.2 ns against -1.120 and -78.9 in r12,
with 1,030 overflow. Its antenna repair put in 5,520 diodes and was still rerouting after an hour,
when it was stopped. At 3 threads the same settings gave 3,676 overflow in the south slots. The
settings are not taken into the flow until a routed run decides them.

Sign-off
--------

The routed database (``make gds ECO_REPAIR=0``) was run through ``signoff run
signoff/hagen_che.toml`` by group (function with project, logic, timing, layout, decks), each
with its own output folder, the timing and layout groups with ``--record``::

   PASS  lock, design, bench (16 of 16), coverage, mutants, gatesim (24 of 24), goals
   PASS  size, structure, equiv, crossings
   PASS  placement, macros, grid, power (165.7 mW), parasitics, corners, exceptions, constrained, sdc
   OPEN  slack        setup -0.761 ns (ss, fit multiply and accumulate, 37 endpoints, 6.93 ns in all)
                      hold -0.374 ns at ss, -0.342 at tt, -0.228 at ff (bank 3 inputs, 10 to 23 endpoints)
   OPEN  electrical   762 slew and 32 capacitance pins at ss; bank 6 addr1[3] 4.447 ns,
                      Doppler dout0[22] 75.94 fF
   OPEN  clocks       slew 802.63 ps at tt on 2 of 9,989 pins (u_traj_store.bank_data[9]/CLK)
   OPEN  routing      16 shorts, 130 met1 and 93 met2 short markers, spacing on met1 to met4
   OPEN  antenna      335 nets
   OPEN  rtl          1,881 of 9,998 registers and 78 SRAM inputs differ
   ERROR ir           the feed points of signoff/hagen_che.sources.toml were those of the r11 die
   figures: setup_slack_ns=-0.76094 hold_slack_ns=-0.37419 power_mw=165.72 cell_area_um2=1.0469e+06
            die_area_um2=4.9434e+06 wire_length_um=4.6909e+06 synth_cells=80219

Crossings now pass: the reset copy samples the synchronizer's second stage. The rtl comparison
still fails with layout and RTL of the same commit, so the stale layout of r11 was not its cause.
Its points file lists 1,466 unmatched registers, 415 that differ and 167 undecided, with
registers on both sides that have no partner (for example u_doppler.refresh_pipe and
u_doppler.job_slot); equivalence with the synthesized netlist is proved and the gate-level bench
passes, so the mismatch lies between the RTL as sign-off reads it and the synthesized netlist.

The feed points were written again from the r12 database (330 VDD and 325 VSS points) and the ir
check run again on its own.
With them it passes at 0.32% (5.8 mV) at 165.7 mW.

The project's scan shift check traced and flushed the nine chains of the routed netlist (1,218 to
1,219 flops on core_clk, 235 on ring_clk, the 8 spare flops of ECO 1 off the chains) in 343 s.

LVS found 4 shorts (449 in r11) and 124 wires that touch an SRAM's inner met1 at its edge (4,415
in r11), 99 on the banks and 25 on the 1 KB memories, all where the router left violations::

   fail shorts: 4 shorts: VDD [_067568_/VPB (407.33, 918.00)] with _067478_ [u_doppler.u_mem.u_sram/addr1[2] ...
   fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 99 faults at the macro's edge: a wire touches its inner met1 at (525.55, 1151.02) ...

DRC took 79 minutes and found 162 markers of seven rules::

   fail rule/m1.2: 49 of 'm1.2 : min. m1 spacing : 0.14um' at (1508.13, 899.01) ...
   fail rule/m4.2: 51 of 'm4.2 : min. m4 spacing : 0.3um' at (2109.20, 1140.09) ...
   fail rule/npc.2: 24 of 'npc.2 : min. npc spacing ...' at (1519.00, 1021.20) ...
   m4.4a (16), m3.2 (13), m2.2 (7), m1.7 (2)

The met1 and met2 markers sit at the router's violations in the channel. The met4 spacing markers
along y = 1140 um (the north banks' lower edge) and the npc.2 markers in the channel were not
read further in this run.

Repair on the routed database
-----------------------------

The repair stage (``flow/eco.tcl``) was run on the routed database beside sign-off, with each
corner extracted in a session of its own. Its extracted figures before repair equal sign-off's
(WNS -0.761 ns, hold -0.374 ns, bank 6 addr1[3] at 4.45 ns). A first attempt locked every
unchanged cell around legalisation and failed on one upsized gate, a second on one resized wire
buffer that had been held (FIRM) at a row end; the stage now lets every cell move and frees
resized cells. Then::

   after repair, before rerouting
   wns max -0.460
   tns max -1.351
   worst slack min 0.041
   eco: 295 cells new or resized, 793 nets rerouted
   [INFO DRT-0199]   Number of violations = 5355.  (first pass, then 1105, 376, 331, ..., 228)
   [INFO ANT-0002] Found 334 net violations.

Timing of the repaired and rerouted database, extracted again at both corners and read in OpenSTA
with the functional SDC (a check of our own, not sign-off)::

   wns max -0.161
   tns max -0.480
   worst slack min 0.044
   u_traj_fit.partial[1][18]$_DFF_P_/D   15.11   15.27   -0.16 (VIOLATED)

The slew misses on the port-1 tie nets stay (4.42 ns), since the repair leaves constant nets
alone. The repaired database was not streamed or signed off in this run.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r12, routed
     - r12, after repair (own extraction)
   * - global route overflow
     - 4,883
     - 960
     - 
   * - router violations
     - 13,739
     - 340
     - 228
   * - setup WNS at ss (ns)
     - -1.073
     - -0.761
     - -0.161
   * - hold WNS (ns)
     - -0.081
     - -0.374
     - +0.044
   * - antenna nets
     - 1,041
     - 335
     - 334
   * - LVS shorts
     - 449
     - 4
     - not run
