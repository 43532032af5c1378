First route of the full design
==============================

Run r11 took commit e1fcab3's RTL (the review fixes: 8K extended pilot phase, map-needed level,
registered SRAM selects) through the whole flow in a clean worktree: ``make place cts groute``
at 6 threads with the flow of commits 2011ff4 to 7d65000, then the detailed route stage by hand
at 7 threads, because a ``make route`` at another thread count restarted placement (the thread
count is part of each stage's stamp, so a stage must be rerun at the count it was built with).

Placement
---------

Before the fix the same RTL placed at -2.207 ns: bank 4's read registers had been pulled about
1 mm toward the fit, behind 18 wire buffers. Each SRAM's read registers and hold muxes are now
placed in a strip in front of its data pins and held there through global placement
(``flow/read_registers.py``). Fences did not serve, since the global placer diverged on strips
of 8 and 20 um (GPL-0304). The slots between the south banks have no rows, so banks 3 to 6 get
their strips at the slot's channel end::

   wns max 0.000
   tns max 0.000
   worst slack min 0.437
   0.190   8 u_traj_store.u_bank6.u_sram/dout0[30] -> u_traj_store.bank_data[30]$_DFFE_PP_/D
   0.261  20 u_freq_interp.u_datapath.g_filter[3].low_carry$_DFF_P_/Q -> u_freq_interp.u_datapath.filter_sum[3][18]$_DFF_P_/D

75,510 cells at synthesis (635,946 um2), utilization 42.6%, chains of 1,161 to 1,162 flops and
235 on ring_clk.

Clock tree
----------

As in run r10. After repair at both corners, in the functional view::

   wns max 0.000
   tns max 0.000
   worst slack min 0.078

Global route
------------

Adjustments 0.35, 0.25, 0.10 and 0.05, 30 iterations, 10 minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            414011        218793           52.85%             2 /  1 / 3692
   met2            446737        261414           58.52%             0 /  2 / 834
   met3            402854        141925           35.23%             3 /  0 / 184
   met4            262890         68058           25.89%             0 /  2 / 173
   Total          1526492        690190           45.21%             5 /  5 / 4883

Overflow by 200 um region (x to the right, y up, counts of overflowing gcells)::

   1400   54   75    0    0    0   39    0    0    7   29    0    0   47    0    0    0
   1200   34    0    0    0    0    0    0    0    0    0    0    0    0    0    0    0
   1000   42   14   42    0    0    0    1    1    0    0    0    0    0    0    0    0
    800    0    0    0    0    0    0    1    2    0    0    0    0    0    0    0    0
    600   10    7   60    0    0   60  222  186   82    0    0    0    0    0    0    0
    400   28    0    0    0   12  121  343  286  200   60    0    0    0    0    0    0
    200   25    0    0    0   96  464  400  331  435  150    0    0    0    0    0    0
      0   65  125   57    1   22   35   60  151  223   89    0    0    2    0    0    0

The main channel is clear. The overflow sits over banks 5 and 6 and their slot: the 64 read data
nets of the two banks, with their address and data inputs, run the length of an 80 um slot to
the strips at its end, and spill over the macros, where no horizontal track is free. The rest
are port-1 tie nets and the unused port-1 clocks of the single-port macros, whose pins face a
core edge, and two clock leaves that reach them. The r10 placement, whose read registers were
free, had 818 overflow. Setup at global route is -1.734 ns, on bank 6's read data.

What follows for the next floorplan: rows in the slots, so that the read registers sit in front
of their pins and only their outputs run up the slot; the port-1 clock of the single-port macros
tied off in the wrappers; and a higher met1 adjustment, since met1 carries a third of the wire.

Detailed route
--------------

The first uncapped pass ran 20 minutes at 7 threads for 70,855 violations, and the second was
near 58,000 at 60%, so the stage was restarted with four passes (DROUTE_END_ITER = 3) at 14
threads, which took 68 minutes::

   [INFO DRT-0199]   Number of violations = 70855.
   [INFO DRT-0199]   Number of violations = 42434.
   [INFO DRT-0199]   Number of violations = 40976.
   [INFO DRT-0199]   Number of violations = 13739.
   Viol/Layer        mcon   met1    via   met2   via2   met3   met4
   Metal Spacing        0   2962      0    616      0    381     30
   Short                0   6654      7   2243      0    708     63
   [INFO ANT-0002] Found 1041 net violations.

Violations by 200 um region, as for the overflow above::

   1400    16    28    20     0     0    13     0     0     0     0     0     0    19    35     0     0
   1200     0     0     0     0     0     0     0     0     0     0     0     0     0    15    59     0
   1000     0     6    36    29    15    97    57   288     9    10   190    53     7    45    46     0
    800     0     3   141    97    92    50   485   322   328   217    68    92    72    38     9     1
    600     0    36   296     8    68    79  1094  4384   302   338   250    81    56     5    59     4
    400     0     0     0     0    19    57   340   280    98   135   189    79   112   148   141     0
    200     0     0     0     0   180   138   299   231   131   210    48     0     0    10   112     0
      0    16    72    27     0    11    20    54    67    36    98    45    56     4    20    88     0

A third of them sit in the 200 um square at the channel end of the bank 5 and 6 slot, where the
read registers of both banks are packed and every read data net of the slot arrives. The
database was streamed to GDS (258,460 instances with fill and decap, 830,032 vias, every wire
and via count equal to the DEF's) and run through sign-off as it stands.

Not done in this run: antenna diodes (1,041 nets break the ratio), timing repair on the routed
database, and further router passes.

Sign-off
--------

The routed database was run through ``signoff run signoff/hagen_che.toml`` in groups (timing,
layout, function and logic, project, decks), each with its own output folder, in the run's
worktree. Items and figures::

   PASS  design, size, bench, structure, coverage, equiv, mutants, gatesim (24 of 24)
   PASS  placement, macros, grid, power, ir, parasitics, corners, exceptions, constrained, sdc
   FAIL  crossings    reset/core_rst_n: the synchronizer's first stage also fed the SRAM reset copy
   FAIL  rtl          1,407 of 9,595 registers' next states differ from the RTL, and u_coef web0
   FAIL  slack        setup -1.073 ns (ss, bank 6 read data, 36 endpoints); hold -0.081 ns (scan links)
   FAIL  electrical   640 slew and 177 capacitance pins over at ss
   FAIL  clocks       clock slew 176 ps at tt (limit 150), 263 pins
   FAIL  routing      12,933 router violations
   FAIL  antenna      1,041 nets
   FAIL  lvs          449 shorts; 4,415 wires touching bank SRAMs' inner met1 at the macro edge
                      (for example at x 1667.27 um), 6 touching the 1 KB SRAMs' inner met2
   figures: setup_slack_ns=-1.0734 hold_slack_ns=-0.08108 power_mw=158.99 ir_drop_pct=0.313
            placed_cells=99914 cell_area_um2=932285 die 3068.2 x 1534.1 um wire_length_um=4.867e6

The IR drop of 0.31% is fed from the top's met5 straps crossing the met4 stripes
(``signoff/hagen_che.sources.toml``, 300 VDD and 290 VSS points) with 5 mW for each SRAM, from the
workload run. The project's scan shift check traced and flushed all nine chains of the routed
netlist (1,161 to 1,162 flops on core_clk, 235 on ring_clk, the 8 spare flops of ECO 1 off the
chains) in 248 s. The crossings miss was fixed in the RTL of commit 828c635; the rtl miss, with
equivalence to the synthesized netlist proved and the gate-level bench passing, is not yet
understood. The wires that touch the SRAMs' inner metal point at the run-time LEF copies, whose
obstructions let the router reach shapes that the GDS has inside the macro edge; they are read
next. DRC had not finished when this record was written.
