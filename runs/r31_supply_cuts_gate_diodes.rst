Run r31: supply cuts clear of the macros' own, and diodes at real gates
======================================================================

Two faults of r29's GDS passed the sign-off command. The supply joins' via3 arrays overlapped or
stood within 0.2 um of the SRAMs' own via3 cuts at the ring corners (via3.1, via3.2). Magic reads
overlapping cuts as one contact area, so the command's DRC passed them. Eight nets (and, by our
checks, 18 more) stood over the antenna rule at their real gates. The command's antenna check,
``check_antennas``, counts the kit's gate area of the antenna diode (0.4347 um2, as large as its
diffusion) as gate area, which lowers every ratio on a net with diodes.

What ran
--------

r29's layout was rebuilt first, to measure it: ``make THREADS=12 gds`` at commit 15d7854 in a
fresh clone, at low priority beside the other runs (the same stages and thread count as r29; the
eight nets came back with the same names and limits). Run r30 then laid the base out with the cut
fix in the grid stage and new supply pins from that stage on. Its placement differed from r29's,
and the route stage's detailed route stopped three times on ``DRT-1231`` (the reset pin of
``u_doppler.correlation_re[26]`` without an access point, at 70% of the first pass, 5,149
violations): with jumpers on the global routes and the diode's gate area taken out of a copy of
the cell LEF, with jumpers on the kit's LEF, and with neither. No diode stood beside that flop,
and the cause inside the router was not found. The same stage of r29's flow routes.

Run r31 therefore keeps r29's grid, placement and routing and fixes the faults after them. It is
``make THREADS=12 ECO_THREADS=8 signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
4040526 (d3af885 from 16:10, which adds only the GDS antenna check), whose build folder was a
copy of the rebuilt r29 folder: synthesis to the repair stage were up to date by their stamps,
and the run started at the pin diode stage.

- Pin diode stage (``flow/diodes.tcl``): the two rounds on ``check_antennas`` as in r29 (4 nets,
  then the two port-1 tie nets). Then rounds on ``scripts/check_antenna_nets.py`` over every net,
  with diodes counted as diffusion only. Round 1 found 26 nets over the rule and put 227 diodes
  beside 52 gates, enough for each piece to come 15% under its rule. Its reroute left 2 new met3
  pieces over the rule (525 and 616 against 400), and round 2 gave them 3 diodes. Round 3's check
  passed every net.
- Final stage: ``flow/supply_cuts.py`` took out the 128 join cuts within 0.2 um of a macro's own
  cut (3,136 kept over the macros), and the grid check found every shape of VDD and VSS
  connected.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - r29 layout (rebuilt)
     - r31 base
   * - kit deck ``sky130A_mr.drc``, back-end rules (``scripts/drc_kit.py``)
     - 249 markers: via3.1 57, via3.1_a 84, via3.2 108
     - no marker (34 min at 6 threads)
   * - antenna, every net, diodes as diffusion (``check_antenna_nets.py``)
     - 26 nets over the rule
     - every piece within its rule
   * - antenna on the GDS with the macros' metal and gates (``antenna_gds.py``)
     - 26 nets over the rule, the same 26
     - no net over the rule (23 min at 6 threads)
   * - sign-off command
     - SIGNOFF OPEN, only the two tie nets (r29)
     - SIGNOFF OPEN, 28 passed, only the two tie nets
   * - setup; hold (sign-off)
     - +0.213 ns; +0.060 ns (r29)
     - +0.236 ns; +0.059 ns
   * - IR drop; power on the workload
     - 0.317%; 158.26 mW (r29)
     - 0.317%; 158.26 mW
   * - format stage at ss; scan shift; ECO 2 bits
     - 8.577 ns; 9 of 9; 28 (r29)
     - 8.578 ns; 9 of 9; 28

Some lines of the reports (r29's layout rebuilt, then r31's base)::

  place26269/A (net26266)  met3 side ratio 6974.7 limit 5581.9  over
  multiply_one[15] D (net24619)  met4 side ratio 4222.1 limit 3130.3  over
  antenna nets: 26 pieces over their rule on 26 of 107913 nets: FAIL
  gate diodes: round 1, 52 gates to protect, 0 capped (check exit 1)
  gate diodes: round 2, 3 gates to protect, 0 capped (check exit 1)
  gate diodes: round 3, 0 gates to protect, 0 capped (check exit 0)
  supply cuts: 128 via3 cuts within 0.2 um of a macro's own taken out, 3136 kept over the macros
  markers: 0: PASS
  antenna nets: 107913 nets, every piece within its rule: PASS
  antenna gds: 0 nets over the rule, 0 conductors and layers: PASS

The two checks of our own agree: on r29's layout both found the same 26 nets with ratios equal to
1e-5, and both reproduce the eight nets of the GDS measurement with its limits (our ratios are 0.2%
to 1.6% lower). On the port-1 tie nets the GDS check finds the real gates behind the SRAM pins (3.0
um2 on macro_tie_net_3811 against 0.06 a pin in the LEF copy) and passes them, as the stand-in
does. The sign-off command still judges them at 1,162 and 1,250 against 400 (``signoff/pending``).

The grid, placement and routing of r31 are r29's, so its clock, congestion and wire figures are
r29's. Utilization was not measured again; the 230 gate diodes add 575 um2 of cell area.

Revisions
---------

ECO 1 was laid out on r31's base (``make eco1-layout``): 37 cells added, 13 removed, 40 resized
and 30 moved (67 added and moved, limit 400), setup +0.238 ns and hold +0.061 ns on its own
extraction (``eco/timing.tcl``), no pin over the slew or capacitance limit. Its antenna round
found no patch net over the rule, and the gate diode round's check passed every net, so it added
no diode. Scan shift 9 of 9 chains (chain 5 1,262 flops), four-state and ECO 2 bit checks pass,
views built. Sign-off: SIGNOFF OPEN, 29 passed, only antenna open on the same two tie nets
(1,162 and 1,250), setup +0.238 ns, hold +0.061 ns, IR 0.317%, Magic DRC, LVS and routing pass;
the stand-in passes the tie nets. Our layout checks, run by hand beside the run (the target's own
run was stopped, since it wrote into the same folder): the kit deck finds no marker, and every net
is within the rule on the database and on the GDS (11.5 min at 6 threads).

ECO 2 was laid out on r31's eco1: 301 cells added, 1 removed, 90 resized and 52 moved (353,
limit 400), the patch's paths +0.207 ns and hold +0.062 ns on its own extraction, no pin over the
slew or capacitance limit. Its antenna rounds found 8 patch nets over the rule and then none, and
the gate diode round's check passed every net. The check of every net passes on its database.

eco2's checks, views and sign-off ran after the rest of r31, in a fresh clone of commit 2d86a99
(the same flow and check scripts as 4040526 and d3af885; only records and documents changed) on
r31's build folder: ``make THREADS=12 ECO_THREADS=8 -j2 eco2-checks eco2-views
SIGNOFF_ARGS=--record``. Every stage of eco2's layout was up to date by its stamps, so nothing
was laid out again. Cases from eco2's own model, scan shift 9 of 9 chains (10,369 flops on
chains, 2 spares on none), four-state check pass, views built. Sign-off: SIGNOFF OPEN, 29 passed,
only antenna open on the same two tie nets (1,162 and 1,212), setup +0.207 ns, hold +0.062 ns,
slew and capacitance pass, IR 0.317%, power 158.29 mW, Magic DRC (3 of 3), LVS (11 of 11) and
routing pass, rtl, equiv, gatesim and frozen pass; the sign-off command counts 288 cells added and
52 moved (340; 353 by ``eco/count.py``, diodes included). The stand-in passes the tie nets (586 and
603). ``make layout-checks LAYOUT_NAME=eco2`` ran to its end inside make, as the target of
``eco2-checks``: the kit deck finds no marker (28 min at 8 threads), every net is within the rule on
the database (108,243 nets) and on the GDS (no net over the rule, 14 min at 8 threads); make
exited 0.

The sign-off command's antenna check alone (``signoff run signoff/hagen_che.toml --only antenna``)
was run again on r31's base with the command as now installed (1.6d): the same two tie nets,
1,162 and 1,160.

Utilization by ``scripts/check_floorplan.py`` on the three final databases (run by hand; the rest
of that placement check fails on routed databases, as the floorplan check's note in
``eco/layout.mk`` says): base 46.7%, eco1 46.7%, eco2 46.9% of 2.382 mm2, against 44%.

Not run or not finished
-----------------------

- Not one uninterrupted ``make signoff`` from an empty folder: r31 took the rebuilt r29 folder up to
  the repair stage.
- eco2's checks, views and sign-off ran in a later make in a fresh clone (above), not in the same
  make as the rest.
- make layout-checks of the base ran by hand beside the run (34 min for the kit deck at 6
  threads); the target's own run after the base's sign-off was stopped unfinished.
- The GDS antenna check takes the gate and diffusion of each conductor from the drawn layers; fill
  (datatype 28) is not counted, and the flow's GDS has none.
