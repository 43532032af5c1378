Repair stage edits for slew, clock pins and macro ties
=====================================================

Run r19 took run r18's databases to the end of detailed routing (RTL cccfddb, flow of r18 with
commit 82847ae, 12 threads) and ran the route stage and the repair stage again, with new edits in
the repair stage (``flow/eco.tcl``) aimed at r18's three open sign-off items: 119 pins over the
slew limit at ss, one register clock pin at 178.5 ps of slew at tt, and 5 nets over the antenna
rule, 4 of them shared port-1 address tie nets.

Route stage: the same as r18
----------------------------

The route stage ran again because ``flow/antenna.tcl`` had changed (its congestion report's
name, commit 82847ae). It took 42 minutes (18:20 to 19:02) and ended as r18's did: 35 nets and 37
pins over the antenna rule after its second route.

What r18's slew misses were
---------------------------

A probe on r18's final database (OpenROAD, the slow Liberty, sign-off's ss extraction read as
SPEF) listed the 32 nets behind the 119 pins. 27 of them span 500 to 955 um of half-perimeter and
were routed 1,400 to 3,000 um, much of it on met1 and met2 (rc_slow.tcl: 1.66 ohm/um there
against 0.23 on met3 and met4); 5 span 111 to 176 um and were routed 265 to 557 um, driven by
xnor2_4, xor2_4 and a21oi_4 cells. One is a leaf-level clock net (955 um, 0.86 ns at its loads),
one the tie net from a conb_1 to a macro tie buffer. ``estimate_parasitics -global_routing``
after ``global_route -start_incremental`` on r18's repaired database gave the worst net 0.595 pF
against 0.498 extracted, and 1.96 ns of slew against 1.50.

The edits
---------

All are judged on the SPEF that the stage extracts at ss, before any edit:

* signal nets whose loads see more than 0.6 ns (80% of the SDC's 0.75) get a buf_8, or two past
  1.2 ns, on the line from the driver to the loads' centre (``ECO_SLOW_NETS``);
* clock nets whose loads see more than 0.5 ns are routed again (``ECO_CLOCK_NET_SLEW``);
* a register clock pin more than 300 um from its net's driver gets a clkbuf_2 beside it;
* each macro pin of a shared tie buffer gets a conb_1 of its own beside it, on the side of the
  macro nearest the pin that has rows; the buffer, its net and its diodes go
  (``ECO_SPLIT_TIES``).

repair_design with estimates from the global routes was tried first, in a probe on r18's routed
database: repair_timing then stopped with RSZ-0074 ("found route to 2 pins, expected 5") on a
net whose route the incremental router had rebuilt from the detailed wires, so the stage keeps
repair_design on the SPEF as before.

On r18's routed database (probe to legalisation, 4 threads): 3 clock nets over 0.5 ns
(``clknet_5_21__leaf_core_clk_root_regs`` at 0.864 ns), 8 tie buffers replaced by 71 tie cells,
3 clock pins buffered (bank 3's ``read_issued`` 701 um from its driver), 488 signal nets over
0.6 ns given 508 buffers. The first legalisation left 4 tie cells unplaced (DPL-0036): they had
been put above banks 0 and 1, outside the core; with the side chosen among those inside the
core, every new cell was placed.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - edits
     - reroute violations by pass
     - end
   * - 1 (19:02)
     - all, rerouted clock nets on met3-met4
     - 11,492, 3,405, 2,641, 1,640, 1,441, 1,409, 1,400
     - stopped in pass 7 (20:15): not converging, about 10 minutes a pass
   * - 2 (20:15)
     - all, clock nets on met1-met4
     - 11,405
     - stopped in pass 1 (20:44), to judge the edits apart
   * - 3 (20:44)
     - no tie split, clock nets on met1-met4
     - 11,195, 3,510, 2,793, 1,771
     - stopped in pass 4 (21:26): the pattern of attempt 1
   * - 4 (21:27)
     - no slow-net buffers; ties split, clock pin buffers, slow clock nets rerouted
     - 3,138, 588, 452, 39, 15, 15, 0
     - crashed at 21:48 in the antenna repair after the reroute (signal 11)
   * - 5 (22:00)
     - no slow-net buffers, no tie split; clock pin buffers, slow clock nets rerouted
     - 4,121, 589, 467, 36, 26, ... 3, 0 (15 passes)
     - final database and GDS at 22:47 (commit 5d79b8c)

r18's reroute, for comparison, went 4,144, 621, 464, 39, 28, ... and none after 15 passes, with
271 nets rerouted; attempts 1 to 3 rerouted 629 or 630 nets and routed about 500 new ones. The
common edit of the stalled attempts is the slow-net buffers. A legalisation probe of attempt 1's
edits found that 92 of the 508 buffers had their place on the line inside a macro and were moved
up to 258 um (mean 26 um), 10 of them into the soft blockages over the macro channels.

A diagnostic copy of the stage (attempt 2's edits: slow-net buffers and ties split, clock nets on
met1-met4; r18's routed database and SPEF, 3 threads, three router passes, 20:44 to 21:49)
wrote the router's report after its third pass: 2,004 violations (1,523 shorts, 476 metal
spacing; 1,106 on met1, 799 on met2), 509 of them on the new slow-net buffers' nets, 3 on the
new tie nets, and 1,943 in one 200 um square, x 2,200 to 2,400 um and y 400 to 600 um: the
trajectory fit's multipliers, where r18's five short slow nets lie and were routed three to
five times their half-perimeter. The slow-net buffers went into the most crowded square of the
core, and that square did not route. It also crashed in the antenna repair, as attempt 4 did.

Attempt 4 routed to none, and then ``repair_antennas`` stopped on signal 11 in
``RepairAntennas::setDiodeLoc`` (``dbInst::getBBox``), with 58 nets over the rule (61 pins). Both
crashed sessions had deleted the tie buffers, their diodes and, where they fed nothing else, their
tie cells earlier in the session (``odb::dbInst_destroy``); attempts 1 to 3 never reached the
antenna repair. That the deletions cause the crash is a reading, not a test. Tie splitting and
slow-net buffers are off in the flow's defaults (``ECO_SPLIT_TIES = 0``, ``ECO_SLOW_NETS = 0``,
commit 5d79b8c); the far clock pin buffers and the reroute of slow clock nets stay on.

Setup in attempt 1's stage, on the SPEF with its new nets unestimated: repair to +0.026 ns
against the 0.08 ns margin ("unable to repair all setup violations"; r18: +0.087).

Attempt 5: the final database
-----------------------------

The stage buffered the same 3 clock pins and rerouted the same 3 clock nets; repair_design found
224 slew and 4 capacitance misses as in r18 (130 cells resized, 67 buffers in 182 nets), setup
repair reached +0.044 ns (23 endpoints at the start, 18 cells resized; r18 +0.087 ns from 18),
hold repair +0.040 ns (34 buffers). 248 cells were new or resized and 310 nets were rerouted; the
router went to none in 15 passes, check_antennas then found 42 nets (46 pins), the repair put in
86 diodes, and the second reroute went 1,362, 186, 84, 2, 2, 0. check_antennas then found 6 nets
(9 pins). The stage took 47 minutes (21:59 to 22:46), extraction included.

Sign-off by group of this final database, each group into its own folder
(``signoff run signoff/hagen_che.toml -D final=build/r19/6_final --only GROUP --out
build/signoff/r19_GROUP``), from 22:48:

.. list-table::
   :header-rows: 1

   * - sign-off item
     - r18
     - r19
   * - setup at ss (every mode)
     - +0.083 ns
     - +0.082 ns
   * - hold (worst corner)
     - +0.041 ns
     - -0.048 ns at ff and -0.036 ns at tt, one endpoint in both modes:
       ``u_freq_interp.u_datapath.g_filter[1].g_late[0].rows[188]`` to the scan data pin of
       ``u_freq_interp.port1_address[2]``
   * - clock slew at tt
     - 178.5 ps on 1 pin
     - passes, worst 134.1 ps
   * - slew pins over at ss
     - 119, worst 1.496 ns
     - 119, worst 1.522 ns (the same net25642)
   * - capacitance pins over at ss
     - 1
     - 1 (the same pin)
   * - antenna nets
     - 5
     - 6, with the same 4 shared tie nets
   * - router violations
     - none
     - none
   * - power on the workload
     - 157.4 mW
     - 157.4 mW

rtl, equiv, structure, crossings, size, gatesim (24 of 24), placement, macros, grid, routing,
power, corners, parasitics, sdc, constrained and exceptions pass. goals errored in the gatesim
group, since the bench that gives its figures was not in that run. LVS passes (1,937 s). DRC
was started with the other groups and was still running after 50 minutes, when this record was
committed; it has no result (r18's took 63 minutes).

The buffer beside bank 3's ``read_issued`` mended the clock pin. The hold miss is new: the
repair stage fixes hold on the SPEF extracted before its edits, and the three clock nets that it
routes again, and the new clock pin buffers, change clock arrivals after that repair. Which of
them moved this path was not traced. r18's final database therefore stays the signed-off
reference, and the next run needs a hold check, and repair, after the repair stage's reroute.

The stray congestion report again
---------------------------------

r18's record had moved the congestion report of ``global_route -end_incremental`` beside the
router's report with ``-congestion_report_file``. Run r19 used that change, and a report named
``-output_guide_coverage`` appeared in the project's root again (22:30, during attempt 5's
antenna repair), while no report under the given name was written. It was deleted and not
committed. Both ``-end_incremental`` calls (``flow/antenna.tcl``, ``flow/eco.tcl``) now run from
the stage's reports folder, without the option; no run has used that change yet.

Later finding
-------------

A probe on r19's and r18's sign-off parasitics (shift mode, ff) traced the hold miss: r18 had a
hold buffer on the path into ``port1_address[2]``'s scan data pin (+0.264 ns), r19 had none.
The register's capture clock runs through ``clknet_5_21__leaf_core_clk_root_regs``, the slow
clock net that r19 touched to route it again. A net whose pins change loses its extracted
parasitics in the stage's timer, so the hold repair would have seen that register clocked by an
ideal wire; this is read from how the timer treats such nets and was not traced inside the tool.
Without that reroute, run r20's hold repair put a buffer on the path again (r20's record).
