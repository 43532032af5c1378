ABC script and delay target, with the re-pipelined units
=========================================================

Run r07 placed the design with the re-pipelined pilot extractor, store, Doppler estimator and the
first pass of the interpolator and fit (working tree of 01:19), and with two synthesis changes.
The Doppler work had shown that ABC's ``dc2`` and ``dretime`` rewrite the Kogge-Stone trees into
near-ripple chains: a registered 32-bit add came out 19 cells deep with them and 8 without. ABC
also spent the whole period on logic, so its target is now the period less about 2.4 ns of
clock-to-Q, scan mux, setup, uncertainty and derate.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - cell area (um2)
     - utilization
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - r04
     - 93,043
     - 734,000
     - 57.1%
     - -6.356
     - -7,587
     - 2,691
   * - r07
     - 75,866
     - 640,000
     - 45.1%
     - -3.391
     - -428
     - 302

In r07 only two units fail. The fit's weight engine holds 299 endpoints (ages to the square sum,
the reciprocal into the weight products, the dividers), and the Doppler estimator three (the last
quotient bit into the class compare, -0.71 ns)::

   -3.391  28 u_traj_fit.u_weights.ages[23] -> u_traj_fit.u_weights.point_square_sum[11]
   -3.359  29 u_traj_fit.u_weights.weight_reciprocal[2] -> u_traj_fit.u_weights.value_low[33]
   -0.708  25 u_doppler.division_sum[0] -> u_doppler.pending_class[1]

The Doppler path now has a register between rho and the compare. The fit's weight engine is in
its second pass. The interpolator, pilot extractor, store, ring node and order selector have no
failing endpoint at placement. The worst hold slack, with ideal clocks, is +0.375 ns.
