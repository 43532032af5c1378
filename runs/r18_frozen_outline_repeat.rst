Frozen outline, repeated on a new machine
==========================================

Run r18 took the commits of run r17 (RTL cccfddb, flow 6b9b06e) through the flow again from
synthesis, at the same 12 threads, on a machine that replaced the one r17 ran on; r17 had ended
in its detailed route. Nothing in the flow changed between the two, so every stage that both
reached is compared below.

Synthesis to global route: the same as r17
-------------------------------------------

Each figure of r17's record came out again:

.. list-table::
   :header-rows: 1

   * - stage
     - r17
     - r18
   * - synthesis
     - 678,809 um2
     - 678,808.5 um2 (80,193 cells)
   * - placement
     - WNS -0.239 ns, TNS -0.906 ns, 33 macro tie buffers
     - the same (interpolation's ``filter_sum[1][18]``), 63 port-1 tie cells merged away
   * - clock tree and its repair
     - WNS 0.000 ns, hold +0.100 ns, setup skew 1.337 ns, 463 hold buffers
     - the same, with one clock net split by two buffers
   * - global route
     - 331 overflowing gcells, WNS -1.461 ns, TNS -60.6 ns, hold +0.027 ns
     - the same (TNS -60.591 ns)

The stages took 21 minutes to the end of synthesis and floorplan (12:16 to 12:28), 9 to the
end of placement, 8 for the tree stage and 7 for global routing.

The rtl comparison of the synthesized netlist
---------------------------------------------

Sign-off's rtl check ran on a database read from r18's synthesized netlist (the floorplan stage's
database, ``-D final=``, 439 s): 152 of 10,456 registers unpaired, all in the interpolation
datapath, and the held rows' bits 0 and 1 of the rotation trees only in the RTL::

   u_freq_interp.u_datapath.g_rotation[2].g_late[0].rows   74 bits
   u_freq_interp.u_datapath.g_rotation[3].g_late[0].rows   74 bits
   u_freq_interp.u_datapath.g_filter[0..1].high_first[19]  2 bits
   u_freq_interp.u_datapath.g_filter[0..1].g_late[0].rows  4 bits
   u_freq_interp.u_datapath.filter_sum[2..3][18]           2 bits

The register cells themselves keep their names (``g_rotation[2].g_late[0].rows[10]$_DFF_P_`` is
in the netlist); what differs is their next-state logic. Synthesis sets the constant carry bits 28
and 56 of every rotation tree's held rows to 0, and filters 2 and 3 keep 18 of their 20
high_first bits. These registers are now listed in the configuration's ``[[retimed]]`` entry
(commit 3004811). With that entry the check passes on the same database (7 of 7 items, 788 s),
with 374 of 30,948 compare points resting on 64 random runs of 20,000 cycles rather than a
proof; the weight engine's products are among them. That is a weaker comparison for these
registers than a proof, and it is listed as such in the README.

Detailed route
--------------

The first route (passes 0 to 8) took 62 minutes (13:10 to 14:12) and ended at 215 violations (r16:
180): 158 shorts and 57 metal spacing. 74 lie in the read-select square above bank 6 (x 1,400
to 1,800 um, y 600 to 800), and about 130 along the west and north core margins, on the shared
port-1 tie nets and the port-1 clock net of the Doppler memory and TS0 to TS2::

   pass        0       1       2       3      4    5    6    7    8
   violations  45,135  20,833  19,032  3,057  784  464  331  229  215
   most frequent nets: macro_tie_net_038770 38, macro_clock_buffer_0_net 30,
                       macro_tie_net_3238802 22, net32958 22, macro_tie_net_3038800 21, VDD 17

Antenna repair and second route
-------------------------------

check_antennas found 867 nets (1,024 pins) after the first route (r16: 911). The repair, at a
15% margin, stopped on its own legaliser (DPL-0036, 18 diodes), and the stage's wider
legalisation placed them, up to 458 um from where the repair had put them; 1,089 nets were
rerouted. The stage took 46 minutes (14:12 to 14:58). The second route ended at 19 violations
(r16: 72), 12 shorts and 7 metal spacing: 12 on the Doppler memory's shared
port-1 address tie net (macro_tie_net_2538795, north margin), 7 in the read-select square. check_antennas then found
35 nets (37 pins; r16: 36).

Repair stage
------------

Extraction of both corners, then, on the routed database (setup on the functional view at ss
-0.103 ns on 18 endpoints, hold -0.048 ns):

* repair_design: 224 slew and 4 capacitance misses; 130 cells resized, 67 buffers in 182 nets,
  and 51 of the new buffers sized again for their wires (commit 0e87a53);
* setup repair to +0.087 ns (5 cells resized, 1 pin swap), hold repair to +0.041 ns (23
  buffers);
* legalisation with the unchanged cells locked: 224 cells new or resized, largest move 152.5 um,
  271 nets rerouted. The router needed 15 passes, from 4,144 violations to none;
* antenna repair after that reroute (new in this flow): check_antennas found 40 nets (43 pins),
  the repair put in 85 diodes, and the router went from 1,237 violations to none in 4 passes.
  Its report line reads "0 nets rerouted", although the router ran again on the changed nets:
  the count in ``flow/antenna.tcl`` does not see the nets of this stage's new diodes, and it is
  not a measure here. check_antennas then found 5 nets (8 pins).

The stage took 41 minutes (14:58 to 15:39, extraction included); the final stage and the GDS
(145.9 MB) took 2 more. The whole run, synthesis to GDS, took 3 h 24 min.

An aborted view build
---------------------

``make THREADS=2 views``, started on the finished run, began to rebuild from placement: the
stamps hash each stage's command line, which holds the thread count. It was stopped within a
minute, in the initial placement; it had rewritten only ``4_0_registers.odb``, its register list
and two logs, and removed the placement stamp. The placement database and every later one are
those of the 12-thread run; the stamp was written again for them (stamp only, no rebuild), and
the views were built with ``make THREADS=12 views``. The README now says to run later targets
with the run's thread count.

Sign-off of the final database
------------------------------

By group, each into its own folder (``--only GROUP --out build/signoff/r18_GROUP``), beside one
another from 15:48; the function group (lock, design, bench, coverage, mutants) ran during the
detailed route.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - r16 (final database)
     - r18 (final database)
   * - setup at ss (every mode)
     - -0.027 ns, 1 endpoint
     - +0.083 ns
   * - hold (worst corner)
     - +0.041 ns
     - +0.041 ns
   * - slew pins over at ss
     - 310
     - 119 (70 of them antenna diodes), worst ``u_traj_fit.multiply_sample[247]`` 1.496 ns
   * - capacitance pins over at ss
     - 36
     - 1, bank 5's dout0[9], 28.61 fF against 27.56
   * - clock slew at tt (at most 150 ps)
     - passes
     - 178.5 ps on 1 pin, bank 3's ``read_issued``
   * - router violations, opens, shorts
     - none
     - none
   * - antenna nets
     - 60
     - 5
   * - rtl comparison
     - 1,378 registers and web0 unpaired
     - passes, 374 of 30,948 points on random runs
   * - LVS
     - passes
     - passes (31 minutes)
   * - DRC
     - not run
     - passes (63 minutes; the SRAMs are black boxes, density not checked)
   * - power on the workload
     - 157.9 mW
     - 157.4 mW
   * - static IR drop
     - 0.32%
     - 0.34% (6.11 mV at bank 0; VSS 0.32%)

The worst slew net, net25642, is driven by a placement buffer (clkbuf_16), reaches
``u_traj_fit.multiply_sample[247]`` and ``[119]`` over a span of 256 x 620 um and carries 4
antenna diodes of the route stage; its loads saw 1.67 ns before the repair stage and 1.496 ns
after it, so that stage's repair_design lowered its slew but did not mend it. 70 of the 119 pins
over are diode pins on such nets. The stage's log warns three times that there are no estimated
parasitics and that wire load models are used (EST-0027), and repair_design reports no miss left
after its pass (224 slew misses found, "Remaining 0"). A probe on the final database (OpenROAD, the slow
Liberty, sign-off's ss extraction read as SPEF, the functional SDC, ``repair_design -slew_margin
10 -cap_margin 10`` as in the stage) showed the same: EST-0027, 55 slew and 5 capacitance misses
found, all 55 nets reported repaired with 4 buffers and 5 resizes, and ``report_check_types``
on the extracted timing still listing 109 of its 111 violating pins; net25642, with 0.498 pF of
routed wire and its loads up to 870 um from the driver (253 um east and 620 um south), kept 1.496 ns. The
repair stage therefore needs parasitics that repair_design uses, or a wire length limit, for the
next run. A second probe with ``-max_wire_length 500`` found 857 long wires (by its own length
estimate) and put in 891 buffers in 875 nets, one of them on net25642 (a clkbuf_1, which the
stage's buffer sizing would replace); how the extracted timing looks after such a change and its
reroute was not run.

Of the 5 antenna nets, 4 are shared port-1 address tie nets, on met3
and met4 (banks 1, 3 and 6 and the Doppler memory), on which the router's repair puts no more
diodes once a net has one (GRT-0243).

bench 16 of 16, gatesim 24 of 24 (synthesized and final netlists, 896 s), goals 2 of 2 (13,984
cycles, 14 cycles latency), size (80,184 cells), equiv, structure, crossings, placement,
macros, grid, routing, power, corners, parasitics, sdc, constrained and exceptions pass. The
first ir run failed (ERROR): one feed point of r17's file, generated before the Doppler gap
widened, lay on no VDD wire; the points were generated again from r18's final database (commit
2f6e2c9) and ir ran again. scan_shift.py shifts all 9 chains of the final netlist (10,283 flops
on chains, the 8 ECO 1 spares on none, 458 s), and the ECO 2 bit check finds all 28 bits.

A stray report in the project's root
------------------------------------

``global_route -end_incremental`` in ``flow/antenna.tcl`` has no ``-congestion_report_file``,
and the run left a congestion report named ``-output_guide_coverage`` in the project's root
(written at 15:25, during the repair stage's antenna repair). It was deleted and not committed.
The call now writes its report beside the router's report of the stage
(``route_drc_congestion.rpt``, ``eco_antenna_drc_congestion.rpt``); no run has used that change
yet.

A whole sign-off run
--------------------

``signoff run signoff/hagen_che.toml -D final=build/r18/6_final --out build/signoff/r18_whole``
ran every check at once on the final database, from 18:05 to 19:14
(4,105 s; drc 4,088 s and lvs 2,099 s of it, run beside the other checks). Its verdict was
SIGNOFF FAIL: 26 checks passed; antenna, clocks and electrical were open with the figures of
the by-group run above; frozen, rebuilt, levels and faults were not applicable; and record
failed, since ``runs/signoff.csv`` still held figures of an older run (hold -0.517 ns, cell area
1,051,310 um2, 1,944 excepted endpoints, 166.68 mW) and had no ``synth_cells``. The run's own
figures: cell area 1,006,419 um2, utilisation 69.7% of the core by sign-off's measure (macros
counted), 109,212 placed cells, wire 4,566,776 um, 789,102 vias, setup +0.083 ns and hold
+0.041 ns, clock skew 0.834 ns, power 157.4 mW. It was not recorded (no ``--record``), since the
next run's repair stage was already changing the database.
