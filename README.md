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

![Routed design of run r20 (the final database of make signoff from a clean checkout), met1 to met4 from the GDS](doc/layout.png)

## Status

The RTL is frozen at commit `cccfddb` (unchanged since run r14), and the outline with it: die
3,166.08 x 1,583.04 um, main channel 459 um, from run r16's routed cell area at 44% utilization
(doc/plan.rst, Floorplan). Later RTL changes need a reason from a report, a review or a failing
test; ECO 1 and ECO 2 are such changes and are not built yet.

The last full run, r20 (`runs/r20_clean_make_signoff.rst`), is `make THREADS=12 signoff
SIGNOFF_ARGS=--record` in a fresh clone at commit `42155c9` with an empty build folder: the
flow from synthesis to the final database and its GDS in 2 h 30 min, the hand-off views, the
test cases, the scan shift, ECO 2 bit and four-state checks, and the whole sign-off run, 3 h 40
min in all. Its verdict was SIGNOFF FAIL: 25 checks passed; antenna and electrical are open
(below); slack, clocks and record failed only because their pending rows no longer matched a
miss (hold and clock slew now pass, and the record's row named the stale file that this run
renewed), and those rows were
removed at `1cad63d`. `runs/signoff.csv` holds r20's figures. The run repeats run r18 to the end
of the route stage, figure for figure; its repair stage (commit `42155c9`) keeps r19's clock
buffer beside far register clock pins, no longer reroutes slow clock nets, and repairs hold with
0.15 ns of uncertainty on the registers of every clock net that it touches. The figures below
come from run r20 unless the row names another; runs are listed in `runs/runs.csv`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup and hold at sign-off, extracted, every mode and corner | not negative | setup +0.081 ns (func, ss), hold +0.042 ns (shift, ff), recovery, removal, gating and pulse width met (r18: +0.083 and +0.041 ns; r19: hold -0.048 ns) | r20 sign-off |
| core clock at ss_100C_1v60, placed | 10.937 ns | WNS -0.239 ns (interpolation's filter_sum[1][18]) | r18 and r20 |
| core clock after the clock tree, both corners repaired | 10.937 ns | WNS 0.000 ns, hold +0.100 ns, setup skew 1.337 ns (r16 1.43), 463 hold buffers | r18 and r20 |
| core clock at global route | 10.937 ns | WNS -1.461 ns, hold +0.027 ns (r16 -0.885 ns and -0.024 ns) | r18 and r20 |
| global route overflow | none | 331, in the west and north core margins beside the Doppler memory's and TS0 to TS2's port-1 pins (r16 326) | r18 and r20 |
| detailed route violations | none | none after the repair stage's two reroutes (4,193 to none in 15 passes, then 1,123 to none in 7 after its antenna repair); 19 after the route stage's antenna repair and second route (215 before it) | r20 |
| router, LVS and DRC of the final database | clean | routing, LVS (31 minutes) and DRC (61 minutes) pass; the SRAMs are the kit's black boxes, density not checked | r20 sign-off |
| antenna | none | 5 nets, 4 of them shared port-1 address tie nets on met3 and met4 (r16: 60) | r20 sign-off |
| slew and capacitance | within Liberty's and the SDC's limits | 119 slew pins over at ss (worst 1.507 ns against 0.75), 15 at tt, 3 at ff (0.756 ns); 1 capacitance pin at ss, 28.61 fF against 27.56 (r18: the same at ss and tt, worst 1.496 ns, none at ff) | r20 sign-off |
| clock slew at tt | at most 150 ps | 134.1 ps (r18: 178.5 ps at bank 3's read_issued) | r20 sign-off |
| symbol clearance, 8K extended PP7 back to back | at most 14,000 cycles | 13,984 cycles | r20 sign-off bench and goals |
| latency, completing column to first estimate | at most 14 cycles | 14 cycles on every span of every run | r20 sign-off bench and goals |
| fit format stage slack at ss | at least 7.5 ns | 8.643 ns at placement | CI dry run of c83c2ac, scripts/format_slack.tcl |
| cells | about 36,000 (size check: at most 108,000) | 80,193 at synthesis (sign-off's size check counts 80,184) | r20 |
| utilization, core less macros and halos | 44% | 40.2% at placement, 43.6% after the tree | r18, scripts/check_floorplan.py |
| testbench on the RTL | every run passes | 16 of 16 items | r20 sign-off bench |
| gate-level bench, synthesized and final netlists | every run passes | 24 of 24 items | r20 sign-off gatesim |
| coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | r20 sign-off |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 19 of 20, 5 survivors, listed below | r20 sign-off |
| RTL against the final netlist | equal | passes; 374 of 30,948 points rest on random runs | r20 sign-off rtl |
| four-state check | no unknown control output after reset | passes (2,328 core cycles) | r20, scripts/xcheck.sh |
| scan shift, every chain | each chain shifts its pattern | 9 of 9 chains of the final netlist (10,283 flops on chains, 256 s) | r20, scripts/scan_shift.py |
| ECO 2 bits kept | 28 bits, each the Q of a flip-flop | all 28 in the synthesized netlist and the final database | r20, scripts/check_eco_bits.py |
| static IR drop, 5 mW per SRAM | at most 3% per rail | 0.34% on VDD (6.11 mV at bank 0), 0.32% on VSS, 157.4 mW on the workload, feeds at the top's met5 straps | r20 sign-off |

Run r20's whole sign-off run (`make signoff`): lock, design, size, bench, structure, grid,
coverage, crossings, macros, equiv, mutants, placement, parasitics, corners, exceptions,
constrained, sdc, routing, power (157.4 mW), gatesim, ir, rtl, lvs, drc and goals pass;
electrical (119 slew pins at ss, 15 at tt, 3 at ff, 1 capacitance pin) and antenna (5 nets) are
open; slack, clocks and record failed only on pending rows under which nothing fails, removed
since; frozen, rebuilt, levels and faults have nothing to judge here (no frozen file, view,
hardened block or fault is listed). With the rows removed, `signoff run
signoff/hagen_che.toml --only slack,clocks,record --record` on the same build at `1cad63d`
passed slack (42 of 42 items) and clocks (16 of 16) and wrote the same three figures to
`runs/signoff.csv`; no whole run has yet followed the removal.

Closed:

- specification and interface, with the outcome of every conflict and protocol error, and the
  six cases of a second review (pilot phase in 8K extended PP7, history kept across a change of
  the centring delay, reset release order, ECO 2 bits kept, SRAM pins during a core reset, the
  gap before a symbol with smaller Dx), each with its test
- bit-exact reference model with its own tests, and the 12 generated test cases
- full-size RTL with TAPS 6, self-checking testbench, coverage and mutants in CI
- constraints of the modes func and shift, with a reason for every exception
- flow from synthesis to GDS: read registers in strips in front of their SRAMs' data pins, slot
  feeds for the write-data bus, clock gate copies at the leaf level, spare clusters for ECO 1
  and ECO 2, clock tree with its long nets timed and split and repair at both corners, global
  and detailed route with antenna repair on the detailed wires, a repair stage on the routed
  database that sizes its new buffers for their wires and repairs antennas after its reroute,
  fill, GDS and hand-off views
- `make signoff` from a clean checkout, recorded: run r20, with `runs/signoff.csv` renewed from
  it
- setup and hold at sign-off: met in every mode at every corner in r20 (+0.081 ns and +0.042
  ns), with recovery, removal, gating and pulse width. The repair stage's hold repair keeps
  0.15 ns on the registers of clock nets that it touches (r19 missed by 0.048 ns behind one)
- clock slew at tt: 134.1 ps on r20's final database, with a clock buffer beside each register
  clock pin more than 300 um from its driver (r18: 178.5 ps at bank 3's `read_issued`)
- the RTL comparison: sign-off's rtl check passes on r20's final netlist. Synthesis now maps
  arrays to flops before the memory passes (r16: 1,378 registers and web0 unpaired); the 152
  interpolation registers that synthesis still reshapes are listed under `[[retimed]]` in
  `signoff/hagen_che.toml`, so what they feed rests on 64 random runs of 20,000 cycles and not
  on a proof
- routing, LVS and DRC of the final database: no router violation, no open, no short, LVS
  passes, and the kit's DRC deck finds nothing (r20 and r18; r16's router's database had 38
  markers)
- static IR drop: 0.34% at the workload's 157.4 mW, fed at the top's met5 straps (r20)
- CI time: 19 min 42 s in a dry run of 09ce48e at 3 threads (23 minutes for c83c2ac beside a
  12-thread flow run), against an aim of 20; the floorplan stage's short-row taps had taken 8
  of the earlier 27 to 37 minutes
- RTL freeze and the outline: frozen, and `scripts/check_floorplan.py` fails on any other die or
  channel
- scan shift check through every chain, ECO 2 bit check, feed points of the top's straps, and
  the reset crossing of r11 (crossings pass in r12 and every run since)
- a test for each surviving mutant that can change an output (one of six, below)

Open:

- Electrical, r20: 119 slew pins over at ss (70 of them antenna diode pins in r18), worst
  `u_traj_fit.multiply_sample[247]` and its diode, 1.507 ns against 0.75, driven by a placement
  clkbuf_16 (net25642 in r18) over 256 x 620 um with 4 of the route stage's diodes; 15 pins at tt
  (1.045 ns) and 3 at ff (0.756 ns, new against r18); 1 capacitance pin, bank 5's dout0[9]
  (28.61 fF against 27.56). The repair stage's repair_design reports no miss left, and its log
  warns that it has no estimated parasitics and uses wire load models (EST-0027). A probe on
  r18's final database with sign-off's ss extraction showed the same: repair_design found 55
  slew misses and reported all 55 nets repaired (4 buffers, 5 resizes), while the extracted
  timing still had 109 of its 111 violating pins, and net25642 (0.498 pF of routed wire, loads
  up to 870 um from the driver) kept 1.496 ns (r16: 310 and 36 pins). Of the 32 nets behind
  r18's 119 pins, 27 span 500 to 955 um and were routed 1,400 to 3,000 um, much of it on met1
  and met2; 5 span 111 to 176 um in the trajectory fit's multiplier square (x 2,200 to 2,400
  um, y 400 to 600 um) and were routed three to five times that. In run r19, buffers along
  every net over 0.6 ns (508 in 488 nets) stalled the repair stage's reroute at about 1,400
  violations, nearly all in that square, so the square needs room before such buffers can go
  in. repair_design on estimates from the global routes stopped on RSZ-0074 in a probe. Routing
  the slow clock nets again did not lower their slew in r19 (0.858 ns against 0.859 at the
  worst leaf-level clock net's loads).
- Antenna: 5 nets on r20's final database, the same as r18's (r16: 60), 4 of them the shared port-1 address tie
  nets of banks 1, 3 and 6 and the Doppler memory on met3 and met4, where the router's repair
  adds no diode to a net that has one (GRT-0243). In run r19, a tie cell beside each such pin
  (71 of them for 8 shared buffers) routed without trouble, but the antenna repair after the
  reroute then crashed (signal 11 in RepairAntennas::setDiodeLoc) in the session that had
  deleted the shared buffers and their diodes; the edit is off (`ECO_SPLIT_TIES = 0`). A probe
  on r20's routed database crashed the same way with the antenna repair in a session of its own
  (60 violations counted, signal 11 after 44 s), so the deletions in the session are not the
  cause. A tie
  cell for each such pin from the placement stage on, on the side of the macro that has rows,
  would leave no shared tie net to repair; it has not been run, and whether the repair then meets
  the same crash is not known. The fifth net, `_060851_`, is a
  signal net on met3 at `place32032/A` (ratio 4,587 against 3,745 with its diodes). The repair
  stage's antenna line prints "0 nets rerouted" although it put in 83 diodes and the router ran
  again; the count is wrong.
- Routing margins: global route leaves 331 overflowing gcells in the west margin beside the
  Doppler memory's port-1 pins and the north margin beside TS0 to TS2's; the first detailed
  route has 215 violations, about 130 of them there and 74 in the read-select square above bank
  6; the route stage's second route leaves 19 and the repair stage's reroutes none.
- Later targets must be run with the thread count of the run (`make THREADS=12 views`): the
  stamps hash the command lines, and another count rebuilds from placement.
- The rtl comparison of the 152 interpolation registers listed under `[[retimed]]` rests on 64
  random runs of 20,000 cycles, not on a proof.
- Mutants that survived the bench in r14's mutation run (the check passes at its bar): of six,
  only one was a gap in the bench, the continual-pilot list still active after the Doppler trigger
  (che_doppler.sv line 165). The `table` run now ends on a short table whose last entry is
  Kmax - 13 with a near full-scale pilot, and a hand-made copy of that mutant fails from symbol 14
  on (class 4 against 0) while the design passes; signoff's mutants check, run again at
  `ca635e0`, catches it (26 of 30 and 19 of 20), and at `da6c2d8` (run r18's function
  group) and in run r20 leaves the same five survivors. The other five cannot change an output, by the
  reading below, and their equivalence proofs time out on the full design, so they stay
  survivors:

  | mutant | why no output changes |
  | --- | --- |
  | che_traj_fit.sv line 269, a Booth digit's bit 0 inverted in `digit >= 3'b100` | the comparison reads only bit 2 |
  | che_sram_256x32.sv line 37, `~write0` stuck at 1 | the extra load of the read register after a write is never read before the next real read |
  | che_order_select.sv line 13, ici_order without reset | it is read one cycle after it is written, and a reset in that cycle also clears sym_valid |
  | weight engine record 1's restart value 3 for 2 | while the count is 0, 3 acts like 2 for every reader |
  | che_doppler.sv line 216, first_read stuck at 1 | the extra reads return the word already held |

  The bench's SRAM models hold dout after a write or an idle cycle, where the kit's model drives
  X; the design also passes all runs with a stricter copy that drives X, which is not in the bench.
- Size: 80,193 cells against the planned 36,000; the outline follows from the routed cell area.
- The quadratic fit takes the three newest observations, not a four-point least-squares fit.
- WRITE_PENDING and OVERRUN are never provoked by the bench.
- SRAM views are typical only, so SRAM timing and power are estimates.
- ECO 1 and ECO 2: the spare clusters are placed, the scripts and patches are not built.


## Tools

The project needs the machine's `signoff` command, which is the sign-off of record and runs
Magic and Netgen for its decks, and OpenROAD, OpenSTA, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3.11 with NumPy, and the sky130A
kit with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.

## Use

| command | what it does |
| --- | --- |
| `make test` | what CI runs: model tests, test cases, signoff lock, design, bench, mutants and coverage, the four-state check, the flow through global placement with its floorplan checks and the early sign-off, the ECO 2 bit check and the format-stage slack |
| `make cases` | regenerates the bench's test cases from the reference model |
| `make function` | signoff's lock, design, bench, mutants and coverage checks |
| `make place` | synthesis, floorplan, power grid and global placement in `build/hagen_che` |
| `make cts groute route eco final gds views` | the later stages, each from the one before (`ECO_REPAIR=0` skips the repair on the routed database) |
| `make signoff` | the whole flow, the hand-off views, the project's own checks and the sign-off command |
| `make scan-shift SCAN_DATABASE=...` | traces and flushes every scan chain of a database |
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
| `scripts/` | floorplan, format-stage, ECO-bit and scan shift checks, phasor table and feed point generators, four-state check, layout pictures |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and the records of runs that decided something |
| `tests/` | generated test cases (rebuilt by `make cases`) and the floorplan check's own tests |
