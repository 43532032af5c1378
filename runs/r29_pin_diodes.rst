Run r29: antenna diodes at the pins and the revisions on the reset entry
=======================================================================

Run r28 laid out the reset entry RTL (commit b0dd866) to a base at SIGNOFF OPEN with two signal
nets over the antenna rule besides the two port-1 tie nets, and its eco1 failed the grid check.
Run r29 took r28's build folder as it stood (a copy, every stage up to the repair stage up to date
by its stamps), added the pin diode stage to the base and laid out ECO 1 and ECO 2 on it again.

What ran
--------

In a fresh clone of commit 9168122 whose build folder was the copy of r28's:
``make THREADS=12 signoff SIGNOFF_ARGS=--record``, started at 04:03. Synthesis to the repair stage
were up to date; the pin diode stage, final database, GDS and views ran, then the base's checks
and sign-off beside the ECO 1 layout and, after it, eco1's checks and ECO 2's layout. The clone was
moved on to 84de0ef (the antenna stand-in only) at 04:08, before any step that reads it.

- The base's sign-off stopped its mutants check on "Text file busy" when it started a bench
  script that it had just written (a fault of the moment, not of the design), so the verdict was
  SIGNOFF FAIL with 27 passed and antenna open. ``make THREADS=12 signoff-base
  SIGNOFF_ARGS=--record`` ran again in the same clone from 05:57 (every layout step up to date);
  its sign-off is the base's record. The first attempt's folder was kept aside.
- eco1's sign-off in the first attempt failed electrical: 5 pins over the slew limit at ss, the
  worst 0.947 ns against 0.75 at ``_083494_/A``, on net26863. The ECO's sizing had upsized the
  o22ai_4 ``_133886_`` on that net and the legaliser had moved it 28 um, while repair_design held
  the net, since the patch had not changed its pins; its buf_1 driver was left as it was.
  Commit c64e4c9 sizes the drivers of every net on a resized or moved cell again on the legal
  placement. The make run was stopped at 06:08 with eco1's sign-off and ECO 2's layout running,
  and the clone moved on to c64e4c9. The revisions then ran as ``make THREADS=12 ECO_THREADS=8
  SIGNOFF_ARGS=--record`` with the targets of ``make signoff-revisions`` in turn: eco1-layout,
  then eco1-checks and eco1-views beside eco2-layout, then eco2-checks and eco2-views (started as
  soon as ECO 2's layout stood, not after eco1's checks).

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - pin diode stage
     - 04:27
     - round 1: 4 nets over the rule, a diode beside each pin (2.8 um from _072304_/A and from
       the clock gate's scan enable; 83 and 112 um from the two SRAM pins, beyond the macro's
       halo); detailed route to 0 violations; net27101 and net40016 within the rule. Round 2:
       the two tie nets again, 2 more diodes, no change, so the stage stopped
   * - final database, GDS, views
     - 04:39
     -
   * - base checks and sign-off (second attempt)
     - 07:31 (DRC 5,353 s)
     - scan shift 9 of 9 chains, ECO 2 bits 28 of 28, format stage 8.577 ns, pins, four-state
       check: pass
   * - ECO 1 layout
     - 07:04
     - 39 cells added, 13 removed, 39 resized, 30 moved (69 added and moved, limit 400); 10
       drivers sized on the legal placement; antenna rounds 1 net, then none; slew pins over 0
   * - eco1 checks and sign-off
     - 08:30 (DRC 4,398 s)
     - scan shift 9 of 9 (chain 5 1,262 flops), four-state and ECO 2 bit checks pass
   * - ECO 2 layout
     - 07:56
     - 304 cells added, 1 removed, 91 resized, 54 moved (358 added and moved, limit 400); 31
       drivers sized on the legal placement; antenna rounds 11 nets, then none; slew pins over 0;
       the patch's paths +0.255 ns (eco/timing.tcl)
   * - eco2 checks and sign-off
     - 09:06 (DRC 3,885 s)
     - scan shift 9 of 9, four-state check pass

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - eco1
     - eco2
   * - sign-off verdict
     - SIGNOFF OPEN, 28 passed; open: antenna
     - SIGNOFF OPEN, 29 passed; open: antenna
     - SIGNOFF OPEN, 29 passed; open: antenna
   * - setup; hold (sign-off)
     - +0.213 ns; +0.060 ns
     - +0.213 ns; +0.063 ns
     - +0.214 ns; +0.066 ns
   * - electrical, grid, routing, LVS, DRC, IR drop
     - pass, 0.317%
     - pass, 0.317%
     - pass, 0.317%
   * - antenna (sign-off): the two port-1 tie nets only
     - 1,162 and 1,160 against 400
     - 1,162 and 1,212
     - 1,162 and 1,212
   * - antenna stand-in on them (met3 side ratio)
     - pass, 586 and 581
     - pass, 586 and 603
     - pass, 586 and 603
   * - power on the workload
     - 158.26 mW
     - 158.26 mW
     - 158.29 mW
   * - utilization (scripts/check_floorplan.py, by hand)
     - 46.7% (a miss against 44%)
     - 46.7%
     - 46.9%


The pin diode stage settles what the repair stage's antenna rounds left: repair_antennas gives no
diode to a net that has one (GRT-0243), and in r28 it had put its last diodes beside other loads
(net27101's four stood 290 um from ``_072304_/A``), so the met2 and met1 conductors at the two
pins reached a diode only through met3. A diode on the nearest free site beside each pin, routed
again, joined them from below. On the tie nets the command's figures did not move with two more
diodes each (1,162 and 1,160 against 400), and the stand-in finds both within the rule (met3
586 against 3,478 and 581 against 4,182); the pending row stays a fault of the command.

eco1's grid failure in r28 came from the ECO layout's repair_design, which read no dont_use list
and buffered a patch net with probec_p_8 (``wire41513``), whose supply pins lie on met3 to met5:
the cell was unpowered, and the grid check reported every rail of the block cut off (how the
check came to judge the whole grid by that cell was not traced). With that one cell deleted, the grid check of r28's eco1 database passed; with
the ECO layout barring the kit's probe cells (commit 9168122) eco1's grid check passes in r29.

The antenna stand-in now reads the wires through dbWirePathItr (commit 84de0ef); on r28's final
database it fails on net27101 (met2 475) and net40016 (met1 506), as the command does, and
passes the tie nets.

CI dry run of c64e4c9 (``.ci/run`` in a fresh clone, empty HOME, 3 threads, beside the run):
pass in 2,661 s.
