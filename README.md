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

![Routed design of run r29 (the base's final database), met1 to met4 from the GDS](doc/layout.png)

## Status

The figures below come from run r29 (`runs/r29_pin_diodes.rst`): run r28's build folder of the
reset entry RTL (commit b0dd866; r28 ran `make THREADS=12 signoff` from an empty folder to the
repair stage), taken on by `make THREADS=12 signoff SIGNOFF_ARGS=--record` in a fresh clone of
9168122 with the new pin diode stage, GDS, views, the base's checks and sign-off; the base's
sign-off ran again with `make signoff-base` after a fault of the moment in its mutants check, and
the revisions were laid out again from commit c64e4c9 (ECO sizing on the legal placement) with the
targets of `make signoff-revisions` at `ECO_THREADS=8`. `runs/signoff.csv` holds r29's figures of
all three. The commits after c64e4c9 change records, documents, pending rows and the README only.

**No revision is signed off**: each of the three stands at SIGNOFF OPEN with only the sign-off command's antenna fault on two tie nets open.

- base: SIGNOFF OPEN, 28 checks passed, only antenna open, and only on the two port-1 tie nets
  that the command judges wrongly (1,162 and 1,160 against 400; `tool:` in `signoff/pending`).
  The antenna stand-in (`make antenna-nets`) passes them (met3 586 against 3,478 and 581 against
  4,182). Run r28's two real antenna nets, net27101 and net40016, are within the rule: the pin
  diode stage put a diode beside each pin.
- eco1: SIGNOFF OPEN, 29 checks passed, only antenna open on the same two tie nets (1,162 and 1,212; the ECO's antenna rounds route them again); setup +0.213 ns, hold +0.063 ns; 39 cells added and 30 moved (69, limit 400); grid passes (r28's grid failure mended); the stand-in passes the tie nets (586 and 603).
- eco2: SIGNOFF OPEN, 29 checks passed, only antenna open on the same two tie nets (1,162 and 1,212); setup +0.214 ns, hold +0.066 ns; 304 cells added and 54 moved (358, limit 400); the patch's paths +0.255 ns (`eco/timing.tcl`); the stand-in passes the tie nets (586 and 603).
- Release 1.0: not made. The release bars allow no open item, and no `--release` run was made.

The RTL is frozen at `b0dd866`, with the outline (die 3,166.08 x 1,583.04 um). ECO 1 and ECO 2 are
specified in the plan and the interface (Late changes) and applied to copies under `build/` by
`eco/eco1.patch` and `eco/eco2.patch`; the checked-in sources stay the base.

| target | specification | base, r29 | eco1, r29 | eco2, r29 |
| --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 28 passed, antenna open (the command's fault) | SIGNOFF OPEN, 29 passed, antenna open (the command's fault) | SIGNOFF OPEN, 29 passed, antenna open (the command's fault) |
| setup, extracted, every mode and corner | not negative | +0.213 ns | +0.213 ns | +0.214 ns |
| hold | not negative | +0.060 ns | +0.063 ns | +0.066 ns |
| slew and capacitance | Liberty's and the SDC's limits | pass | pass | pass |
| grid (connected rails and pins) | every pin on VDD and VSS | pass | pass | pass |
| antenna, sign-off command | none | the 2 port-1 tie nets (1,162 and 1,160, the command's fault) | the 2 tie nets (1,162 and 1,212) | the 2 tie nets (1,162 and 1,212) |
| antenna, stand-in on the tie nets (`make antenna-nets`) | within the LEF's rules | pass (586 and 581) | pass (586 and 603) | pass (586 and 603) |
| routing, LVS, DRC, IR drop | clean, at most 3% | pass (IR 0.317%) | pass (IR 0.317%) | pass (IR 0.317%) |
| equivalence with the revision's RTL (equiv, rtl, gatesim) | equal | pass | pass | pass |
| frozen ports, pins, pin order, outline, clock tree | kept | | pass | pass |
| cells added + moved by the ECO (`eco/count.py`, diodes included) | at most 400 | | 69 | 358 |
| fit format stage setup at ss, final database | at least 7.5 ns | 8.577 ns | | the patch's paths +0.255 ns (`eco/timing.tcl`) |
| bench, coverage, mutants on the revision's RTL | pass, 90%, 26 of 30 | pass | pass | pass |
| reset race (`make reset-race`) | no torn transfer | pass (on the synthesized base netlist, in `make test`) | not run | not run |
| symbol clearance, 8K extended PP7 | at most 14,000 cycles | 13,984 | 13,984 | 13,984 |
| latency | at most 14 cycles | 14 | 14 | 14 |
| scan shift, four-state check | pass | 9 of 9 chains, pass | 9 of 9 chains, pass | 9 of 9 chains, pass |
| ECO 2 bits on the database | 28 of 28 | 28 | 28 | |
| utilization, final database (`scripts/check_floorplan.py`) | 44% | 46.7%, a miss | 46.7%, a miss | 46.9%, a miss |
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
  diode stage after it (r29: net27101 and net40016 within the rule)
- the base's setup, hold, recovery, removal, slew, capacitance, clock slew, grid, routing, LVS,
  DRC and IR drop at sign-off (r29)
- ECO 1 and ECO 2 as scripts on the routed database of the revision before (r29: ECO 1 69 and ECO 2 358 cells added and moved, equal to their RTL, frozen items kept, slew and capacitance within their limits, setup +0.213 and +0.214 ns)
- eco1's grid failure of r28: the ECO layout's repair_design had no dont_use list and buffered a
  patch net with the probe cell probec_p_8, whose supply pins reach no rail; the layout now bars
  the base flow's list (commit 9168122)
- WRITE_PENDING and OVERRUN are provoked by the bench (`coef_load` runs)
- `eco/count.py`, `scripts/check_antenna_nets.py` and `make reset-race` were each seen to fail on a
  bad input (the antenna stand-in also on r28's net27101 and net40016, as the command)

Open:

- Antenna, every revision: the sign-off command's antenna check is wrong on the port-1 tie nets
  of banks 6 and 1 (`tool:` in `signoff/pending`): it credits the met3 conductor at addr1[6] and
  addr1[2] with no diffusion, though that conductor joins the tie buffer and its diodes through
  via2; the same wire with that via 0.68 um lower passed in r24. Tried again in r29, also with two
  more diodes on each net: the same two nets (1,162 and 1,160). The stand-in passes them.
- Release 1.0: not made, and no `--release` run.
- ECO 2's spare cluster stands at the centre of the four accumulators, about 500 um from both
  strips of format registers, so ECO 2 uses almost none of its spares.
- Utilization of the final database is 46.7% against the plan's 44% (taps, repair and diodes on
  the frozen outline).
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
- CI: a dry run of `.ci/run` on a fresh clone of c64e4c9 with an empty HOME passed in 2,661 s at
  3 threads, beside run r29.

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
| `make cts groute route eco diodes final gds views` | the later stages, each from the one before: `eco` is the repair on the routed database, `diodes` a diode beside each pin that its antenna rounds leave over the rule (`ECO_REPAIR=0` skips both) |
| `make signoff` | the whole flow, the base's hand-off views, its own checks and sign-off, beside them the ECO 1 and ECO 2 layouts and each revision's views, checks and sign-off |
| `make eco1-layout`, `make eco2-layout` | each ECO on the database of the revision before it: patch from the synthesized patched RTL, incremental route, antenna rounds and pin diodes on the patch's nets, fill, GDS, cell counts and timing, in `build/eco1` and `build/eco2` |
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
