Repair stage: driver sizing on the extracted corner and antenna rounds
=====================================================================

Run r24 is the flow of this commit at 12 threads in one build folder. The machine had been replaced,
so the folder started empty: ``make THREADS=12 route`` of commit 2b95479 (whose flow is c108847's)
repeated run r23 up to the first detailed route, figure for figure (placement WNS -0.639 ns, tree
WNS 0.000 and hold +0.099 ns, global route overflow 0, first detailed route 110 violations). The
route stage then ran again for the change to ``flow/antenna.tcl``, and the repair stage three times
(r24a, r24b, r24c), each stopped once its log showed what was wrong; only r24c went on to the final
database, the views, the project's checks and ``make THREADS=12 signoff-base
SIGNOFF_ARGS=--record``. It is therefore not a run from a clean checkout: the stages before the
route stage are r23's repeated, and each later stage ran from the saved database of the one before.

Diagnosis
---------

*Slew (r23: 8 pins at ss).* The repair stage's own report on the extracted parasitics, before any
repair, already gives ``u_traj_fit.multiply_one[53]``'s Q at 0.86 ns: the miss is not made by the
stage but left by it. repair_design does not size that flop, since its family (sdf*) is under
dont_use, where it stands to keep synthesis and repair from mapping to scan flops; scan replacement
puts them in. Nets that the stage changes carry no extracted parasitics in its session, and the
stage sized their drivers for pin loads alone.

*Antenna (r23: 3 nets).* The scan net net33100 was left by the stage's single antenna round. The
two port-1 tie nets of banks 6 and 1 were already over the rule after the route stage, with a diode
each, and the router's repair adds no diode to such a net (GRT-0243). The wire of bank 6's tie net
(``macro_tie_net_3811``) on the route stage's database, read with odb's wire decoder: a met3 run at
y = 11.22 um from x = 1,626.33 um, where via2, met2 and met1 join it to the tie buffer's output and
the diode ANTENNA_201, east along the bank's bottom edge to its five address pins (1,707 to 1,736
um). ``check_antennas -net macro_tie_net_3811 -verbose`` credits the diode's own met3 piece with its
diffusion (required side-area ratio 3,130), but the piece that it reports at ``addr1[6]`` with none
(ratio 1,162.47 against a required 400). Bank 5's tie, routed along the same kind of edge on met1
at y = 6.29 um, gets a required ratio of 2,956 and passes. Why the checker splits the run has not
been found.

Changes
-------

* ``flow/size_drivers.tcl``: sizes the drivers of given nets up within their family until their
  output slew at ss is at most a target; a dont_use pattern that also names the starting cell does
  not bar the family's larger sizes. Shared with the ECO layout (``eco/size.tcl``).
* ``flow/eco.tcl``: the drivers of the nets whose load slew is over ECO_NET_SLEW (0.6 ns) on the
  extracted parasitics are sized to ECO_DRIVER_SLEW (0.45 ns) before repair_design; after
  repair_design and after repair_timing, the nets that they changed get a wire load of 0.35 fF
  for each um of half-perimeter (``set_load``) and their drivers are sized the same way; antenna
  repair runs in up to ECO_ANTENNA_ROUNDS (3) rounds, and stops after a round that repaired nothing.
* ``flow/antenna.tcl``: nets over the rule that already carry a diode are routed again from their
  pins in each round.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r23
     - r24 (r24c)
   * - route stage's antenna repair
     - 730 nets, 3,346 diodes; 15 nets left
     - the same
   * - repair stage
     - 3 added, 15 resized, 10 moved, 25 nets rerouted; one antenna round, 17 nets
     - 56 nets over 0.6 ns on the extracted parasitics, 45 of their drivers sized up (among them the
       scan flop ``u_traj_fit.multiply_two[42]``, sdfxtp_1 to sdfxtp_2); 1 added, 45 resized, 0
       removed, 31 moved, 72 nets rerouted; reroute 1,433 to 0 violations in 14 passes; antenna
       round 1: 18 nets, reroute 636 to 0; round 2: the 2 tie nets, routed again the same way;
       round 3 ran as well, since the stop test comes after a round's repair
   * - slew at sign-off
     - 8 pins at ss (worst 0.874 ns)
     - 3 pins at ss in both modes, worst 0.863 ns at ``wire37807/A`` and ``_134288_/X``; none at
       tt or ff; no capacitance pin
   * - antenna at sign-off
     - 3 nets
     - 2 nets, the port-1 tie nets of banks 6 and 1 (1,162 and 1,212 against 400)
   * - setup, hold at sign-off
     - +0.118 ns, +0.054 ns
     - +0.119 ns (func, ss), +0.054 ns
   * - sign-off verdict
     - OPEN: antenna, electrical
     - OPEN: antenna, electrical (27 passed; DRC 2,859 s, LVS, routing and IR pass)
   * - fit format stage, setup at ss with the views' ss SPEF
     - 8.413 ns
     - 8.414 ns
   * - utilization, final database (``scripts/check_floorplan.py``)
     - 46.7%
     - 46.8%, above the plan's 44% (the script fails on it)
   * - power on the workload
     - 158.7 mW
     - 158.7 mW
   * - scan shift, ECO 2 bits, four-state, pin order
     - pass
     - 9 of 9 chains, 28 of 28 bits, pass, equal to ``doc/pin_order.csv``

What is left
------------

* Slew, 3 pins: ``_134288_`` is an xor2_4 of the fit's multiplier square, the largest xor2 that the
  kit has, and drives two repair buffers 50 and 80 um away at 0.863 ns. The sizing stops there; a
  buffer at its output, or a second copy of the gate, has not been tried.
* Antenna, 2 nets: the tie nets above. Neither a change of the tie groups nor a wire that the
  checker credits has been tried; the cause inside the checker is not known.
* Round 3 of the repair stage's antenna repair is spent: the stop test should come before a
  round's repair. Left as it is, since changing the stage would rebuild the database that the ECOs
  were laid out on.

ECO 1 on r24's final database
-----------------------------

``make eco1-layout`` (4 threads) ran three times on r24's final database.

*First layout.* The patch (``eco/patch.py``) found 8 changed endpoints and 6 new registers, matched
the 8 endpoints against the synthesis of the patched RTL on 4,096 random patterns, took 27 spare
cells and made 21 new ones; ``eco/size.tcl`` sized 29 drivers; 87 nets were routed again; the
patch's nets were over the antenna rule twice after the first detailed route and never after the
first round. ``eco/count.py``: 33 added, 13 removed, 17 resized, 14 moved (47 against 400).
``eco/timing.tcl`` on its own extraction: setup +0.119 ns (func) and +7.009 ns (shift) at ss, hold
+0.054 ns. ``make eco1-checks`` then ran the scan shift check (9 of 9 chains) and the sign-off
command, which was stopped after 28 of its checks had reported:

* ``equiv`` and ``rtl`` failed on ``u_freq_interp.output_settings[13]``, and ``gatesim`` on 3 of the
  12 runs of the final netlist (pp2_4k, changes, table), all 12 passing on the synthesised one.
  Cause: the patch spliced the new flops into the chain after ``u_freq_interp.window_settings[13]``
  at the placement buffer place34976, whose input it moved to the new flops' Q, while that buffer
  also fed the D logic of ``output_settings[13]``. ``eco/patch.py`` now passes through a buffer or
  inverter that drives anything besides the scan path, and splices at the scan input behind it
  (``mw_data[21]``'s SCD in the next layout). The patch's own check compares only the changed
  endpoints, so it could not see this.
* ``electrical`` failed on the patch: 39 pins at ss and 9 at tt, worst 1.251 ns at
  ``eco1_20/B``, on the net ``ici_order``, whose sdfrtp_1 now drives eight loads up to 210 um away.
  A probe on the same patched database read 0.98 ns at its Q on placement estimates and sized it
  to sdfrtp_4 when asked alone: in the layout, a load of that net had been resized earlier in the
  same pass, which drops the net's estimated parasitics, so its driver read its slew without wire.
  ``eco/size.tcl`` now estimates again and repeats the pass until it sizes nothing (at most four).
* passed: lock, design, size, bench, structure, grid, crossings, macros, mutants, parasitics, slack,
  coverage, corners, placement, frozen, clocks, constrained, exceptions, sdc, routing, power, ir;
  ``antenna`` was open on the base's two tie nets. DRC and LVS had not reported.

``eco/count.py`` was run once on a bad input, with LIMIT=1 on this layout: it printed "cells added
and moved 47, limit 1: FAIL" and exited 1.

*Second layout* (splice fixed): stopped in its routing once the cause of the slew miss was known.

*Third layout* (splice and sizing fixed): the patch spliced the new flops at ``mw_data[21]``'s SCD, the
shared buffer left in place; sizing took four passes (31, 15, 8 and 1 drivers; 45 in all,
``ici_order`` to sdfrtp_4); 102 nets were routed again. Its figures:
``eco/count.py`` 33 added, 13 removed, 26 resized, 18 moved (51 against 400); the patch's nets over
the antenna rule once after the detailed route and never after the first round; ``eco/timing.tcl``
on its own extraction: setup +0.119 ns (func) and +7.023 ns (shift) at ss, hold +0.054 ns. Slew
was not measured on it (``eco/timing.tcl`` reports slack only), and neither ``make eco1-checks``
nor the sign-off command has run on it.

ECO 2 was laid out on the first eco1 database (64 changed endpoints matched on 4,096 random
patterns; 132 new cells, 68 spares, 192 drivers sized, 393 nets routed again) and stopped in its
routing once that database was known to be wrong. It has not been laid out on a corrected eco1.
