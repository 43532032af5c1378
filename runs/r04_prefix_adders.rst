Prefix adders in synthesis
==========================

The first placements (r02, r03) missed timing by 10 to 12 ns. Their worst paths were chains of 20
to 30 ``maj3`` cells in series, at about 0.9 ns each at ss_100C_1v60::

   2    0.998    5.891 v _123856_/X (sky130_fd_sc_hd__maj3_1)
   2    1.077    6.969 v _123858_/X (sky130_fd_sc_hd__maj3_1)
   ...
   2    0.903   21.100 v _123882_/X (sky130_fd_sc_hd__maj3_1)

Carry chains reached ABC as ripple logic, and ABC's delay mapping kept them as they were. On a test
of one 16 x 12 multiply and one 32-bit add, synthesized alone with the flow's recipe, the slack at
ss was -4.8 ns with the default carry mapping and -1.3 ns with the carry trees mapped to
Kogge-Stone (``techmap -map +/choices/kogge-stone.v``) before ABC. Han-Carlson gave -2.8 ns and
Sklansky -3.7 ns. We took Kogge-Stone into ``flow/synth.tcl``.

.. list-table::
   :header-rows: 1

   * - run
     - carry mapping
     - cells
     - WNS at placement (ns)
     - TNS (ns)
   * - r03
     - default
     - 87,033
     - -10.555
     - -12,362
   * - r04
     - Kogge-Stone
     - 93,043
     - -6.356
     - -7,587

The remaining failures are stages that hold too much logic: the fit's weight engine (ages to
weights, 32 cells), the interpolator (per-symbol settings into the products, 39 cells), the
Doppler divider (31 cells), and the pilot extractor and store control after the symbol
acceptance (33 to 36 cells). Those units are being re-pipelined. Placement in r04 ran without
``repair_timing``, so the figures show the RTL and the synthesis, not what repair would reach.
