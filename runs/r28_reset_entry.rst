Run r28: the reset entry through the whole flow
===============================================

Commit b0dd866 changed the RTL for the first time since cccfddb: every reset that reaches a
transfer enters the ring node at an edge of its own clock, and the held write, a new held register
image and the status snapshot have no reset (plan, Clocks, resets and modes; design review L4).
Synthesis gave 80,553 cells and 679,808 um2, against 80,193 cells and 678,809 um2 for the RTL
before it (commit 9d94911, synthesized the same way), so 360 cells and 1,000 um2 more, mostly the
75-bit held image.

What ran
--------

``make THREADS=12 signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit b0dd866 with an empty
build folder, started at 22:25. Global route stopped at 22:59 on ODB-0269 ("Unable to open
build/hagen_che/reports/congestion.rpt to write markers"): the incremental route after
repair_timing runs from the reports folder and wrote its markers, for one gcell with an overflow
of 1, to the first call's relative path. With that path absolute (commit 2f1dfee, flow/groute.tcl
only), the same command ran again in the same clone from 22:59, with every stage before global
route up to date by its stamps.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis to placement
     - 22:41
     - placement WNS -4.861 ns (u_traj_fit.u_weights.queue_head to u_traj_store.queue_address, 57
       levels; r26: -0.639)
   * - clock tree
     - 22:47
     - WNS 0.000, hold +0.097 ns
   * - global route
     - 23:07
     - no overflow; repair on the global routes from -1.092 to +0.101 ns (233 resized, 31
       buffers, 25 hold buffers); one gcell with an overflow of 1 after the incremental route
   * - detailed route
     - 00:01
     - 181 violations after 8 passes (r26: 110)
   * - route stage (antennas)
     - 00:27
     - 752 nets over the rule, repaired; 97 violations after the reroute, 14 antenna nets
   * - repair stage
     - 01:14
     - 39 drivers sized, 32 cells moved, 1 net rerouted; reroute to 0 violations; antenna rounds
       14 to 4 nets, then none repaired
   * - GDS and views
     - 01:23
     - all views

The base's checks and sign-off then ran beside the ECO 1 layout, the sign-off from 01:28 to 02:33
(DRC 3,841 s). ``make antenna-nets`` then stopped with a Python error, so ``make
signoff-base`` failed and ``make`` let only the running revision jobs go on.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base, r28
     - base, r26/r27 (RTL cccfddb)
   * - sign-off verdict
     - SIGNOFF OPEN, 28 passed; open: antenna
     - SIGNOFF OPEN, 28 passed; open: antenna
   * - setup; hold (sign-off)
     - +0.213 ns; +0.059 ns
     - +0.119 ns; +0.054 ns
   * - slew and capacitance, routing, LVS, DRC, IR drop
     - pass, 0.317%
     - pass, 0.32%
   * - equiv, rtl, gatesim, crossings, structure
     - pass
     - pass
   * - antenna (sign-off)
     - 4 nets: the two port-1 tie nets (1,162 and 1,212 against 400, the command's fault) and
       net27101 (met2 side ratio 475) and net40016 (506), two real misses
     - the two tie nets
   * - antenna stand-in (``make antenna-nets``)
     - did not run: ``dbWireDecoder.getRect()`` of this machine's OpenROAD wants four reference
       arguments, which its Python binding cannot take
     - pass
   * - power on the workload
     - 158.26 mW
     - 158.7 mW
   * - fit format stage at ss, final database
     - 8.575 ns
     - 8.414 ns
   * - scan shift, four-state, ECO 2 bits
     - 9 of 9 chains, pass, 28 of 28
     - the same
   * - utilization (``scripts/check_floorplan.py`` on the final database, by hand)
     - 46.7% (a miss against 44%)
     - 46.8%

The two real antenna nets each carry a diode from the route stage, yet the router's check and
sign-off's credit the met2 conductor at the pin with no diffusion (required ratio 400). The
repair stage's rounds give a net with a diode no second one (GRT-0243), so rounds 2 and 3 found
the same four nets and stopped. A diode beside the pin of such a net, as a scripted step on the
routed database, has not been tried. The pending row for the base's antenna item names them as
open, not as a fault of the command.

ECO 1 on r28's base: 41 cells added, 13 removed, 34 resized, 26 moved (``eco/count.py``: 67 added
and moved against 400); its own timing (``eco/timing.tcl``) +0.211 ns setup, +0.062 ns hold; its
antenna check found the same four nets. Its views were built and its sign-off was running when the
session's work was landed; ECO 2's layout was in its route stage. Neither has a sign-off figure
from r28.
