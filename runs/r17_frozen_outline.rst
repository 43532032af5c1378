Frozen outline, arrays as flops and the repair stage's buffers
================================================================

Run r17 took the RTL of commit cccfddb (unchanged since r14) through the flow at 12 threads,
with the outline frozen from run r16's routed cell area and the changes that r16's sign-off asked
for. The first attempt ran through placement and the tree stage and was restarted twice for
changes that only a new synthesis or placement could carry; each is described below.

Synthesis
---------

Sign-off's rtl check compares the final netlist with the RTL register by register. In r16 it left
1,378 registers and the coefficient memory's web0 unpaired or different. The cause was in
synthesis. read_slang turns unpacked arrays into Yosys memories, and the memory passes inside
``synth -run :fine`` reshaped them before they became flops::

   u_traj_fit.partial: removing const-0 lane 34
   Widening base width of memory u_traj_store.queue_address ... by factor 2
   Checking read port address $auto$proc_rom.cc:155:do_switch$10'[0]: merged address FF to cell

Dropped lanes renumbered the bits above them (``partial[0][34]`` held the RTL's bit 35), joined
words renamed whole registers (``queue_address[1][0..8]`` became ``queue_address[0][9..17]``),
and the phasor table absorbed its address register. With hundreds of registers wrongly paired,
the check also stopped pairing plain merges, such as ``port0_write`` into ``mw_done_coef``,
which is why web0 (``~port0_write``) failed. ``memory_collect`` and ``memory_map`` now run right
after ``proc`` (commit eeab2a2). Both netlists were compared with
``signoff run signoff/hagen_che.toml --only rtl -D final=...`` on databases read from the
synthesized netlists:

.. list-table::
   :header-rows: 1

   * - synthesized netlist
     - r16 (memory passes)
     - r17 (arrays mapped first)
   * - registers failing
     - 1,486 of 10,361
     - 152 of 10,456
   * - macro inputs failing
     - 1 (web0)
     - none of 527
   * - cells, area
     - 80,516, 679,165 um2
     - 80,193, 678,809 um2

The 152 registers left are all in the interpolation datapath (``g_rotation[2..3].g_late[0].rows``,
``filter_sum[2..3]`` and ``g_filter[0..1].high_first``). Yosys merges equal carry-save bits
across the filter trees (``g_filter[2].high_first[18]`` into ``g_filter[3].high_first[18]``)
and drops the unused low bits of ``g_rotation[k].held``, and the comparison pairs none of
them; r14's netlist showed the same 176. With those registers listed as moved in a scratch
configuration, the check passed (64 random runs of 20,000 cycles, no difference), which only
shows that the netlists agree there. That configuration is not committed.

Floorplan
---------

The outline is frozen from r16's final database: 1,050,280 um2 of cells and taps was 45.3% of
the free core at a 450 um channel, and a 459 um channel gives 44.0% (die 3,166.08 x 1,583.04
um). ``scripts/check_floorplan.py`` now holds the die and the channel; it fails on r16's placed
database ("die 3144.32 x 1572.16 um is not the frozen outline") and on a settings file with the
old channel.

The Doppler gap grew from 60 to 90 um. At 60 um (40 um between the halos) the gap had no rows
above TS0's south edge, so the Doppler memory's read registers stood at the gap's south end, up
to 440 um from its data pins; in r16, 20 read-data pins drove up to 51 fF against the macro's
27.6 fF. r17's floorplan has 153 row segments in the gap.

Placement
---------

The first placement buffered the macro ties as before, beside the tie cell. Bank 5's port-1
buffer then stood 700 um east of its pins, and they saw 1.05 ns of slew even at placement. Each
tie buffer now drives only the macro pins, starts at their middle and is legalised to the
nearest row, and is sized for their span (commit 6b9b06e); every tie buffer stands within about
120 um of its nearest pin, and no port-1 pin is over the limit at placement. Placement WNS is -0.239 ns
(TNS -0.906 ns) on the interpolation datapath's ``filter_sum[1][18]``, and utilisation is 40.2%
of 2.387 mm2.

Clock tree
----------

The first tree stage stopped on its own check::

   Error: cts.tcl, 250 clock net clock_split_net_037803 spans 1029.095 um and its loads see
   0.393375 ns of slew, more than 0.35

One leaf net of the register tree spanned 1,151 um with loads at both ends, so one of its halves
spanned nearly as far. The halves are now judged again, for up to four rounds (commit eeab2a2);
that tree needed three rounds. The tree of the final placement needed one split of one net. After
the tree and its repair (setup margin 0.12 ns, r16 0.05): WNS 0.000 ns, hold +0.100 ns, setup
skew 1.337 ns (r16 1.432), 463 hold buffers (r16 386), utilisation 43.6% (r16 45.2%).

Global route
------------

331 gcells overflow (met1 102, met2 203, met3 17, met4 9; r16 326), again in the west margin
beside the Doppler memory's port-1 pins and in the north margin beside those of TS0 to TS2::

   331 overflowing gcells, counted in 200 um regions (x to the right, y up)
     1400   59   18    0    0    0   33    0    0   21   20    0    0   30    3
     1200   97    0    0    0    0    0    0    0    0    0    0    0    0    0
     1000   44    0    0    0    0    0    0    0    0    0    0    0    0    0
        0    0    1    1    0    0    1    0    1    0    0    2    0    0    0
   most frequent nets: net:macro_clock_buffer_0_net 88, net:macro_tie_net_038770 88, ...

Setup on the global routes is -1.461 ns (TNS -60.6 ns, r16 -0.885 ns), worst on the coefficient
memory's port-0 address, through a chain of repair buffers one of which drives 0.358 pF of
detoured wire; hold is +0.027 ns.

Detailed route: not finished
----------------------------

The detailed route started from this global route and had reached its second pass (20,833
violations) when the machine it ran on was replaced; the run ended there, and none of its
databases was kept. Run r18 took the same commits through the flow again from synthesis, at the
same thread count, on the new machine; its record compares the stages both runs reached.
