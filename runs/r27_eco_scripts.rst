ECO scripts at their causes, and make signoff on r26's base
============================================================

Run r26 left eco1 with 12 slew pins on two nets that its patch loads, and eco2 with setup
-7.600 ns, 587 slew and 36 capacitance pins, 482 cells added and moved against 400, and a failed
rtl check. This record gives the causes, the changes to the ECO scripts and the rtl check's
configuration, the trials that judged them on r26's databases, and run r27, which built and signed
off all three revisions with them.

Causes
------

*ECO 2's gates far from their registers.* ``eco/patch.py`` maps a gate of the patch onto a spare of
the revision's cluster where one of that kind is left, and places each new gate at the centre of
what it connects to. The accumulator and format registers of ECO 2 lie in two strips, at y = 57 to
92 um (``accumulator_value_i`` and ``fit_h_i``, x 2,404 to 2,794 um) and at y = 527 to 933 um (the
other three accumulators), while the eco2 spare cluster stands between them (x 2,484 to 2,674 um,
y 522 to 639 um). In r26, 68 of the patch's gates sat on those spares, up to 500 um from the
registers that they join, and the new gates chained between them followed: ``eco2_60`` at y 272 um
drove ``eco2_58`` at y 525 um through 1,505 um of wire. The spare cluster was placed at the centre of
all four accumulators, which serves none of them.

*No buffer where sizing ends.* ``eco/size.tcl`` sizes the drivers of the patch's nets within their
own family on placement estimates, and adds no buffer where a driver has no larger size (the base's
mux2i_4 ``_081189_`` on eco1, the xnor2_4 ``eco2_60`` on eco2).

*eco2's rtl check.* ECO 2 reads the accumulators' sign bit 33, so sign-off's rtl check has to prove
its next state, and the fan-in of that bit holds ``u_traj_fit.partial[k][101]``, a sign-extension
bit of a carry-save row. Synthesis keeps no register for the rows' top bits (bits 33, 67 to 72,
100 to 111, 113 and 135 of each accumulator's ``partial`` are absent from both the base's and
eco2's netlists; the synthesis log names bits 34 and 102 as constant), so the RTL's bit 101 has no
partner, and with it unproved the check failed on 214 registers.

*A tap behind a hold buffer.* Found in the first trial below: the patch took
``accumulator_value_i[15]`` from the output of ``hold41991``, a clkdlybuf4s50_1 that the base's
hold repair put on the scan path into ``u_freq_interp.fetched[44]``, because the patch picks the
copy of a signal nearest to the cluster, and buffers are transparent to its matching. The sizing
then made the delay cell a clkdlybuf4s50_2 and repair_design a buf_4, and that scan path missed
hold by 0.035 ns at ff.

Changes
-------

* ``eco/patch.py``: the centre of what each gate connects to is found with spares movable too; a
  spare farther than SPARE_REACH (100 um) from that centre is given back (inputs tied low, held
  dont_touch) and a new cell of the same kind takes its place there. A copy of a signal behind a
  delay cell is taken only when no other exists.
* ``eco/eco.tcl``: after the sizing, repair_design (slew and capacitance margins 40%, wire limit
  400 um) and repair_timing (setup margin 0.3 ns, at most 20 passes) run with every signal net that
  the patch did not change, and every cell that is not new and not on a changed net, held
  dont_touch; each takes its own flag back afterwards. A held load stops the buffering (RSZ-3006,
  "Load pin 'fit_h_i[9]/D' is dont_touch", in the first try), so the loads of changed nets stay
  free.
* ``eco/timing.tcl``: also the slew and capacitance pins over their limits at both corners.
* ``signoff/hagen_che_eco2.toml``: ``u_traj_fit.partial*`` under [[retimed]], with that reason.

Trials
------

Each trial ran ``make eco1-layout`` or ``make eco2-layout`` (``ECO_THREADS=4``) in a copy of the
working tree whose build folder linked r26's base folder (and, for eco2, r26's eco1 folder, held
by ``make -o``). Figures from ``eco/timing.tcl`` on the trial's own extraction, and
``eco/count.py``:

.. list-table::
   :header-rows: 1

   * - trial
     - setup, func ss (patch's paths)
     - hold, ff
     - slew / capacitance pins
     - cells added + moved (diodes)
   * - r26 eco1 (before)
     - +0.119 ns
     - +0.054 ns
     - 12 / 0 (sign-off)
     - 33 + 18 = 51
   * - eco1: spares given back (6), patch repair
     - +0.119 ns
     - +0.054 ns
     - 0 / 0
     - 42 + 11 = 53 (5)
   * - r26 eco2 (before)
     - -7.600 ns
     - +0.054 ns
     - 587 / 36 (sign-off)
     - 366 + 116 = 482 (234)
   * - eco2 on r26's eco1: spares given back (68), repair_design on the patch's nets only
     - +0.019 ns
     - -0.035 ns (scan path behind ``hold41991``)
     - 12 / 0, all r26 eco1's own
     - 294 + 38 = 332 (6)
   * - the same, no tap behind a delay cell, cells held too
     - +0.051 ns
     - +0.054 ns
     - 12 / 0, all r26 eco1's own
     - 295 + 41 = 336 (6)
   * - the same with repair_timing (setup margin 0.3 ns)
     - +0.119 ns (+0.346)
     - +0.054 ns
     - 12 / 0, all r26 eco1's own
     - 296 + 41 = 337 (6)

In the last eco2 trial repair_design added 89 buffers on 54 nets and repair_timing found 5
endpoints over its margin on placement estimates and added one buffer and one pin swap. The
antenna round found 4 of the patch's nets over the rule (r26: 50) and added 6 diodes. The
rtl check with the new [[retimed]] entry (``signoff run signoff/hagen_che_eco2.toml --only rtl``
on r26's eco2 database): 7 of 8 items passed, and the eighth failed only on the pending row for
the old miss, which was then removed; 381 of 31,291 compare points rest on random cycles, as on
the base.

What was not tried: the ECO antenna rounds still route the base's two port-1 tie nets again
(each round finds them over the rule, since the checker's fault stands), and a spare cluster for
ECO 2 nearer each strip of registers would change the base's layout.

Run r27
-------

``make THREADS=12 signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit fcc378f, started at
07:18, whose build folder held a copy of run r26's base folder (``build/hagen_che``) and nothing
else. No file of the flow, constraints, RTL or scripts changed between r26's commit 9f95926 and
fcc378f (``git diff --stat`` empty), so every base stage was up to date by its stamps and the
base's layout and views are r26's, byte for byte; its checks and sign-off ran again. The
revisions were built from nothing: their patched sources, synthesis, ECO layouts, views, checks
and sign-off runs.

The base's sign-off ended at 08:16 (57 minutes, beside the ECO 1 layout), eco1's at 09:09, and
eco2's views, scan shift and four-state check passed by 09:13. At 09:13 two ``signoff run
--release`` runs (base and eco1) were started by hand in the same clone, beside eco2's sign-off;
at 09:18 the kernel's out-of-memory killer ended eco2's sign-off (11 GB resident), and ``make``
stopped with "eco2-checks Killed" after 120 minutes. The eco1 release run was then stopped, and
eco2's sign-off (``signoff run signoff/hagen_che_eco2.toml --out build/signoff/eco2 --record``)
and ``make antenna-nets`` on eco2 ran again by hand in the same clone from 09:50, on the same
database, with the base's release run beside it. A sign-off run of this design needs about 11 to
15 GB; three at once do not fit in the machine's 47 GB.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - eco1
     - eco2
   * - sign-off verdict
     - SIGNOFF OPEN, 28 passed; open: antenna
     - SIGNOFF OPEN, 29 passed; open: antenna
     - SIGNOFF OPEN, 29 passed; open: antenna (sign-off run again by hand after the kill)
   * - setup; hold (sign-off)
     - +0.119 ns; +0.054 ns
     - +0.119 ns; +0.054 ns
     - +0.119 ns; +0.054 ns
   * - slew and capacitance (sign-off)
     - pass
     - pass (r26: 12 slew pins)
     - pass (r26: 587 slew, 36 capacitance pins)
   * - antenna (sign-off); stand-in
     - 2 tie nets (1,162 and 1,160 against 400; tool); pass (586 and 581)
     - 2 tie nets (1,162 and 1,212; tool); pass
     - 2 tie nets (1,162 and 1,212; tool); pass (586 and 603)
   * - DRC (time), LVS, routing, IR drop
     - pass (2,875 s), pass, pass, 0.32%
     - pass (2,958 s), pass, pass, 0.32%
     - pass (2,084 s), pass, pass, 0.32%
   * - equiv, rtl, gatesim
     - pass
     - pass
     - pass (rtl: 379 of 31,291 points on random cycles)
   * - frozen: ports, pins, pin order, outline, clock tree
     -
     - pass
     - pass
   * - cells added and moved: ``eco/count.py`` (sign-off)
     -
     - 42 added, 11 moved: 53 (sign-off 37 + 11 = 48), 13 removed, 17 resized, 5 diodes; sign-off: 259 nets rerouted
     - 297 added, 41 moved: 338 (sign-off 290 + 41 = 331), 2 removed, 65 resized, 7 diodes; sign-off: 722 nets rerouted
   * - the ECO's own timing (``eco/timing.tcl``): func setup, hold; the patch's paths; slew and capacitance pins
     -
     - +0.119, +0.054 ns; +7.259 ns; 0 and 0
     - +0.119, +0.054 ns; +0.311 ns; 0 and 0
   * - patch, sizing and repair
     -
     - 27 new cells, 21 spares (6 given back); 37 drivers sized; 4 buffers on 3 nets; repair_timing added none; 102 nets rerouted; 1 antenna round, 5 diodes
     - 200 new cells, no spares (68 given back); 238 drivers sized; 89 buffers on 54 nets; repair_timing 1 buffer and 1 pin swap; 560 nets rerouted; 1 antenna round on 5 of the patch's nets, 7 diodes
   * - scan shift; four-state; ECO 2 bits
     - 9 of 9 chains; pass; 28 of 28
     - 9 of 9 (chain 5: 1,262 flops); pass; 28 of 28
     - 9 of 9; pass; not run (no later change reads them)
   * - power on the workload
     - 158.7 mW
     - 158.7 mW
     - 158.7 mW
   * - utilization (``scripts/check_floorplan.py``, by hand on r27's databases)
     - 46.8% (r26; a miss against 44%)
     - 46.8%
     - 46.9%
   * - views
     - up to date from r26
     - built
     - built

Release runs, by hand in the same clone: ``signoff run signoff/hagen_che.toml --release`` gave
SIGNOFF FAIL, 29 passed, failed only antenna; the first eco1 release run was stopped (memory), and
the second, from 10:05, gave SIGNOFF FAIL, 30 passed, failed only antenna. eco2's was not run.
``scripts/check_floorplan.py`` gave 46.8% utilization on eco1 and 46.9% on eco2. Not checked in
this run: the clock figures of the revisions (``scripts/clock_report.tcl``).
