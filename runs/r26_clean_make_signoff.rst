A clean make signoff of base, eco1 and eco2
===========================================

Run r26 is ``make THREADS=12 signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 9f95926,
with an empty build folder: the flow to GDS, the base's views, checks and sign-off, the ECO 1
layout on the base's final database, its views, checks and sign-off beside the ECO 2 layout on
eco1's final database, and ECO 2's views, checks and sign-off. A run of commit 487e94d (r25) had
been started the same way and was stopped in its first detailed route, 30 minutes in, to take the
changes below; it left no figure.

What ran
--------

``make signoff`` started at 00:26 and stopped with an error after 190 minutes, at 03:36, on two
failures; everything up to them had been built and judged:

* The base's sign-off run gave SIGNOFF FAIL, with one failed item: "nothing fails under the pending
  row hagen_che:electrical:*: remove the row". The repair stage's new buffer had closed the slew
  miss for which that row stood. Since ``signoff run`` exits 1 on FAIL, ``make signoff-base``
  stopped before ``make antenna-nets``.
* ECO 2's layout reached its GDS, and ``eco/count.py`` then failed it: 366 cells added and 116
  moved, 482 against 400. ``make`` did not start eco2's checks and views.

With the row removed and the eco2 count listed (``signoff/pending``, commits 0a677d9 and b301be8,
which change only records, documents and that file), the rest was run by hand from a clone of the
later commit on the same build folder, whose stamps were current, so that no stage was built
again: the base's sign-off (``signoff run signoff/hagen_che.toml --out
build/signoff/hagen_che_rerun --record``, after ``make cases``), ``make antenna-nets`` on the base,
and ``make eco2-checks SIGNOFF_ARGS=--record`` and ``make eco2-views``. ``runs/signoff.csv`` holds
the base's figures from that sign-off, eco1's from r26's own and eco2's from the one by hand.
``signoff run signoff/hagen_che.toml --release --out build/signoff/hagen_che_release`` on the
base's database gave SIGNOFF FAIL, 29 passed, failed only antenna: the release bars allow no open
item. It was not run on eco1 and eco2, which have more, so release 1.0 has not been made.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - eco1
     - eco2
   * - sign-off verdict
     - SIGNOFF OPEN, 28 passed; open: antenna (by hand after r26's run failed on a stale row)
     - SIGNOFF OPEN, 28 passed; open: antenna, electrical
     - SIGNOFF FAIL, 25 passed; failed: rtl, slack, goals (the stale cell-count row); open: antenna, electrical
   * - setup, worst of modes and corners (sign-off)
     - +0.119 ns (func, ss)
     - +0.119 ns
     - -7.600 ns (func, ss; 32 endpoints)
   * - hold (sign-off)
     - +0.054 ns (ff)
     - +0.054 ns
     - +0.054 ns
   * - slew and capacitance (sign-off)
     - pass (r24: 3 slew pins)
     - 12 slew pins at ss, 9 at tt (worst 1.189 ns)
     - 587 slew pins at ss (worst 4.188 ns), 36 capacitance pins (worst 292.5 fF)
   * - antenna (sign-off); stand-in
     - 2 nets (tool); pass
     - 2 nets (tool); pass (met3 586 and 603)
     - 2 nets (tool); pass (586 and 603)
   * - routing, DRC, LVS, IR drop
     - pass (DRC 1,911 s; IR 0.32%)
     - pass (DRC 2,769 s; IR 0.32%)
     - pass (DRC 2,573 s; IR 0.32%)
   * - equiv, rtl, gatesim against the revision's RTL
     - pass
     - pass
     - equiv pass; gatesim pass; rtl fails (214 registers)
   * - frozen (ports, pins, pin order, outline, clock tree)
     -
     - pass
     - pass
   * - cells added and moved (``eco/count.py``; sign-off's count)
     -
     - 33 added, 18 moved (51); sign-off: 27 added, 18 moved (45), 13 removed, 27 resized, 264 nets rerouted
     - 366 added, 116 moved (482, over 400): 132 patch cells and 234 diodes; 2 removed, 158 resized; sign-off, without diodes: 132 added, 116 moved (248), 865 nets rerouted
   * - ECO's own timing on its extraction (``eco/timing.tcl``)
     -
     - func +0.119 / +0.054 ns, shift +6.978 ns
     - not run (make stopped at the count)
   * - repair stage on the routed database
     - 4 cells added (3 slow-driver buffers), 45 resized, 31 moved, 74 nets rerouted; antenna rounds 18, 2, 2 nets
     -
     -
   * - fit format stage setup at ss
     - 8.414 ns
     -
     -
   * - scan shift; four-state; ECO 2 bits
     - 9 of 9 chains; pass; 28 of 28
     - 9 of 9 (chain 5: 1,262 flops); pass; 28 of 28
     - 9 of 9 chains; pass; not run (no ECO 3)
   * - utilization (``scripts/check_floorplan.py``)
     - 46.8% (a miss against 44%)
     - 46.8%
     - 46.9%
   * - power on the workload
     - 158.7 mW
     - 158.7 mW
     - 158.8 mW
   * - views
     - built
     - built (``make eco1-views`` inside ``make signoff``)
     - built by hand (``make eco2-views``)

The flow repeated r24 figure for figure up to the first detailed route (placement WNS -0.639 ns,
tree WNS 0.000 and hold +0.099 ns, overflow 0, 110 violations after the first detailed route).

Diagnosis of the new misses
---------------------------

*eco1, slew.* Two nets that the patch loads. The base's mux2i_4 ``_081189_`` (the largest mux2i)
drove six loads within the limit; the patch added the a31oi_4 ``eco1_3`` and the o211ai_4
``eco1_13``, which ``eco/size.tcl`` had sized to size 4 for their own outputs, and the net now
gives 1.189 ns at ss at its eight loads. The patch's a41oi_4 ``eco1_0`` (sized from a41oi_1 on a
placement estimate of 0.609 ns) gives 0.784 ns at ``fit_order``'s D and its diode. The sizing
judges only drivers of the patch's own nets, by estimates, and adds no buffer where the family
has no larger size.

*eco2, setup, slew, capacitance.* The patch places each new gate at the centre of what it connects
to; chained gates of the rounding logic ended up to 530 um apart (``eco2_60``, an xnor2_4 at x
2,345 um, y 272 um, drives ``eco2_58`` at 2,584, 525 through 1,505 um of wire, 292.5 fF;
``eco2_63``, a nor4_4, drives ``eco2_61`` through 904 um), routed about three times their
half-perimeter through the multiplier square. The sizing had nothing larger and added no buffer.
The worst path, ``u_traj_fit.accumulator_value_i[15]`` to ``fit_h_i[9]``, misses by 7.600 ns.

*eco2, count.* The ECO's first antenna round put 234 diodes on 50 of the patch's nets (the router's
repair protects every gate of a violating net), and the legalisation moved 116 cells for the 132
new ones and the 158 resized. Sign-off's own count leaves the diodes out (248 added and moved), so
its goal passes and the pending row made for it under that check was stale: eco2's goals check
failed on the row alone. The miss now stands under the project's own count (``eco/count.py``).

*eco2, rtl.* 214 of 10,433 registers' next states differ from the patched RTL; the five that the
report names are rows of the interpolation's rotation 0, which the base's and eco1's rtl checks
judged on random runs, and the check notes that no [[retimed]] register reaches the four
accumulators' bit 33. equiv and gatesim pass on the same netlist. The cause was not looked for.

These three are found, not fixed: each change needs the ECO layout and sign-off again.

Diagnosis before the run
------------------------

*Antenna: the two port-1 tie nets.* Run r24 left ``macro_tie_net_3811`` (bank 6, addr1[2] to [6])
and ``macro_tie_net_114`` (bank 1, addr1[0] to [6]) over the rule at sign-off, by
``check_antennas``, which is the sign-off command's antenna check. Probes on r24's final database
(OpenROAD of this machine, ``check_antennas -net NAME -verbose``):

* On bank 6's net the checker reports each SRAM pin with a share of the one met3 wire: addr1[6],
  nearest the via2 that joins the run to the tie buffer's output and the diode, gets a side-area
  ratio of 1,162 with no diffusion (required 400), the other pins 108 to 197; the diode, which the
  kit's LEF also gives a gate area, gets its own share with the diffusion (required 3,130).
* Bank 4's tie net has the same shape (a met3 run of about 80 um along the bank's bottom edge to
  the same five pins, via2 at its far end to a buf_4 tie buffer, no diode): there addr1[6] gets the
  whole run (ratio 2,306) and the buffer's diffusion (required 2,956), and passes.
* Taking the diode out of bank 6's net (the instance deleted, or its pin and vias removed from the
  net in a DEF written by ``write_def`` and read back) changes none of the shares: addr1[6] keeps
  1,162 against 400.
* In the DEF, bank 4's run straightened to y = 11.22 um with its via2 there (as bank 6's) fails the
  same way (1,144 against 400); bank 6's run given bank 4's jog below the bank's edge still fails
  (1,181) while its via2 stays at y = 11.22 um; with the via2 and the run's first stretch 0.68 um
  lower, at y = 10.54 um, it passes (284 against 3,130). In every variant the met3 wire is one
  conductor, joined through via2, met2, met1 and li1 to the tie buffer's output (0.891 um2 of
  diffusion) and, where it stays, the diode (0.4347 um2).

By the technology LEF's rules, the met3 that reaches bank 6's five gates (0.3 um2 together) while
met3 is etched carries the diffusion of the buffer and the diode through the layers below it: a
side-area ratio of 586 against 3,130 (``scripts/check_antenna_nets.py``). The checker's verdict
turns on where a via stands on that conductor, not on its gates, metal or diffusion, so the two
pending antenna rows carry the reason 'tool:' and ``make antenna-nets`` stands in for those nets:
it computes each net's partial ratios on the whole conductor below each layer, and was seen to fail
on a bad input (the same database with the two diodes groups and tie buffers deleted: 586 and 581
against 400, exit 1). It judges only the nets that the command's report names; it is not a general
antenna check. The cause inside the checker was not looked for further.

*Slew: the fit's xor2_4.* r24's three slew pins at ss are the output of ``_134288_``, an xor2_4 of
the fit, the largest xor2 of the kit, and its two loads: 78 fF on a two-load net of about 100 um
half-perimeter that the router took about five times as far through the multiplier square, 0.862
ns against 0.75. The repair stage's sizing had nothing larger to give, and repair_design judges
nets on placement estimates, where this one is short.

Changes before the run
----------------------

* ``flow/eco.tcl``: a logic cell or flop that drives a slow net and is still over ECO_DRIVER_SLEW
  (0.45 ns) at its largest size gets an ECO_NET_BUFFER (buf_8) beside it that takes all its loads.
  Buffers and inverters are left out: in the first trial six of nine such drivers were buf_12 or
  clkbuf_16 cells whose nets met the limit at sign-off, where a buffer beside them adds nothing.
* ``flow/antenna.tcl``, ``flow/eco.tcl``: an antenna round that finds as many nets over the rule as
  the round before stops before repairing (r24's third round rerouted for nothing).
* ``eco/layout.mk``, ``flow/views.mk``, ``Makefile``: views for eco1 and eco2, built by ``make
  signoff``; ``make antenna-nets`` after each sign-off run.

Trials before the run
---------------------

The slew change was tried on r24's route database with the repair stage run directly at 3 threads
(outside make, into a folder of its own). The first trial, with buffers and inverters not yet left
out, buffered nine drivers and was stopped; the second buffered the xor2_4, an xnor2_4 and an
a211oi_4, added 4 cells, resized 45, moved 31 and rerouted 74 nets, and its reroute ended at 6
violations, but the session then stopped with STA-0341 (incomplete command at end of file):
``flow/eco.tcl`` had been edited in that working tree while it ran, and OpenROAD reads a script as
it goes. It left no final database; run r26 is the test of the change. The antenna probes are
described above; they edited a DEF written from r24's final database and read it back, and changed
no committed file.

Not run or not checked
----------------------

* Release 1.0: ``--release`` on the base failed on the antenna row alone; not run on eco1 and eco2.
* The clock report (``scripts/clock_report.tcl``) on eco1 and eco2.
* The floorplan check on the routed revisions (a placement check; the scan shift check traces
  their chains).
* ECO 1's electrical miss and ECO 2's cell count were found by this run and have not been worked
  on: each needs an ECO layout and sign-off again, about 90 minutes a revision.

