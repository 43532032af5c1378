Clock tree on the r08 placement
===============================

Run r10 took the placed database of commit c989901 (the r08 RTL, placed again by the CI dry
run with the same result) through the new clock tree stage by hand, with the scripts of commit
b8aa65f, at 8 threads. It decided how the tree is built.

First tree
----------

The stock tree with latency balancing and one clock gate per enable, as synthesis leaves it,
gave registers behind a gate a whole subtree behind the ungated ones, and the balancing added
over 100 delay buffers along the north edge for the macro tree::

   Clock core_clk
     6.185 source latency u_traj_fit.live_pending$_DFF_PN0_/CLK ^
    -2.706 target latency u_traj_fit.u_multiply_gate.u_gate/CLK ^
   wns max -10.117

Without latency balancing (-no_insertion_delay) the gated registers were still about 2.5 ns
late, for example 7.1 ns behind the multiply gate's 780 registers against 4.5 ns on the ungated
leaves, and the clock port drove its 0.21 pF root wire with 1.6 ns of slew.

Fix
---

* Each clock gate is split into copies of at most 16 registers within 80 um (``flow/clone_gates.py``),
  placed at the centre of their registers, so that a gate stands where a leaf buffer would. A
  first limit on the count alone left copies with registers 700 um apart and 1.6 ns of clock slew.
* A clkbuf_16 beside each clock pin drives the tree, and the tree is built from its output net
  only (``-clk_nets``), so the copies drive their registers directly.
* Latency balancing stays on. It then inserted no delay buffer.

Result
------

Clock arrivals at the core registers, slow corner, placement parasitics, 0.25 ns bins::

   4.75  45      5.00  4954      5.25  3231      5.50  550      5.75  36

The SRAM clock pins arrive at 4.79 to 5.32 ns, inside the registers' spread, so the macros are
balanced with the flops. No clock pin has over 0.5 ns of slew. After repair at both corners the
stage ends at::

   wns max -0.393
   tns max -2.192
   worst slack min 0.080

in 4 minutes. 1,711 gate copies were added, 1,122 buffers by electrical repair and 381 by hold
repair. The remaining setup misses are SRAM read registers (u_traj_store.bank_data), which the
placement of the r08 RTL had pulled away from their macros.

Not yet checked
---------------

The copies of each gate add load on its enable and on scan_en, which repair buffers. The
gating checks of the copies are timed by the flow. Skew at typical and the clock slew limit of
150 ps are judged only by sign-off.
