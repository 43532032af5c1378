Placed timing met at the slow corner
====================================

Run r08 placed commit 9cd55f7 from a clean worktree with ``make place format-slack THREADS=8``,
in 10 minutes. It has the second passes of the fit's weight engine (side-by-side denominators and
numerators, radix-8 divider, one Booth array per weight), the Doppler class register, the main
channel at 410 um and the ABC script of run r07. Timing is at ss_100C_1v60 with scan flops, clock
gates, 5% OCV and 0.33 ns of setup uncertainty, ideal clocks and placement parasitics::

   wns max 0.000
   tns max 0.000
   worst slack min 0.422
   format stage worst setup slack 8.581 ns at ss_100C_1v60, limit 7.5 ns
   note: utilisation 42.2% of 2.092 mm2
   note: scan chain lengths {0: 1162, 1: 1162, 2: 1162, 3: 1161, 4: 1161, 5: 1161, 6: 1161, 7: 1161, 8: 233}

The worst paths now have a few hundred ps each, in the SRAM read registers of the south banks
(macro output to the register beside it, pulled a little toward the fit), the fit's divisor
load and the interpolator's filter sum::

   0.091   9 u_traj_store.u_bank5.u_sram/dout0[23] -> u_traj_store.bank_data[55]
   0.252  12 u_traj_store.u_bank4.u_sram/dout0[29] -> u_traj_store.bank_data[93]
   0.326  22 u_traj_fit.u_weights.third_square_sum[0] -> u_traj_fit.u_weights.g_divider[2].divisor[14]
   0.358  16 u_freq_interp.u_datapath.g_filter[0].low_carry -> u_freq_interp.u_datapath.filter_sum[0][18]
   0.423  18 u_traj_fit.partial[1][40] -> u_traj_fit.accumulator_value_q[33]

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - cell area (um2)
     - utilization
     - WNS (ns)
     - TNS (ns)
   * - r03
     - 87,033
     - 719,844
     - 55.7%
     - -10.555
     - -12,362
   * - r07
     - 75,866
     - 640,000
     - 45.1%
     - -3.391
     - -428
   * - r08
     - 74,480
     - 638,000
     - 42.2%
     - 0.000 (worst +0.091)
     - 0

Not checked in this run: the fast corner and hold after a clock tree, shift-mode timing, the SRAM
output load limit of 0.03 pF (the read data of banks 3 to 6 and of the Doppler memory still
breaks it, because their read registers sit in the main channel), global routing and everything
after it. The margins are thin for a tree that adds skew and for routed parasitics.
