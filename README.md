# Hagen-CHE

Hagen-CHE is the channel estimator of a two-antenna DVB-T2 mobile demodulator. It takes the FFT
output of both branches, one carrier sample per cycle, and gives a channel value and a slope per
symbol for every carrier and branch. Scattered and edge pilots are fitted along their trajectory
over the last symbols (linear or quadratic, from the actual ages of the observations), the fitted
pilot columns are interpolated across frequency by a 6-tap Wiener filter, and a Doppler class from
the continual pilots sets the fit order and the ICI-correction order of the next symbol. A
byte-wide register ring on its own clock programs it.

The block is one flat sky130hd partition, `hagen_che`, clocked at 91.43 MHz (10.937 ns) with a
27 MHz ring clock. It holds nine SRAM macros: seven trajectory banks, the Doppler memory and the
coefficient memory. The specification is the Hagen-CHE plan and specification and the Hagen-CHE
interface, both in `doc/`.

![Routed design of run r31 (the base's final database), met1 to met4 from the GDS](doc/layout.png)

## Status

The figures below come from run r31 (`runs/r31_supply_cuts_gate_diodes.rst`), except where a row
names r29 (`runs/r29_pin_diodes.rst`). r31 took a build folder of r29's layout, rebuilt at commit
15d7854 with `make THREADS=12 gds` (synthesis to the repair stage are r29's, figure for figure),
and ran `make THREADS=12 ECO_THREADS=8 signoff SIGNOFF_ARGS=--record` in a fresh clone of commit
4040526 (d3af885 from 16:10, which adds only the GDS antenna check) from the pin diode stage on:
diodes at real gates, the supply cuts taken out at the final stage, GDS, views, the base's checks
and sign-off, and the ECO layouts. That run was stopped after eco2's layout; eco2's checks, views and sign-off
then ran in a fresh clone of commit 2d86a99 (the same flow and check scripts, records only changed)
on r31's build folder: `make THREADS=12 ECO_THREADS=8 -j2 eco2-checks eco2-views
SIGNOFF_ARGS=--record`, with nothing laid out again. `runs/signoff.csv` holds r31's figures of all
three revisions. Run r32 (`runs/r32_empty_folder_rebuild.rst`) rebuilt the layouts from an empty
build folder at commit 5cc1db0 (`make THREADS=12 gds`, then `make THREADS=12 ECO_THREADS=8
eco2-layout`): the base's final DEF is r31's line for line and eco1's database r31's byte for
byte, so r31's figures of both stand for a clean checkout; eco2 came out different (see Open).

**No revision is signed off.** The base, eco1 and eco2 of r31 stand at SIGNOFF OPEN with only the sign-off command's antenna fault on two tie nets open.

- base (r31): SIGNOFF OPEN, 28 checks passed, only antenna open on the two port-1 tie nets that the command judges wrongly (1,162 and 1,250 against 400; `tool:` in `signoff/pending`); setup +0.236 ns, hold +0.059 ns. Our layout checks pass: the kit's KLayout deck finds no marker, and every net is within the antenna rule on the database and on the GDS.
- eco1 (r31): SIGNOFF OPEN, 29 checks passed, only antenna open on the same two tie nets; setup +0.238 ns, hold +0.061 ns; 37 cells added and 30 moved (67, limit 400). Our layout checks pass: the kit's KLayout deck finds no marker, and every net is within the antenna rule on the database and on the GDS.
- eco2 (r31): SIGNOFF OPEN, 29 checks passed, only antenna open on the same two tie nets (1,162 and 1,212); setup +0.207 ns, hold +0.062 ns; 301 cells added and 52 moved (353 by `eco/count.py`, limit 400). Our layout checks pass (`make layout-checks`, run inside `make eco2-checks`): the kit's KLayout deck finds no marker, and every net is within the antenna rule on the database and on the GDS.
- Release 1.0: not made. The release bars allow no open item, and no `--release` run was made.

Two kinds of layout fault pass the sign-off command (see Tools), and the flow guards against both:

- Supply via3 beside the SRAMs' own via3: the final stage takes out each supply join cut within
  0.2 um of a macro's own via3 cut (`flow/supply_cuts.py`; 128 on the base, 3,136 kept over the
  macros). The kit's KLayout deck (`sky130A_mr.drc`, back-end rules, pin and fill shapes as metal)
  finds no marker on r31's base, eco1 or eco2.
- Antenna ratios at real gates: the pin diode stage ends with rounds on a check of every net that
  counts diodes as diffusion only (`scripts/check_antenna_nets.py`; r31: 230 diodes beside 55
  gates), and the ECO antenna step does the same for the patch's nets. That check and the one on
  the GDS with the SRAMs' own metal and gates (`scripts/antenna_gds.py`) find no net over the rule
  on r31's base, eco1 or eco2. Both found 26 nets over it on the layout of commit 15d7854
  (`runs/r31_supply_cuts_gate_diodes.rst`).

The RTL is frozen at `b0dd866`, with the outline (die 3,166.08 x 1,583.04 um). ECO 1 and ECO 2 are
specified in the plan and the interface (Late changes) and applied to copies under `build/` by
`eco/eco1.patch` and `eco/eco2.patch`; the checked-in sources stay the base.

| target | specification | base, r31 | eco1, r31 | eco2, r31 |
| --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 28 passed, antenna open (the command's fault) | SIGNOFF OPEN, 29 passed, antenna open (the command's fault) | SIGNOFF OPEN, 29 passed, antenna open (the command's fault) |
| setup, extracted, every mode and corner | not negative | +0.236 ns | +0.238 ns | +0.207 ns |
| hold | not negative | +0.059 ns | +0.061 ns | +0.062 ns |
| slew and capacitance | Liberty's and the SDC's limits | pass | pass | pass |
| grid (connected rails and pins) | every pin on VDD and VSS | pass | pass | pass |
| antenna, sign-off command | none | the 2 port-1 tie nets (1,162 and 1,250, the command's fault) | the 2 tie nets (1,162 and 1,250) | the 2 tie nets (1,162 and 1,212) |
| antenna, stand-in on the tie nets (`make antenna-nets`) | within the LEF's rules | pass | pass | pass |
| antenna, every net, diodes as diffusion only (`make layout-checks`) | within the LEF's rules | pass | pass | pass |
| antenna on the GDS, with the SRAMs' own metal and gates (`make layout-checks`) | within the LEF's rules | pass | pass | pass |
| kit's KLayout deck, back-end rules (`make layout-checks`) | no marker | pass | pass | pass |
| routing, LVS, DRC (Magic), IR drop | clean, at most 3% | pass (IR 0.317%) | pass (IR 0.317%) | pass (IR 0.317%) |
| equivalence with the revision's RTL (equiv, rtl, gatesim) | equal | pass | pass | pass |
| frozen ports, pins, pin order, outline, clock tree | kept | | pass | pass |
| cells added + moved by the ECO (`eco/count.py`, diodes included) | at most 400 | | 67 | 353 |
| fit format stage setup at ss, final database | at least 7.5 ns | 8.578 ns | | |
| bench, coverage, mutants on the revision's RTL | pass, 90%, 26 of 30 | pass | pass | pass |
| reset race (`make reset-race`) | no torn transfer | pass (on the synthesized base netlist, in `make test`) | not run | not run |
| symbol clearance, 8K extended PP7 | at most 14,000 cycles | 13,984 | 13,984 | 13,984 |
| latency | at most 14 cycles | 14 | 14 | 14 |
| scan shift, four-state check | pass | 9 of 9 chains, pass | 9 of 9 chains, pass | 9 of 9 chains, pass |
| ECO 2 bits on the database | 28 of 28 | 28 | 28 | |
| utilization, final database (`scripts/check_floorplan.py`) | 44% | 46.7% (a miss) | 46.7% (a miss) | 46.9% (a miss) |
| power on the workload | | 158.3 mW | 158.3 mW | 158.3 mW |
| hand-off views (`make views`, `make eco1-views`, `make eco2-views`) | all | built | built | built |

Closed:

- specification, interface, reference model, generated cases, RTL, bench, coverage and mutants, on
  the base and on both revisions' patched RTL
- the reset entry: no reset tears a transfer of the other clock domain (`make reset-race`, a timed
  simulation of the synthesized netlist; on the RTL before b0dd866 it found 20 torn Doppler memory
  writes, 3 unplanned coefficient reads and a torn DOPPLER_BOUND0), laid out in the base and both
  revisions (r29)
- constraints of the modes func and shift, every exception with its reason
- the flow from synthesis to GDS and views: no global-route overflow, a small scripted repair
  stage on the routed database (r28: 39 drivers sized, 32 cells moved, 1 net rerouted) and the pin
  diode stage after it (r29: net27101 and net40016 within the rule; r31: 230 diodes at real gates)
- the base's setup, hold, recovery, removal, slew, capacitance, clock slew, grid, routing, LVS,
  DRC and IR drop at sign-off (r31)
- the via3 faults at the SRAM ring corners and the nets over the antenna rule at their real gates,
  which sign-off did not show: none in r31's base, eco1 and eco2 by our layout checks (249 via3
  markers and 26 nets on r29's layout)
- ECO 1 and ECO 2 as scripts on the routed database of the revision before (r31: ECO 1 67 and ECO 2 353 cells added and moved, equal to their RTL, frozen items kept, slew and capacitance within their limits, setup +0.238 and +0.207 ns)
- the ECO layouts bar the base flow's dont_use list in repair_design (the probe cell probec_p_8,
  for one, has supply pins that reach no rail)
- WRITE_PENDING and OVERRUN are provoked by the bench (`coef_load` runs)
- `eco/count.py`, `scripts/check_antenna_nets.py` and `make reset-race` were each seen to fail on a
  bad input (the antenna stand-in also on r28's net27101 and net40016, as the command); the layout
  checks fail on r29's layout (`scripts/drc_kit.py` 249 markers, `check_antenna_nets.py` and
  `scripts/antenna_gds.py` 26 nets each), and `antenna_gds.py` also on hand-made cases and twelve
  bad inputs

Open:

- Antenna, every revision: the sign-off command's antenna check is wrong on the port-1 tie nets
  of banks 6 and 1 (`tool:` in `signoff/pending`): it credits the met3 conductor at the SRAM pins
  with no diffusion, though that conductor joins the tie buffer and its diodes through via2; the
  same wire with that via 0.68 um lower passed in r24. Tried again in r29 and r31, also with two
  more diodes on each net, and on r31's base with this machine's copy of the command (1.6d): the
  same two nets (r31: 1,162 and 1,250). The stand-in and the GDS check pass them.
- DRT-1231: with the join cuts left out in the grid stage instead of the final stage (run r30),
  placement changes and the route stage's detailed route stops on one flop's reset pin without an
  access point; no diode stands beside that flop, and the cause is not known.
- The ECO layout is not repeatable at a fixed thread count: `size_net_drivers`
  (`flow/size_drivers.tcl`, used by `eco/size.tcl` and by the repair stage) takes drivers in the
  order of their odb handles, which hold memory addresses, and sizing one changes its neighbours'
  slews. In run r32 the base and eco1 repeated r31, but eco2 did not: 303 cells added and 55 moved
  (358, limit 400), the patch's paths +0.156 ns and hold +0.061 ns by `eco/timing.tcl`, against
  r31's 353, +0.207 and +0.062; its layout checks pass (kit deck no marker, every net within the antenna rule on the database
  and on the GDS), and its sign-off gives SIGNOFF FAIL: the record check finds 92 cells resized
  against the 90 recorded from r31 (besides the tie-net antenna row).
  Taking the drivers in name order changes a script that the repair stage's stamp holds, so the
  base must be laid out again from that stage and all three revisions signed off again.
- Release 1.0: not made, and no `--release` run.
- ECO 2's spare cluster stands at the centre of the four accumulators, about 500 um from both
  strips of format registers, so ECO 2 uses almost none of its spares.
- Utilization of the final database is 46.7% (base and eco1) and 46.9% (eco2) against the plan's
  44% (taps, repair and diodes on the frozen outline; `scripts/check_floorplan.py` on r31's final
  databases, run by hand).
- The pin diode stage gives a tie net over the rule a diode in each round, so it ran a second,
  fruitless round on the two tie nets (2 diodes more, about 8 minutes).
- The floorplan check is a placement check and is not run on the routed revisions; their chains
  are traced and flushed by the scan shift check.
- The quadratic fit takes the three newest observations, not a least-squares fit over the stored
  observations and the new one (a known difference from the requirements).
- The rtl comparison of about 380 interpolation points rests on random runs, not a proof.
- The reset race check has ideal clocks, no metastability, one phase between the clocks and an
  idle stream; it does not sweep a core reset during a memory write, a ring reset during a map
  transfer or reset release, and it checks neither the core's settings capture nor the snapshot.
  It runs on the base's synthesized netlist only.
- Five mutants survive the bench (the check passes at its bar); by the reading below none can
  change an output, and their equivalence proofs time out on the full design:

  | mutant | why no output changes |
  | --- | --- |
  | che_traj_fit.sv line 269, a Booth digit's bit 0 inverted in `digit >= 3'b100` | the comparison reads only bit 2 |
  | che_sram_256x32.sv line 37, `~write0` stuck at 1 | the extra load of the read register after a write is never read before the next real read |
  | che_order_select.sv line 13, ici_order without reset | it is read one cycle after it is written, and a reset in that cycle also clears sym_valid |
  | weight engine record 1's restart value 3 for 2 | while the count is 0, 3 acts like 2 for every reader |
  | che_doppler.sv line 216, first_read stuck at 1 | the extra reads return the word already held |
- SRAM views are typical only, so SRAM timing and power are estimates.
- CI: a dry run of `.ci/run` on a fresh clone of d3af885 with an empty HOME passed in 2,069 s at
  3 threads, beside run r31.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of record and runs
Magic and Netgen for its decks, and OpenROAD, OpenSTA, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3.11 with NumPy, and the sky130A
kit with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.

Two kinds of fault pass the sign-off command and are judged by our own layout checks (`make
layout-checks`). Its DRC runs Magic, which reads overlapping or touching via cuts as one contact
area, so the kit's KLayout deck (`sky130A_mr.drc`, back-end rules) runs on the GDS as well. Its
antenna check is `check_antennas`, which counts the antenna diode's LEF gate area as a gate and sees
nothing inside the SRAM macros, so the antenna ratios are also taken with diodes as diffusion only
and on the GDS with the macros' own metal and gates. Neither check replaces sign-off. They add
faults that it misses.

## Use

| command | what it does |
| --- | --- |
| `make test` | what CI runs: model tests, test cases, signoff lock, design, bench, mutants and coverage, the four-state check, the flow through global placement with its floorplan checks and the early sign-off, the ECO 2 bit check and the format-stage slack and the reset race check |
| `make cases` | regenerates the bench's test cases from the reference model |
| `make function` | signoff's lock, design, bench, mutants and coverage checks |
| `make place` | synthesis, floorplan, power grid and global placement in `build/hagen_che` |
| `make cts groute route eco diodes final gds views` | the later stages, each from the one before: `eco` is the repair on the routed database, `diodes` a diode beside each pin that its antenna rounds leave over the rule (`ECO_REPAIR=0` skips both) |
| `make signoff` | the whole flow, the base's hand-off views, its own checks and sign-off, beside them the ECO 1 and ECO 2 layouts and each revision's views, checks and sign-off |
| `make eco1-layout`, `make eco2-layout` | each ECO on the database of the revision before it: patch from the synthesized patched RTL, incremental route, antenna rounds and pin diodes on the patch's nets, fill, GDS, cell counts and timing, in `build/eco1` and `build/eco2` |
| `make eco1-checks`, `make eco2-checks` | a revision's cases from its own model, the scan shift and four-state checks (and for eco1 the ECO 2 bit check), the sign-off command on its final database, the antenna stand-in and `make layout-checks` |
| `make eco1-views`, `make eco2-views` | a revision's hand-off views, with the base's view rules, in `build/eco1/views` and `build/eco2/views` |
| `make antenna-nets` | the stand-in for the sign-off command's antenna check on the nets its report names (`ANTENNA_DATABASE`, `ANTENNA_REPORT`) |
| `make layout-checks LAYOUT_NAME=... LAYOUT_DIR=...` | our own checks of what sign-off does not see, on a revision's final GDS and database: the kit's KLayout deck `sky130A_mr.drc` with pin and fill shapes as metal (`scripts/drc_kit.py`), every net's antenna ratios with diodes as diffusion only (`scripts/check_antenna_nets.py`, `REPORT=all`) and the antenna ratios measured on the GDS with the macros' own metal and gates (`scripts/antenna_gds.py`); run by `make signoff` after each sign-off |
| `make eco1-function`, `make eco2-function` | signoff's lock, design, bench, coverage and mutants on a revision's patched RTL |
| `make scan-shift SCAN_DATABASE=...` | traces and flushes every scan chain of a database |
| `make reset-race` | the timed reset race simulation of the synthesized netlist (`scripts/reset_race.sh`) |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |

Later targets need the thread count of the run that built the databases (`make THREADS=12
views` after `make THREADS=12 gds`): the stamps hash each stage's command line, thread count
included, and another count rebuilds from placement.

`SCAN_DATABASE` and `ECO_DATABASE` that name one of the flow's own databases make it be built
first, from the first stage whose script has changed since; to check a database as it stands,
name a copy (as `build/r16_router/6_final.odb`) or run the script directly.

On the development machine `build/` is a link to a folder under `/var/cache`. A fresh clone
builds into a plain folder.

## Repository

| folder | content |
| --- | --- |
| `doc/` | plan and specification, interface, design review, layout picture |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, SRAM models, four-state check bench |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, GDS and view scripts |
| `scripts/` | floorplan, format-stage, ECO-bit, scan shift and antenna stand-in checks, phasor table and feed point generators, four-state check, layout pictures |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and the records of runs that decided something |
| `tests/` | generated test cases (rebuilt by `make cases`) and the floorplan check's own tests |
