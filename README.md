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

![Routed design of run r28 (the base's final database), met1 to met4 from the GDS](doc/layout.png)

## Status

The RTL changed at commit b0dd866: every reset that reaches a transfer now enters the ring node at
an edge of its own clock, and the held write, the held register image and the status snapshot have
no reset (plan, Clocks, resets and modes; design review L4). `make reset-race` fails on the RTL
before it and passes on it. The plan and the interface also give the throughput with TAPS, the
bounds on WRITE_PENDING, CORE_RESET and the snapshot in ring_clk cycles, and eight points that
were open.

The base's figures below come from run r28 (`runs/r28_reset_entry.rst`): `make THREADS=12 signoff
SIGNOFF_ARGS=--record` in a fresh clone of b0dd866, which stopped in global route on a relative
report path and ran on in the same clone from commit 2f1dfee (that fix only), from an empty
build folder to GDS, views, the base's checks and sign-off. Its ECO 1 layout reached GDS and its
own timing; eco1's sign-off and ECO 2's layout were still running when this work was landed, so
the eco1 and eco2 columns hold run r27's figures, which are of the RTL before b0dd866 and are
superseded. `runs/signoff.csv` holds r28's base figures and r27's of eco1 and eco2. The commits
after 2f1dfee change only the reset check and its wiring into `make test`, the pending rows, records,
documents and the README.

**No revision is signed off.**

- base (r28): SIGNOFF OPEN, 28 checks passed; only antenna open, and not only the command's fault:
  besides the two port-1 tie nets that the command judges wrongly, two signal nets (net27101 and
  net40016) are over the met2 side-area rule (475 and 506 against 400). The antenna stand-in
  (`make antenna-nets`) did not run: this machine's OpenROAD Python binding of
  `dbWireDecoder.getRect()` takes no call that returns the rectangle.
- eco1 on r28's base: layout to GDS, 67 cells added and moved, own timing +0.211 ns setup and
  +0.062 ns hold, the same four antenna nets; its sign-off had failed grid (2,000 tap pins
  reported cut off from VDD and VSS; r27's eco1 passed it) when this work was landed, with the rest
  still running. The cause of the grid failure was not found.
- eco2 on r28: not laid out to the end. r27's eco1 and eco2 (RTL cccfddb) stood at SIGNOFF OPEN
  with only the tie nets' antenna fault.
- Release 1.0: not made. The release bars allow no open item; no `--release` run was made in r28.

The RTL is frozen at `b0dd866`, with the outline (die 3,166.08 x 1,583.04 um). ECO 1 and ECO 2 are
specified in the plan and the interface (Late changes) and applied to copies under `build/` by
`eco/eco1.patch` and `eco/eco2.patch`; the checked-in sources stay the base.

| target | specification | base, r28 | eco1, r27 (RTL cccfddb) | eco2, r27 (RTL cccfddb) |
| --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 28 passed, antenna open (two real nets, two of the command's fault) | SIGNOFF OPEN, 29 passed, antenna open (the command's fault) | SIGNOFF OPEN, 29 passed, antenna open (the same) |
| setup, extracted, every mode and corner | not negative | +0.213 ns | +0.119 ns | +0.119 ns |
| hold | not negative | +0.059 ns | +0.054 ns | +0.054 ns |
| slew and capacitance | Liberty's and the SDC's limits | pass | pass | pass |
| antenna, sign-off command | none | 4 nets: 2 port-1 tie nets (the command's fault, 1,162 and 1,212) and net27101, net40016 (met2, 475 and 506 against 400) | the 2 tie nets | the 2 tie nets |
| antenna, stand-in on the tie nets (`make antenna-nets`) | within the LEF's rules | did not run (Python binding) | pass | pass (586 and 603) |
| routing, LVS, DRC, IR drop | clean, at most 3% | pass (IR 0.317%) | pass (IR 0.32%) | pass (IR 0.32%) |
| equivalence with the revision's RTL (equiv, rtl, gatesim) | equal | pass | pass | pass (rtl with the fit's carry-save rows under [[retimed]]) |
| frozen ports, pins, pin order, outline, clock tree | kept | | pass | pass |
| cells added + moved by the ECO (`eco/count.py`, diodes included) | at most 400 | | 53 (r28: 67) | 338 |
| fit format stage setup at ss, final database | at least 7.5 ns | 8.575 ns | | the patch's paths +0.311 ns (`eco/timing.tcl`) |
| bench, coverage, mutants on the revision's RTL | pass, 90%, 26 of 30 | pass | pass | pass |
| reset race (`make reset-race`) | no torn transfer | pass | not run | not run |
| symbol clearance, 8K extended PP7 | at most 14,000 cycles | 13,984 | 13,984 | 13,984 |
| latency | at most 14 cycles | 14 | 14 | 14 |
| scan shift, four-state check | pass | 9 of 9 chains, pass | 9 of 9 chains, pass | 9 of 9 chains, pass |
| ECO 2 bits on the database | 28 of 28 | 28 | 28 | |
| utilization, final database (`scripts/check_floorplan.py`) | 44% | 46.7%, a miss | 46.8%, a miss | 46.9%, a miss |
| power on the workload | | 158.3 mW | 158.7 mW | 158.7 mW |
| hand-off views (`make views`, `make eco1-views`, `make eco2-views`) | all | built | built in r27 and r28 | built in r27 |

Closed:

- specification, interface, reference model, generated cases, RTL, bench, coverage and mutants, on
  the base and on both revisions' patched RTL
- the reset entry: no reset tears a transfer of the other clock domain (`make reset-race`, a timed
  simulation of the synthesized netlist; on the RTL before b0dd866 it found 20 torn Doppler memory
  writes, 3 unplanned coefficient reads and a torn DOPPLER_BOUND0)
- constraints of the modes func and shift, every exception with its reason
- the flow from synthesis to GDS and views: no global-route overflow, a small scripted repair
  stage on the routed database (r28: 39 drivers sized, 32 cells moved, 1 net rerouted)
- the base's setup, hold, recovery, removal, slew, capacitance, clock slew, routing, LVS, DRC and
  IR drop at sign-off (r28)
- ECO 1 and ECO 2 as scripts on the routed database of the revision before (r27, RTL cccfddb:
  53 and 338 cells added and moved, equal to their RTL, frozen items kept, slew and capacitance
  within their limits, setup +0.119 ns); on r28's base ECO 1 reached GDS with 67 cells
- WRITE_PENDING and OVERRUN are provoked by the bench (`coef_load` runs)
- `eco/count.py`, `scripts/check_antenna_nets.py` and `make reset-race` were each seen to fail on a
  bad input

Open:

- Antenna, base (r28): two signal nets, net27101 at `_072304_/A` and net40016 at a clock gate's
  scan enable, are over the met2 side-area rule (475 and 506 against 400). Each carries a diode
  of the route stage that the check does not credit to the pin's conductor, and the repair
  stage's antenna rounds give no second diode to a net that has one. A diode beside the pin, as a
  scripted step on the routed database, has not been tried. The pending row names them as open.
- Antenna, every revision: the sign-off command's antenna check is also wrong on the port-1 tie
  nets of banks 6 and 1 (`tool:` in the same row): it splits one met3 conductor among the SRAM
  pins and credits the pin nearest its via with no diffusion; the same wire with that via 0.68 um
  lower passes. Tried again in r28: the same two nets (1,162 and 1,212).
- The antenna stand-in (`make antenna-nets`) cannot run on this machine's OpenROAD: its Python
  binding of `dbWireDecoder.getRect()` wants four reference arguments that Python cannot pass. It
  passed the tie nets in r27.
- eco1 on r28: grid failed at sign-off (2,000 tap pins reported cut off from VDD and VSS; the
  special wires of eco1's database number the same as the base's); the rest of that sign-off and
  all of eco2 on r28 were still running when this work was landed.
- Release 1.0: not made, and no `--release` run in r28.
- ECO 2's spare cluster stands at the centre of the four accumulators, about 500 um from both
  strips of format registers, so ECO 2 uses almost none of its spares.
- Utilization of the final database is 46.7% against the plan's 44% (taps, repair and diodes on
  the frozen outline).
- The floorplan check is a placement check and is not run on the routed revisions; their chains
  are traced and flushed by the scan shift check.
- The quadratic fit takes the three newest observations, not a least-squares fit over the stored
  observations and the new one (a known difference from the requirements).
- The rtl comparison of about 380 interpolation points rests on random runs, not a proof.
- The reset race check has ideal clocks, no metastability, one phase between the clocks and an
  idle stream; it does not sweep a core reset during a memory write, a ring reset during a map
  transfer or reset release, and it checks neither the core's settings capture nor the snapshot.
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
- CI: a dry run of `.ci/run` on a fresh clone of 7464188 (reset race check in `make test`) with an
  empty HOME passed in 1,710 s at 3 threads, beside run r28.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of record and runs
Magic and Netgen for its decks, and OpenROAD, OpenSTA, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3.11 with NumPy, and the sky130A
kit with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.

## Use

| command | what it does |
| --- | --- |
| `make test` | what CI runs: model tests, test cases, signoff lock, design, bench, mutants and coverage, the four-state check, the flow through global placement with its floorplan checks and the early sign-off, the ECO 2 bit check and the format-stage slack and the reset race check |
| `make cases` | regenerates the bench's test cases from the reference model |
| `make function` | signoff's lock, design, bench, mutants and coverage checks |
| `make place` | synthesis, floorplan, power grid and global placement in `build/hagen_che` |
| `make cts groute route eco final gds views` | the later stages, each from the one before (`ECO_REPAIR=0` skips the repair on the routed database) |
| `make signoff` | the whole flow, the base's hand-off views, its own checks and sign-off, beside them the ECO 1 and ECO 2 layouts and each revision's views, checks and sign-off |
| `make eco1-layout`, `make eco2-layout` | each ECO on the database of the revision before it: patch from the synthesized patched RTL, incremental route, antenna rounds, fill, GDS, cell counts and timing, in `build/eco1` and `build/eco2` |
| `make eco1-checks`, `make eco2-checks` | a revision's cases from its own model, the scan shift and four-state checks (and for eco1 the ECO 2 bit check), the sign-off command on its final database and the antenna stand-in |
| `make eco1-views`, `make eco2-views` | a revision's hand-off views, with the base's view rules, in `build/eco1/views` and `build/eco2/views` |
| `make antenna-nets` | the stand-in for the sign-off command's antenna check on the nets its report names (`ANTENNA_DATABASE`, `ANTENNA_REPORT`) |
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
