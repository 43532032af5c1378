SRAM clocks on the register tree
================================

Run r15 took the RTL of commit cccfddb (unchanged since r14) through the whole flow at 12 threads:
synthesis without FSM recoding and without the kit's DRC-excluded cells, the SRAM clock pins on
register leaves, setup repair in the functional view, a222oi_1 padded in legalisation (commit
8af99b5), the first detailed route kept as a stage of its own (3b43b93), the repair stage on the
routed database with unchanged cells locked, and the final stage's supply pins drawn from the
stripes (ca635e0).

Synthesis and placement
-----------------------

80,516 cells and 679,165 um2 (r14: 79,725 and 682,871), 9,617 plain flops. Utilization at
placement 41.0% of 2.326 mm2, 44.9% after the tree and its repair (``scripts/check_floorplan.py``).
Placement WNS -0.584 ns, on the weight engine's second product::

   -0.584  22 u_traj_fit.u_weights.first_ages[20]$_SDFF_PP0_/Q -> u_traj_fit.u_weights.second_product[10]$_DFF_P_/D
   -0.204  21 u_traj_fit.u_weights.first_ages[20]$_SDFF_PP0_/Q -> u_traj_fit.u_weights.second_product[11]$_DFF_P_/D
   -0.099  27 fit_column[7]$_DFF_P_/Q -> u_freq_interp.port0_address[1]$_SDFF_PP0_/D

r14's netlist met placement (0.000). The difference is synthesis (no xor3, xnor3, fa_4, o21ai_0 and
other DRC-excluded cells); it was not read further.

Clock tree
----------

In r14 the tree builder gave the SRAM clock pins a tree of their own. One leaf of it joined the
port-0 clock pins of banks 5 and 6 with the port-1 pins of banks 4 and 5 on the core's south
edge, and at sign-off it took 1.86 ns at ss::

   clkbuf_6_33__f_core_clk_root/X      0.481   4.981
   clkbuf_leaf_593_core_clk_root/X     1.856   6.837   (24 loads, 281 fF, 20 of them diodes)
   u_traj_store.u_bank6.u_sram/clk0            6.914
   u_traj_store.queue_address[0][1]$_DFFE_PP_/CLK    4.529

The SRAM clock pins now leave the net before the tree is built and join the nearest register leaf
after it. The six port-1 pins that face a core edge lie 476 to 734 um from any leaf, and each is
driven by a clkbuf_8 beside its leaf's buffer. The setup repair now runs with scan_en and
scan_mode held at 0: with them free, a 5 ns max-delay path from core_rst_n through the reset
bypass reached the clock gates' enables (-1.043 ns on r14's tree, slack +1.498 ns in the
functional view), and r14's repair had spent 1,042 moves on such paths.

.. list-table::
   :header-rows: 1

   * - after the tree (placement parasitics)
     - r14
     - r15
   * - setup skew, core_clk
     - 2.198 ns
     - 1.509 ns
   * - hold before repair
     - -0.738 ns
     - -0.097 ns
   * - hold buffers
     - 854
     - 431
   * - after repair: WNS, hold
     - 0.000, +0.098 ns
     - -0.658 ns, +0.100 ns

r15's worst path after the tree, fit_column[8] to u_freq_interp.port0_address[1], launches at
5.445 ns of clock latency and captures at 4.267 ns, so 1.18 ns of it is skew.

Global route
------------

Overflow 473 (r14: 453), nearly all in the core margins beside the macros' port-1 pins: the tie
nets and the two longest port-1 clock nets (Doppler memory and bank 3)::

   465 overflowing gcells, counted in 200 um regions (x to the right, y up)
     1400   85   34    0    0    0   31    0    0   11   24    0    0   27
     1200   58    0    0    0    0    0    0    0    0    0    0    0    0
     1000   36    0   22    1    0    0    0    0    0    0    2    0    0
        0   67   42    3    0    4    0    4    0    0    6    0    0    8
   most frequent nets: net:_067449_ 81, net:_067401_ 72, net:macro_clock_buffer_0_net 70,
   net:macro_clock_buffer_3_net 62

Timing on the global routes, functional view: WNS -0.897 ns (fit multiply, weight engine and
estimate outputs between -0.63 and -0.90), hold +0.054 ns (r14: -0.734 and -1.125).

Detailed route
--------------

The first route took 57 minutes (45,243 violations after the first pass, 254 after eight, 2 more
than r14). 62 of the 156 listed violations lie in the 200 um square above bank 6 (x 1,400, y 600),
where r14's were, and 72 are shorts of the Doppler and bank 3 port-1 clock nets against their
macros along the west core edge.

The first attempt of the stage stopped after that route: the antenna repair put diodes inside the
padding of nine tie and a222oi_1 cells, check_placement failed (DPL-0033), and the stage had
written nothing. The first route is now a stage of its own, the padding is not checked after the
repair, and the route ran again (same result, since the thread count is fixed).

The second route, after the antenna repair (1,484 nets with new diodes, rerouted), took 77 minutes
and ended at 671 violations (r14: 491): 576 of them in the square above bank 6, 30 on bank 3's
port-1 clock net. The square (200 x 220 um) now holds 526 antenna diodes beside 127 a222oi_1,
95 a22oi_1 and 516 repair buffers. Its nets are the select lines of the store's read-data select,
each a buffer driving the same input of 8 to 32 a222oi_1, so every one of them needs diodes. The
padding of a222oi_1 did not thin the square out. check_antennas then found 74 nets.

Sign-off of the router's database
---------------------------------

The database that was streamed and signed off is the router's (``make gds ECO_REPAIR=0``),
copied to ``build/r15_router`` and read with ``-D final=build/r15_router/6_final``; the repair
stage ran beside it. The checks ran by group.

Timing fails far worse than in r14, and for one cause: the tree builder gave one branch net of
the clock tree, clknet_6_48_0_core_clk_root, five leaf buffers spread from x = 360 to 2,152 um,
5,160 um of wire and 854 fF::

   clkbuf_6_48_0_core_clk_root/X     0.527   4.103   (854 fF)
   clkbuf_leaf_0_core_clk_root/X     3.826   7.929   (input slew 4.74 ns at ss)
   u_doppler.sum_a[4]$_DFF_P_/CLK            8.388
   setup at ss: -2.001 ns, u_doppler.sum_a[4] to u_doppler.term[24]

The tree builder counts the clock gate copies as macro sinks (2,304 of them on core_clk), and
clusters macro sinks in groups of up to 4 within a diameter of 1,366 um. The stage's log and
its slew report did not show the branch: the report lists slew only at the tie-driven port-1
pins. Its leaves clock the Doppler unit and the west end of the channel, and every large miss
below is on them.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - r14
     - r15 (router's database)
   * - setup at ss
     - -0.124 ns, 4 endpoints
     - -2.001 ns, 150 endpoints (Doppler)
   * - hold at ss
     - -0.517 ns (bank 6 and 5 inputs)
     - -2.616 ns, 117 endpoints (Doppler, behind the same branch)
   * - removal at ss
     - met
     - -0.461 ns, 7 endpoints (Doppler)
   * - slew pins over at ss
     - 974
     - 1,359, worst clkbuf_leaf_1_core_clk_root/A 4.74 ns
   * - capacitance pins over at ss
     - 23
     - 30
   * - antenna nets
     - 47
     - 74
   * - scan shift, every chain
     - 9 of 9
     - 9 of 9 (375 s)

Of the SRAM inputs only bank 3's miss hold (43 pins, worst -1.62 ns at ss), and bank 3's clock
pin hangs on clkbuf_leaf_0, behind the same branch; banks 5 and 6, which missed by up to 0.517 ns
in r14, meet hold. Outside the Doppler unit and bank 3 the worst setup paths are fit_column to
the interpolator's port-0 address (-0.976 ns, 1.18 ns of skew after the tree) and bank 3's read
data (-0.553 ns). grid, macros,
placement, parasitics, corners, size, structure, equiv and crossings pass, and the ECO 2 bit
check passes on the routed netlist.

power 165.4 mW and static drop 0.32% (VDD, 5.8 mV at bank 2) pass. The clocks check fails on one
register clock pin at 276 ps at tt (u_freq_interp.port0_address[1]). rtl: 1,378 of 10,366
registers and one SRAM input differ from the RTL (r14: 1,606 and 78). goals could not judge in
a group without the bench. LVS (35 minutes) finds 21 shorts (r14: 15): 20 between nets of the
read-select square above bank 6, and VDD with bank 3's port-1 clock net, whose route also touches
the macro's inner met2 at (143.75, 19.62). drc was still running when this record was written.

Repair stage
------------

The repair stage was started on the routed database beside sign-off, at a lower priority. On its
own extraction it read setup -2.040 ns and hold -2.616 ns, as sign-off did. repair_design mended
259 slew and 31 capacitance misses (156 cells resized, 121 buffers), the setup repair in the
functional view ended at -0.587 ns on u_doppler.term[24] (344 cells resized), and the hold repair
reached +0.045 ns with 282 buffers. Legalisation with the unchanged cells locked succeeded, for
the first time: 974 cells new or resized, 1,175 nets rerouted. Its router had reached 415
violations after 6 of 20 passes, with no DRT-1231, when the session's runs were stopped, so no
repaired database of r15 exists. It cannot mend the branch net, since it repairs no clock net.

For the next run
----------------

- Tree: the clock gate copies are clustered in groups of at most 12 within 100 um
  (``-macro_clustering_max_diameter``, ``-macro_clustering_size``). On r15's placement, at 3
  threads, the longest clock net then spans 810 um (half-perimeter), against 1,950, 1,383, 1,370
  and 1,311 um in r15's tree. The stage now stops on any clock net that spans more than 1,000 um;
  on r15's tree that check fails on clknet_6_48_0_core_clk_root, and on the new one it passes.
- Macro joins: the via array of a stripe's join now lands only where the macro's ring line runs
  under the whole strap. On r15's grid the join at bank 6's north-west corner moves from
  x = 1,568.4 to 1,574.3 um, onto the line (the 16 m4.4a markers of r14).
- The read-select square above bank 6 and the port-1 clock net of bank 3 are not yet addressed.
