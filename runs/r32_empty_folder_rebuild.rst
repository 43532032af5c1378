Run r32: the base and both ECO layouts rebuilt from an empty build folder
=========================================================================

Run r31 took a build folder in which synthesis to the repair stage were r29's. Run r32 asks
whether a clean checkout gives the same layouts, and whether the via3 and antenna guards hold on
what it gives.

What ran
--------

In a fresh clone of commit 5cc1db0 with an empty build folder, nothing else running on the
machine:

- ``make THREADS=12 gds``: 2 h 05 min from synthesis to the base's GDS.
- ``make THREADS=12 ECO_THREADS=8 eco2-layout``: ECO 1's layout and then ECO 2's, 35 min.
- ``make layout-checks LAYOUT_NAME=eco2 LAYOUT_DIR=build/eco2`` on r32's eco2.
- ``make THREADS=12 ECO_THREADS=8 eco2-checks`` on r32's eco2 (cases, scan shift, four-state check,
  sign-off); it was stopped after the sign-off, before its antenna stand-in and layout checks,
  which had run as above.

Views were not built, and the base's and eco1's checks and sign-off were not run in r32 (their
layouts are r31's).

Results
-------

- Base: every stage gave r31's figures (CTS, global route, detailed route 4,500,925 um of wire;
  gate diodes 52 gates, then 3, then none; 128 supply cuts taken out). The final DEF is r31's line
  for line, and the GDS differs from r31's only in the structures' date stamps. r31's base checks
  (sign-off, layout checks) therefore stand for a clean checkout at 12 threads.
- eco1: the final database is r31's byte for byte.
- eco2: not the same as r31's. The patch (``6_0_patch.tcl``) is r31's, but the first sizing pass
  of ``eco/size.tcl`` sized 161 drivers, against 164 in r31, and in another order. The cause:
  ``size_net_drivers`` (``flow/size_drivers.tcl``) sorts the drivers by their odb handles, whose
  text holds a memory address, and sizing one driver changes its neighbours' slews, so the result
  follows the order. r32's eco2: 303 cells added, 1 removed, 92 resized and 55 moved (358, limit
  400), the patch's paths +0.156 ns and hold +0.061 ns by ``eco/timing.tcl`` (r31: +0.207 and
  +0.062), no pin over the slew or capacitance limit; ECO antenna rounds 11 nets, then none; no gate
  diode needed.
- r32's eco2, ``make layout-checks``: the kit deck finds no marker (24 min at 8 threads), every one of
  108,243 nets is within the rule on the database, and the GDS check finds no net over the rule
  (9.5 min at 8 threads); make exited 0. So the via3 and antenna guards hold on this second eco2
  as well.
- r32's eco2, sign-off: SIGNOFF FAIL, 29 passed, antenna open on the two tie nets (1,162 and
  1,212; the 'tool:' row) and the record check failed: eco_cells_resized 92 against the 90 that
  r31 recorded in ``runs/signoff.csv`` (within 1.8). Its other figures stayed within the record's
  bands: setup +0.156 ns, hold +0.061 ns, IR 0.317%, 158.29 mW, 343 cells added and moved by the
  command's count; Magic DRC, LVS, routing, rtl, equiv, gatesim and frozen pass. Scan shift 9 of 9
  and the four-state check pass. So a clean checkout's eco2 fails sign-off on the record until the
  ECO layout repeats.

Open
----

- The ECO layout (and, where it sizes, the repair stage, which uses the same procedure) is not
  repeatable at a fixed thread count while drivers are taken in the order of their handles. The
  base repeated in r32 and in the rebuild of r29; eco2 did not. Sorting by instance name changes a
  script that the repair stage's stamp holds, so it rebuilds the base from the repair stage and
  needs a new sign-off of all three revisions; it was not done in r32.
