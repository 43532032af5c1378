First placement of the full design
==================================

This was the first run of the full RTL through global placement, with scan flops, clock gates,
stitched chains, OCV derates and clock uncertainty, at ss_100C_1v60 with ideal clocks and
estimated parasitics. It ran with ``MAIN_CHANNEL=400`` in place of the planned 250 um, because the
netlist is about 1.6 times the planned cell area.

Size
----

Synthesis gave 87,033 cells and 719,844 um2 of cell area, of which 183,873 um2 are flops (9,038
flops). The plan counts about 36,000 cells and 450,000 um2. Per unit, the trajectory fit takes
about 317,000 um2 and the frequency interpolator about 267,000 um2, each near three times its
estimate. With the planned 250 um channel the core less macros and halos is about 1.10 mm2, which
would put the cells alone at 65%. The 400 um channel gives a die of 3046.4 x 1523.2 um::

   die 3046.40 x 1523.20 um, core 3025.88 x 1501.44 um
   scan flops: 9038
   chain lengths 1101 1101 1101 1101 1101 1100 1100 1100 233
   Design area 3512058 um^2 77% utilization.

Timing
------

::

   wns max -11.907
   tns max -12043.003
   worst slack min 0.312

The failing paths are in the RTL, not in the placement. The worst path of each unit, with the
number of cells on it counting the launching flop:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ns)
     - Cells
     - Start and end
   * - che_freq_interp
     - -11.907
     - 31
     - u_datapath.value_i_low[4][1] to u_datapath.value_i_pair[0][85]
   * - che_freq_interp
     - -9.582
     - 40
     - fit_valid (top) to u_datapath.value_q_high[2][21]
   * - che_traj_fit
     - -9.423
     - 35
     - u_weights.slope_low[16] to u_weights.g_queue[1].slope_weights[4]
   * - che_traj_fit
     - -9.274
     - 31
     - product_low[2][49] to sum_low[2][25]
   * - che_doppler
     - -7.159
     - 31
     - half_smaller[1] to saturate
   * - che_pilot_extract
     - -6.689
     - 34
     - input_mode[5] to product_ic[22]
   * - che_traj_store
     - -3.255
     - 36
     - settings_loaded (top) to queue_address[0][8]
   * - che_ring_node
     - +4.801
     - 11
     - mw_done_cp (top) to acknowledge_toggle

At the slow corner a full adder or a mux4 takes about 1.2 ns, so about eight levels fit in a core
period. Every path above has three to four times that. Of the first 1,000 endpoints listed in each
unit, 1,000 fail in the trajectory fit and 931 in the interpolator.

Electrical
----------

After ``repair_design`` the remaining violations are the output load limit (0.03 pF) of the SRAM
read data in the south band (32 pins each on banks 3 to 6, 20 on the Doppler memory) and a few
slews on bank 3 to 6 write data. The read registers sit in the main channel, because the slots in
front of the data pins carry soft blockages, so the read data nets run the length of the slot.

Not checked
-----------

Clock tree, routing, hold at the fast corner and the shift mode were not run. The target of -0.55 ns
at placement is missed by 11.4 ns, and needs deeper pipelining of the units above before the flow
can show anything about the floorplan.

Rerun on f2efd67
----------------

The same flow on commit f2efd67 gave a worst slack of -10.555 ns (TNS -12362 ns), led by
``u_freq_interp.phase[3]`` to ``u_datapath.value_q_high[3][21]`` over 38 cells and by the fit
weights (``slope_low[17]`` to ``g_queue[2].slope_weights[25]``, -10.055 ns over 35 cells). The
floorplan check then reported a utilisation of 55.7% of 2.026 mm2 and failed against the 44% limit.
``signoff run --early`` on this database passed lock, constrained, sdc, exceptions and placement
(SIGNOFF PARTIAL).
