Interpolator second pass: placement pulls SRAM read registers away
=================================================================

Run r09 placed commit cfd1a02, which adds the interpolator's second pass to the RTL of run r08
(the de-rotation add moved into T+12, one protected copy of the span-0 and operand selects per
word, fetches planned from registered state). Every interpolator path had +0.33 ns or more in the
unit's own runs, but the whole design missed::

   wns max -2.581
   tns max -12.378
   -2.581  25 u_traj_store.u_bank4.u_sram/dout0[27] -> u_traj_store.bank_data[91]
   -2.296  24 u_traj_store.u_bank4.u_sram/dout0[17] -> u_traj_store.bank_data[81]
   -0.913  12 u_traj_store.u_bank5.u_sram/dout0[31] -> u_traj_store.bank_data[63]
   note: utilisation 43.2% of 2.092 mm2

The failing paths hold no logic: each is a macro output into the read register beside it, with
18 to 25 repair buffers on the way. Timing-driven placement pulls those registers toward the fit,
whose 7-to-1 slot select they feed, and in this run it pulled bank 4's registers far from the
macro. In r08 the same paths had +0.09 to +0.36 ns, so their placement decides a 2.7 ns swing.

We took the change back out for this landing, so the RTL equals that of r08, which CI places
again with the same result at the same thread count (the format-stage slack, 8.581 ns, repeats
exactly). The next floorplan has to hold each bank's read registers in front of its data pins,
by a fence or by placing them before global placement, and then the interpolator change comes
back.
