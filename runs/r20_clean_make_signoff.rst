A clean make signoff, recorded
==============================

Run r20 is ``make THREADS=12 signoff SIGNOFF_ARGS=--record`` in a fresh clone of the project
at commit 42155c9 (RTL cccfddb, frozen), with an empty build folder, from 00:26. It runs the
whole flow, the hand-off views, the test cases, the scan shift, ECO 2 bit and four-state checks
and then ``signoff run signoff/hagen_che.toml --out build/signoff/hagen_che --record``, which
renews ``runs/signoff.csv``.

What changed in the flow since run r18
--------------------------------------

Only the repair stage (``flow/eco.tcl``) and the working folder of its and the route stage's
``global_route -end_incremental``:

* a register clock pin more than 300 um from its clock net's driver gets a clkbuf_2 beside it
  (from run r19; it mended bank 3's ``read_issued``);
* clock nets over 0.5 ns at their loads are listed and no longer routed again
  (``ECO_SLOW_CLOCKS = 0``). In run r19 the worst of them,
  ``clknet_5_21__leaf_core_clk_root_regs``, kept its slew (0.858 ns at sign-off against
  r18's 0.859), and touching it cost hold: a net whose pins change loses its extracted
  parasitics in the timer, so the stage's hold repair would see the registers behind it clocked
  by an ideal wire (read from how the timer treats such nets, not traced inside the tool). A
  probe on r19's sign-off parasitics (shift mode, ff) showed the missed path: r18 had a hold
  buffer (hold39905, clkdlybuf4s50_1) between ``g_filter[1].g_late[0].rows[188]`` and
  the scan data pin of ``u_freq_interp.port1_address[2]`` (+0.264 ns), r19 had none (-0.048 ns);
* each register clock pin on a clock net that the stage touches gets a hold uncertainty of
  0.15 ns in the stage's session (the SDC's 0.05 and 0.1 for the wire that the timer no longer
  sees); the same probe showed that a pin's uncertainty takes the place of the clock's (slack
  -0.048 to -0.148 ns with 0.15 on the capture pin);
* both ``global_route -end_incremental`` calls run from the reports folder. This run left no
  file named ``-output_guide_coverage`` anywhere in the clone or its build folder.

Beside the run, from 00:40, the new repair stage ran on r19's routed database (the same as
r18's) at 3 threads, as a probe: its repair before the reroute matched r20's below (26 hold
buffers, hold +0.041 ns, 230 cells new or resized, 280 nets rerouted), and it was stopped in the
reroute's sixth pass, at 27 violations, to free its cores.

Synthesis to the route stage: the same as r18
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - r18
     - r20
   * - synthesis
     - 80,193 cells
     - 80,193 cells
   * - clock tree and its repair
     - WNS 0.000 ns, hold +0.100 ns
     - the same
   * - global route
     - 331 overflowing gcells, WNS -1.461 ns, TNS -60.591 ns, hold +0.027 ns
     - the same
   * - first detailed route, passes 0 to 8
     - 45,135 to 215 violations
     - the same, pass for pass
   * - antenna repair and second route
     - 867 nets over the rule, legaliser stop (DPL-0036), 1,089 nets rerouted, 19 violations
     - the same, pass for pass

Congestion after global routing (``scripts/congestion_map.py reports/congestion.rpt 200``)::

   331 overflowing gcells, counted in 200 um regions (x to the right, y up)
     1400   59   18    0    0    0   33    0    0   21   20    0    0   30    3
     1200   97    0    0    0    0    0    0    0    0    0    0    0    0    0
     1000   44    0    0    0    0    0    0    0    0    0    0    0    0    0
      800    0    0    0    0    0    0    0    0    0    0    0    0    0    0
      600    0    0    0    0    0    0    0    0    0    0    0    0    0    0
      400    0    0    0    0    0    0    0    0    0    0    0    0    0    0
      200    0    0    0    0    0    0    0    0    0    0    0    0    0    0
        0    0    1    1    0    0    1    0    1    0    0    2    0    0    0
   most frequent nets: net:macro_clock_buffer_0_net 88, net:macro_tie_net_038770 88,
     net:macro_tie_net_2538795 42, net:macro_tie_net_3138801 40, net:macro_tie_net_3038800 32,
     net:macro_tie_net_3238802 32, net:macro_tie_net_538775 2, net:macro_tie_net_2938799 2

The overflow lies in the west and north core margins, beside the port-1 pins of the Doppler
memory and of TS0 to TS2: the shared port-1 tie nets and the Doppler memory's port-1 clock net.

Repair stage
------------

On the extracted routed database (setup on the functional view at ss -0.103 ns on 18 endpoints,
hold -0.048 ns, the same as r18):

* 3 clock pins buffered (``output_settings[3]`` 319 um, ``value_rounded[8]`` 300 um and bank 3's
  ``read_issued`` 701 um from their drivers); 3 clock nets listed over 0.5 ns and left alone;
* repair_design: 224 slew and 4 capacitance misses, 130 cells resized, 67 buffers in 182 nets,
  51 of them sized again for their wires;
* setup repair to +0.087 ns (5 cells resized, 1 pin swap); hold repair from -0.048 ns on 26
  endpoints to +0.041 ns with 26 buffers (r18: 23);
* 230 cells new or resized, 280 nets rerouted; the router went from 4,193 violations to none in
  15 passes;
* antenna repair: 38 nets over the rule, 83 diodes, the router from 1,123 violations to none in
  7 passes; check_antennas then found 5 nets (9 pins).

Times
-----

Synthesis 00:26 to 00:29, floorplan to 00:37, placement to 00:45, tree to 00:50, global route
to 00:57, first detailed route to 01:48 (51 minutes), route stage to 02:19, repair stage (its
extraction included) to 02:55, final stage and GDS (145.9 MB) at 02:56: 2 h 30 min to GDS.
Views, test cases, the scan shift (256 s), the ECO 2 bit and four-state checks then ran, and
sign-off from 03:05.

The floorplan stage took 8 of those minutes in one Python loop over every instance for each
short row. Commit c83c2ac looks the taps up by row height instead; on this run's synthesized
netlist the stage then took 10.6 s and wrote a floorplan database identical byte for byte to
this run's (``cmp``). The flow of later commits is therefore this run's flow, 8 minutes faster.

Project checks on the final database
------------------------------------

* ``scripts/scan_shift.py``: all 9 chains shift their pattern (10,283 flops on chains, the 8
  ECO 1 spare flops on none, 256 s);
* ``scripts/check_eco_bits.py``: all 28 ECO 2 bits are the Q of flip-flops, in the synthesized
  netlist and in the final database;
* ``scripts/xcheck.sh``: passes (2,328 core cycles, 1,706 estimates, no unknown sample).

Sign-off
--------

``signoff run signoff/hagen_che.toml --out build/signoff/hagen_che --record``, from 03:05 to
04:06 (the checks side by side; drc 3,638 s, lvs 1,879 s, rtl 1,498 s, ir 1,156 s). The whole
make target took 220 minutes (00:26 to 04:06). Verdict::

   SIGNOFF FAIL hagen_che (not signed off): 25 passed; failed: slack, clocks, record;
   open: antenna, electrical; not applicable: frozen, rebuilt, levels, faults

slack, clocks and record each failed on one item only: a pending row under which nothing fails
any more (``hagen_che:slack:hold/*`` from r19's hold miss, ``hagen_che:clocks:*`` from r18's
clock pin, ``hagen_che:record:*`` from the stale ``runs/signoff.csv``). Every other item of the
three passed, and the record check wrote its 15 figures into ``runs/signoff.csv``. The three
rows and the row that said make signoff had not run were removed at commit 1cad63d.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - r18 (by group and a whole run)
     - r20 (make signoff)
   * - setup at ss (every mode)
     - +0.083 ns
     - +0.081 ns, ``u_traj_fit.multiply_sample[192]`` to ``partial[3][45]`` (func)
   * - hold (worst corner)
     - +0.041 ns
     - +0.042 ns at ff, ``sym_fft[0]`` to the scan data pin of ``u_doppler.carry_a[23]``
   * - slew pins over
     - 119 at ss (worst 1.496 ns), 15 at tt
     - 119 at ss (worst 1.507 ns, ``multiply_sample[247]`` and its diode ANTENNA_1072), 15 at
       tt (1.045 ns), 3 at ff (0.756 ns)
   * - capacitance pins over at ss
     - 1, bank 5's dout0[9], 28.61 fF against 27.56
     - the same
   * - clock slew at tt (at most 150 ps)
     - 178.5 ps on bank 3's ``read_issued``
     - 134.1 ps
   * - clock skew, port skew
     - 0.834 ns (port skew not in r18's record)
     - 0.833 ns, 0.349 ns
   * - antenna nets
     - 5
     - the same 5: ``_060851_`` (met3 at place32032/A, 4,587 against 3,745) and the shared
       port-1 tie nets of banks 1, 3 and 6 and the Doppler memory (up to 4,341 against 400)
   * - routing, LVS, DRC
     - pass
     - pass (the SRAMs are black boxes; density not checked)
   * - rtl comparison
     - passes, 374 of 30,948 points on random runs
     - the same
   * - power on the workload, static IR drop
     - 157.4 mW, 0.34%
     - 157.43 mW, 0.34% on VDD (6.11 mV at bank 0), 0.32% on VSS
   * - bench, gatesim, goals
     - 16 of 16, 24 of 24, 13,984 cycles and 14 cycles of latency
     - the same
   * - coverage, mutants
     - 99.6% and 98.9%; 26 of 30 and 19 of 20
     - the same, with the same five survivors
   * - cells (size check), cell area, wire
     - 80,184, 1,006,419 um2, 4,566,776 um
     - 80,184, 1.0065e6 um2, 4.5667e6 um (as recorded)

The worst setup path (func, ss_100C_1v60, from ``build/signoff/hagen_che/timing``), cut to its
ends::

   Startpoint: u_traj_fit.multiply_sample[192]$_DFF_P_ (core_clk)
   Endpoint: u_traj_fit.partial[3][45]$_DFF_P_ (core_clk)
        4.8834 ^ u_traj_fit.multiply_sample[192]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        5.8273 ^ u_traj_fit.multiply_sample[192]$_DFF_P_/Q
        ... 19 cells: buffers, a22oi, xnor2, xor2, or2, nand2, two maj3_1 (1.08 and 0.84 ns)
       14.1300 v u_traj_fit.partial[3][45]$_DFF_P_/D
       14.8772 ^ u_traj_fit.partial[3][45]$_DFF_P_/CLK (capture, 10.937 ns later)
       -0.3300   clock uncertainty
       +0.1457   clock reconvergence pessimism
       -0.4821   library setup time
       14.2109   data required time
        0.0808   slack (MET)

The worst hold path (shift, ff_n40C_1v95)::

   Startpoint: sym_fft[0]$_DFFE_PP_ (core_clk)
   Endpoint: u_doppler.carry_a[23]$_DFF_P_ (core_clk), scan data pin
        1.4251 ^ sym_fft[0]$_DFFE_PP_/CLK
        1.6499 ^ u_doppler.carry_a[23]$_DFF_P_/SCD
        1.6578 ^ u_doppler.carry_a[23]$_DFF_P_/CLK (behind u_doppler.u_mac_gate.u_gate_clone27)
        0.0500   clock uncertainty
       -0.0315   clock reconvergence pessimism
       -0.0682   library hold time
        0.0417   slack (MET)

With the rows removed, ``signoff run signoff/hagen_che.toml --only slack,clocks,record
--record --out build/signoff/hagen_che_rows`` ran on the same build in the clone, pulled to
commit 1cad63d (only the pending file and the floorplan stage's speed-up between the two, and no
stage rebuilt), from 04:15 to 04:25::

   PASS  slack        42 of 42 items passed, 377 s
   PASS  clocks       16 of 16 items passed, 613 s
   N/A   record       3 figures were written to runs/signoff.csv, not compared
   figures: period_ns=10.937 setup_slack_ns=0.08084 hold_slack_ns=0.041686

``runs/signoff.csv`` came out unchanged. A whole run after the removal would end with antenna
and electrical open and nothing else failing, by these two runs; it has not been run.

A probe: split ties with the antenna repair in a session of its own
--------------------------------------------------------------------

Run r19's per-pin tie cells ended in a crash of the antenna repair, in the session that had
deleted the shared tie buffers and their diodes. To see whether that session's deletions were
the cause, r20's routed database went through the repair stage with ``ECO_SPLIT_TIES = 1``
(a copy of ``flow/eco.tcl`` that writes the database after its reroute and stops before the
antenna repair; 12 threads, r20's extracted parasitics, 19 minutes): 8 tie buffers were replaced
by 71 tie cells, 301 cells were new or resized, 281 nets were rerouted, and the router went from
4,220 violations to none in 7 passes. check_antennas then found 54 nets (56 pins) over the
rule. A second session read that database and ran ``flow/antenna.tcl``'s repair as the stages
do: the router's repair counted 60 antenna violations and crashed 44 s in with signal 11 in
``RepairAntennas::setDiodeLoc`` (``odb::dbInst::getBBox``), as in r19. The crash therefore does not
come from deletions in the same session; which net or instance it meets was not traced. The
split stays off.

What is still open
------------------

* electrical: the slow nets cross or lie in the trajectory fit's multiplier square, and
  buffers need room there first (r19); the 3 pins at ff are new against r18 and lie on the
  same net as the worst pin at ss;
* antenna: the four shared tie nets; a tie cell a pin from the placement stage on has not
  been run, and the repair stage's split crashes the antenna repair in a fresh session too;
* the repair stage's antenna line still reports "0 nets rerouted" after 83 diodes.
