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

![Routed design of run r24 (the base's final database), met1 to met4 from the GDS](doc/layout.png)

## Status

Figures come from run r24 (`runs/r24_repair_stage_sizing.rst`) and the ECO 1 layouts on its final
database, made with the flow, ECO scripts and sign-off configurations of the commit that carries
this README (the first eco1 layout and its checks with those of commit 60d63a8, before the two
ECO-script fixes that the record gives). Run r24 was not a run from a clean checkout: the machine had been replaced, so
`make THREADS=12 route` first repeated run r23 (commit c108847's flow) figure for figure up to the
first detailed route, and the route and repair stages then ran again from their saved databases
for the changes of this commit; `make THREADS=12 signoff-base SIGNOFF_ARGS=--record` judged it, and
`runs/signoff.csv` is recorded from it. eco1 is `make eco1-layout` on r24's final database, at 4
threads. The last clean `make signoff` is r23 (c108847).

Base verdict: **SIGNOFF OPEN** (27 checks passed; antenna and electrical open, both listed in
`signoff/pending`), so the base is not signed off. No revision is signed off, and release 1.0 has not been made. All runs are
listed in `runs/runs.csv`.

The RTL is frozen at `cccfddb`, with the outline (die 3,166.08 x 1,583.04 um). ECO 1 and ECO 2
are specified (doc/plan.rst, Late changes; doc/interface.rst, Late changes) and applied to
copies under `build/` by `eco/eco1.patch` and `eco/eco2.patch`; the checked-in sources stay the
base.

| target | specification | base (r24) | eco1 (third layout on r24's final database) | eco2 |
| --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | OPEN: antenna, electrical | not run on this layout; the first layout's run (stopped after 28 checks) failed equiv, rtl and gatesim through a splice fault of the patch, now fixed | not run |
| setup, extracted, every mode and corner | not negative | +0.119 ns (func, ss) | +0.119 ns func, +7.023 ns shift, at ss (`eco/timing.tcl`, own extraction) | not run |
| hold | not negative | +0.054 ns | +0.054 ns (same) | not run |
| slew and capacitance | Liberty's and the SDC's limits | 3 slew pins at ss (worst 0.863 ns against 0.75, an xor2_4 of the fit), none at tt or ff, no capacitance pin | not measured on this layout (first layout: 39 pins at ss and 9 at tt on the patch's net ici_order, worst 1.251 ns; now sized to sdfrtp_4) | not run |
| antenna | none | 2 port-1 tie nets on met3 | the patch's nets: 1 after its detailed route, none after round 1 (`eco/antenna.tcl`); the base's 2 tie nets not judged on this layout | not run |
| global route overflow | none | 0 | incremental | incremental |
| routing, LVS, DRC | clean | pass (DRC 2,859 s) | not run | not run |
| cells added + moved by the ECO | at most 400 | | 33 added, 13 removed, 26 resized, 18 moved: 51 (`eco/count.py`) | not run |
| fit format stage setup at ss, final database | at least 7.5 ns | 8.414 ns (`make format-slack`, views' ss SPEF) | | |
| symbol clearance, 8K extended PP7 | at most 14,000 cycles | 13,984 | 13,984 (bench on the patched RTL) | 13,984 (bench on the patched RTL) |
| latency | at most 14 cycles | 14 | 14 | 14 |
| bench, coverage, mutants on the revision's RTL | all pass, 90%, 26 of 30 | pass (r24 sign-off) | pass (`signoff --only lock,design,bench,mutants,coverage`, this commit's patches) | pass (same) |
| RTL against the final netlist | equal | pass (377 of 30,948 points on random runs) | patch: 8 changed endpoints match the patched netlist on 4,096 random patterns; signoff's equiv and rtl not run on this layout | patch on the first eco1 layout: 64 endpoints matched on 4,096 random patterns; its layout was stopped |
| scan shift, ECO 2 bits, four-state, pin order | pass | 9 of 9 chains, 28 of 28 bits, pass, equal | first layout: 9 of 9 chains (the 6 new flops on chain 5, 1,262 long); not run on this layout | not run |
| utilization, final database | 44% | 46.8%, a miss (`scripts/check_floorplan.py`) | first layout: 46.8% (same script) | |
| static IR drop | at most 3% per rail | pass (r24 sign-off) | | |
| power on the workload | | 158.7 mW | | |
| cells | about 36,000 | 80,184 at synthesis | | |

Closed:

- specification, interface, reference model, generated cases, RTL, bench, coverage and mutants,
  on the base and on both revisions' patched RTL
- constraints of the modes func and shift, every exception with its reason
- flow from synthesis to GDS and views: the port-1 inputs are tied in short groups beside their
  pins, global route has no overflow, and the repair stage on the routed database is a small,
  scripted clean-up (r24: 1 cell added, 45 resized, 31 moved, 72 nets rerouted)
- setup, hold, recovery, removal, clock slew, routing, LVS, DRC and IR drop at sign-off (r24)
- `eco/count.py` was seen to fail on a bad input: with LIMIT=1 on eco1's final database it
  printed "cells added and moved 47, limit 1: FAIL" and exited 1
- WRITE_PENDING and OVERRUN are provoked by the bench (`coef_load` runs)

Open:

- Electrical (base, inherited by both revisions): 3 slew pins at ss on the output of an xor2_4 in
  the fit's multiplier square, the largest xor2 of the kit; the repair stage's sizing stops there.
- Antenna (base, inherited by both revisions): the port-1 tie nets of banks 6 and 1. The
  checker credits their met3 run along the bank's edge with no diffusion, though it joins the tie
  buffer and a diode through via2; the cause inside the checker has not been found, and no layout
  that avoids it has been tried.
- Utilization of the final database is 46.7 to 46.8% against the plan's 44% (taps, repair and
  diodes on the frozen outline).
- The floorplan check (`scripts/check_floorplan.py`) is a placement check: on a final database
  its chain tracing stops at hold and repair buffers, so it is not run on the revisions; their
  chains are traced and flushed by the scan shift check.
- ECO 1: sign-off of its corrected layout has not been run. Its first layout's sign-off run caught
  two faults of the ECO scripts, both fixed and run again in the third layout: the patch spliced the
  new flops into their chain at a placement buffer that also fed logic (equiv, rtl and gatesim
  failed on `u_freq_interp.output_settings[13]`), and the driver sizing read some nets without
  their wire after sizing one of their loads (39 slew pins on `ici_order`). See
  `runs/r24_repair_stage_sizing.rst`.
- ECO 2: laid out only on the faulty first eco1 database and stopped; not laid out or signed off on
  a corrected eco1.
- `make signoff` now builds and signs off base, eco1 and eco2 in one run; that whole run from a
  clean checkout has not been made, and its time is not known.
- Release 1.0: not made; no revision is signed off.
- Hand-off views are built for the base only (`make views`); the revisions have GDS, SPEF of both
  corners and timing reports, but no abstract, Liberty or netlist views yet.
- The quadratic fit takes the three newest observations, not a least-squares fit over the
  stored observations and the new one (a known difference from the requirements).
- The rtl comparison of 152 interpolation registers rests on random runs, not a proof.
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
- `doc/integration.rst`: its clock table comes from run r24's final database
  (`scripts/clock_report.tcl`); its IR figures and antenna areas at the pins still come from r20's.
- CI: a dry run of `.ci/run` on a fresh clone of 60d63a8 with an empty HOME passed in about
  24 min, beside the ECO layouts on the same machine (8b99b64's, alone: 13 min 57 s).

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
| `make signoff` | the whole flow, the base's hand-off views, its own checks and sign-off, beside them the ECO 1 and ECO 2 layouts and each revision's checks and sign-off |
| `make eco1-layout`, `make eco2-layout` | each ECO on the database of the revision before it: patch from the synthesized patched RTL, incremental route, antenna rounds, fill, GDS, cell counts and timing, in `build/eco1` and `build/eco2` |
| `make eco1-checks`, `make eco2-checks` | a revision's cases from its own model, the scan shift and four-state checks (and for eco1 the ECO 2 bit check) and the sign-off command on its final database |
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
| `scripts/` | floorplan, format-stage, ECO-bit and scan shift checks, phasor table and feed point generators, four-state check, layout pictures |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and the records of runs that decided something |
| `tests/` | generated test cases (rebuilt by `make cases`) and the floorplan check's own tests |
