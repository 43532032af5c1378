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

![Routed design of run r26 (the base's final database, also that of run r27), met1 to met4 from the GDS](doc/layout.png)

## Status

Every figure below comes from run r27 (`runs/r27_eco_scripts.rst`): `make THREADS=12 signoff
SIGNOFF_ARGS=--record` in a fresh clone of commit fcc378f, which ran for 120 minutes and stopped when the kernel's
out-of-memory killer ended eco2's sign-off (two release runs had been started beside it by hand);
eco2's sign-off and antenna stand-in then ran again by hand in the same clone. Its build
folder held a copy of run r26's base folder: no file of the flow, constraints, RTL or scripts
changed between r26's commit 9f95926 and fcc378f, so every base stage was up to date by its stamps
and the base's layout and views are r26's (`runs/r26_clean_make_signoff.rst`: that make signoff
built them from an empty folder). The base's checks and sign-off, and everything of eco1 and eco2
(patched sources, synthesis, ECO layouts, views, checks, sign-off), ran in r27. The commits after
fcc378f change only records, documents and the README. `runs/signoff.csv` holds r27's sign-off
figures of all three.

**No revision is signed off.**

- base: SIGNOFF OPEN, 28 checks passed; only antenna open, a fault of the command (`tool:` row).
- eco1: SIGNOFF OPEN, 29 passed; only antenna open (the same two nets).
- eco2: SIGNOFF OPEN, 29 passed; only antenna open (the same two nets). r26's setup miss of 7.6 ns, 587 slew pins, rtl failure and 482 cells are gone.
- Release 1.0: not made. The release bars allow no open item, and each revision has the antenna
  row open; `signoff run --release` gave SIGNOFF FAIL with only antenna failed on the base (29
  passed) and on eco1 (30 passed), by hand on r27's databases; it was not run on eco2.

The RTL is frozen at `cccfddb`, with the outline (die 3,166.08 x 1,583.04 um). ECO 1 and ECO 2 are
specified in the plan and the interface (Late changes) and applied to copies under `build/` by
`eco/eco1.patch` and `eco/eco2.patch`; the checked-in sources stay the base.

| target | specification | base | eco1 (ECO 1 on the base's final database) | eco2 (ECO 2 on eco1's) |
| --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 28 passed, antenna open (a fault of the command) | SIGNOFF OPEN, 29 passed, antenna open (the same) | SIGNOFF OPEN, 29 passed, antenna open (the same) |
| setup, extracted, every mode and corner | not negative | +0.119 ns | +0.119 ns | +0.119 ns (r26: -7.600) |
| hold | not negative | +0.054 ns | +0.054 ns | +0.054 ns |
| slew and capacitance | Liberty's and the SDC's limits | pass | pass | pass (r26: 587 slew, 36 capacitance pins) |
| antenna, sign-off command | none | 2 port-1 tie nets, a fault of the command (`tool:` row) | the same 2 nets | the same 2 nets |
| antenna, stand-in on those nets (`make antenna-nets`) | within the LEF's rules | pass (met3 586 and 581 against 3,130 and 3,834) | pass | pass (586 and 603) |
| routing, LVS, DRC, IR drop | clean, at most 3% | pass (IR 0.32%) | pass (IR 0.32%) | pass (IR 0.32%) |
| equivalence with the revision's RTL (equiv, rtl, gatesim) | equal | pass | pass | pass (rtl with the fit's carry-save rows under [[retimed]]) |
| frozen ports, pins, pin order, outline, clock tree | kept | | pass | pass |
| cells added + moved by the ECO (`eco/count.py`, diodes included; sign-off's count without them) | at most 400 | | 53 (42 added, 11 moved; 13 removed, 17 resized); sign-off 48 | 338 (297 added, 41 moved; 2 removed, 65 resized; 7 antenna diodes); sign-off 331 |
| fit format stage setup at ss, final database | at least 7.5 ns | 8.414 ns (r26) | | the patch's paths +0.311 ns (`eco/timing.tcl`) |
| bench, coverage, mutants on the revision's RTL | pass, 90%, 26 of 30 | pass | pass | pass |
| symbol clearance, 8K extended PP7 | at most 14,000 cycles | 13,984 | 13,984 | 13,984 |
| latency | at most 14 cycles | 14 | 14 | 14 |
| scan shift, four-state check | pass | 9 of 9 chains, pass | 9 of 9 chains (the 6 new flops on chain 5), pass | 9 of 9 chains, pass |
| ECO 2 bits on the database | 28 of 28 | 28 | 28 | |
| utilization, final database (`scripts/check_floorplan.py`) | 44% | 46.8%, a miss (r26) | 46.8%, a miss | 46.9%, a miss |
| power on the workload | | 158.7 mW | 158.7 mW | 158.7 mW |
| hand-off views (`make views`, `make eco1-views`, `make eco2-views`) | all | built (r26) | built | built |

Closed:

- specification, interface, reference model, generated cases, RTL, bench, coverage and mutants, on
  the base and on both revisions' patched RTL
- constraints of the modes func and shift, every exception with its reason
- the flow from synthesis to GDS and views: no global-route overflow, a small scripted repair
  stage on the routed database (r26: 4 cells added, 45 resized, 31 moved, 74 nets rerouted)
- the base's setup, hold, recovery, removal, slew, capacitance, clock slew, routing, LVS, DRC and
  IR drop at sign-off
- ECO 1 as a script on the base's routed database: 53 cells added and moved, equal to its RTL by
  equiv, rtl and gatesim, ports, pins, pin order, outline and clock tree kept, slew and
  capacitance within their limits (r26's 12 slew pins gone: the patch's nets are repaired with
  everything else held)
- ECO 2 as a script on eco1's routed database: 338 cells added and moved, equal to its RTL by
  equiv, rtl and gatesim, frozen items kept, setup +0.119 ns with the patch's own paths at +0.311 ns
  (`eco/timing.tcl`), slew and capacitance within their limits: its new cells sit beside the
  accumulator and format registers, and only the patch is buffered and sized
- hand-off views of all three revisions (`make views`, `eco1-views`, `eco2-views`)
- WRITE_PENDING and OVERRUN are provoked by the bench (`coef_load` runs)
- `eco/count.py` and `scripts/check_antenna_nets.py` were each seen to fail on a bad input

Open:

- Antenna, every revision: the sign-off command's antenna check is wrong on the port-1 tie nets of
  banks 6 and 1 (a `tool:` row in `signoff/pending`): it splits one met3 conductor among the SRAM
  pins and credits the pin nearest its via with no diffusion; the same wire with that via 0.68 um
  lower passes. `make antenna-nets` stands in for those two nets (pass on all three revisions).
  Tried again in r27 with the same command (signoff 1.6d): the same two nets.
- Release runs: `--release` gave SIGNOFF FAIL on the base (29 passed, failed only antenna);
  on eco1 (r27's database, by hand) SIGNOFF FAIL, 30 passed, failed only antenna; on eco2 it was not run in this session.
- ECO 2's spare cluster stands at the centre of the four accumulators, about 500 um from both
  strips of format registers, so ECO 2 uses none of its spares and places 200 new cells; moving
  the cluster would change the base's layout.
- The ECO antenna rounds route the base's two tie nets again each round, since the router's check
  finds them over the rule (the same fault).
- Utilization of the final database is 46.8% against the plan's 44% (taps, repair and diodes on
  the frozen outline); 46.8% on eco1 and 46.9% on eco2 (r27's databases, by hand).
- The floorplan check is a placement check and is not run on the routed revisions; their chains
  are traced and flushed by the scan shift check.
- The quadratic fit takes the three newest observations, not a least-squares fit over the stored
  observations and the new one (a known difference from the requirements).
- The rtl comparison of about 380 interpolation points rests on random runs, not a proof.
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
- CI: a dry run of `.ci/run` on a fresh clone of fcc378f with an empty HOME passed in 1,170 s at 3
  threads, beside run r27.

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
| `make signoff` | the whole flow, the base's hand-off views, its own checks and sign-off, beside them the ECO 1 and ECO 2 layouts and each revision's views, checks and sign-off |
| `make eco1-layout`, `make eco2-layout` | each ECO on the database of the revision before it: patch from the synthesized patched RTL, incremental route, antenna rounds, fill, GDS, cell counts and timing, in `build/eco1` and `build/eco2` |
| `make eco1-checks`, `make eco2-checks` | a revision's cases from its own model, the scan shift and four-state checks (and for eco1 the ECO 2 bit check), the sign-off command on its final database and the antenna stand-in |
| `make eco1-views`, `make eco2-views` | a revision's hand-off views, with the base's view rules, in `build/eco1/views` and `build/eco2/views` |
| `make antenna-nets` | the stand-in for the sign-off command's antenna check on the nets its report names (`ANTENNA_DATABASE`, `ANTENNA_REPORT`) |
| `make eco1-function`, `make eco2-function` | signoff's lock, design, bench, coverage and mutants on a revision's patched RTL |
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
| `scripts/` | floorplan, format-stage, ECO-bit, scan shift and antenna stand-in checks, phasor table and feed point generators, four-state check, layout pictures |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and the records of runs that decided something |
| `tests/` | generated test cases (rebuilt by `make cases`) and the floorplan check's own tests |
