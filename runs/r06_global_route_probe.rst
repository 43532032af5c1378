Global route probe on the r04 placement
=======================================

Before the re-pipelined RTL landed, the r04 placement (93,043 cells, 57.1% utilization of the core
less macros and halos) was global-routed once on met1 to met4, with layer adjustments of 0.45,
0.35, 0.1 and 0.1, to see where congestion sits. It is a probe, not a flow stage: no clock tree,
no repair, and the script stayed in the build folder.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            365394        237589           65.02%            13 /  1 / 10759
   met2            391520        291763           74.52%             2 / 13 / 9442
   met3            414943        197301           47.55%            17 /  2 / 8220
   met4            275257        119039           43.25%             2 /  7 / 2398
   Total          1447114        845692           58.44%            34 / 23 / 30819
   [INFO GRT-0303] Global routing runtime = 01:01:26

Overflow by region, die cut in 16 columns (190 um) and 8 rows (190 um), north at the top::

   0 0 0 0 0 0  238  339  453  545  105   14   1   3  0 0
   0 0 0 0 0 0  456 1351 1337 1508  663  217   0   0  0 0
   0 0 0 0 0 0   97 2391  660 2594  544   59   0   0  0 0
   0 0 0 0 0 0   13 2394   52 2972  154    0   0   0  0 0
   0 0 0 0 0 0  204 1598 1278 2345   41    2   0   0  0 0
   0 0 0 0 0 0   51  264  837  970  190  238 166   0  0 0
   0 0 0 0 0 0    0  141  632  625    0   39 182 122 12 0
   0 0 0 0 0 0    0    0   36  147  607  563   0  62 259 43

The overflow lies in a band from about 1,140 to 1,900 um, across the whole height: the main
channel where the fit sits and all seven banks' buses arrive, and the routes that detour over TS1
in the north band and over TS5 and TS6 in the south, where only met4 is free and no horizontal
layer is. This is the congestion that the requirements expect where the store meets the fit. The
Doppler gap (about 330 to 370 um in the north-west) has no overflow.

What follows for the next floorplan: the cell area has to come down (the re-pipelined units are
about 25% smaller), the utilization has to reach the plan's 44%, and the fit's cells need room
around the slots rather than in one strip of the channel. Detailed routing waits for a global
route without overflow.
