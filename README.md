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

![Routed design of run r26 (the base's final database), met1 to met4 from the GDS](doc/layout.png)

## Status

Every figure below comes from run r26 (`runs/r26_clean_make_signoff.rst`): `make THREADS=12
signoff SIGNOFF_ARGS=--record` in a fresh clone of commit 9f95926, from an empty build folder, which
built base, eco1 and eco2 in 190 minutes and then stopped on two failures: the base's sign-off
failed on a pending row that its own fix had made stale, and ECO 2's layout broke the project's
limit of 400 cells. The base's sign-off, eco2's checks, sign-off and views then ran by hand on the
same build folder from a clone of a later commit, with no stage built again (the record says how).
The commits after 9f95926 change only records, documents, `signoff/pending` and the README.
`runs/signoff.csv` holds the base's and eco1's figures from r26's sign-off runs and eco2's from
the one by hand.

**No revision is signed off.**

- base: SIGNOFF OPEN, 28 checks passed; antenna open, a fault of the command (`tool:` row).
- eco1: SIGNOFF OPEN, 28 passed; antenna (the same) and electrical open.
- eco2: SIGNOFF FAIL, 25 passed; rtl and slack failed, and goals failed only on a pending row for
  the cell count that sign-off's own count (248, without diodes) does not need; the row now stands
  under the project's own count. Antenna and electrical open.
- Release 1.0: not made. `signoff run signoff/hagen_che.toml --release` on the base (r26's
  database, by hand) gave SIGNOFF FAIL, 29 passed, failed only antenna, since the release bars
  allow no open item; it was not run on eco1 and eco2, which have more.

The RTL is frozen at `cccfddb`, with the outline (die 3,166.08 x 1,583.04 um). ECO 1 and ECO 2 are
specified in the plan and the interface (Late changes) and applied to copies under `build/` by
`eco/eco1.patch` and `eco/eco2.patch`; the checked-in sources stay the base.

| target | specification | base | eco1 (ECO 1 on the base's final database) | eco2 (ECO 2 on eco1's) |
| --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 28 passed, antenna open (a fault of the command) | SIGNOFF OPEN, 28 passed, antenna and electrical open | SIGNOFF FAIL: rtl, slack, goals (a stale row) failed; antenna, electrical open |
| setup, extracted, every mode and corner | not negative | +0.119 ns | +0.119 ns | -7.600 ns (func, ss; 32 endpoints), a miss |
| hold | not negative | +0.054 ns | +0.054 ns | +0.054 ns |
| slew and capacitance | Liberty's and the SDC's limits | pass | 12 pins at ss, 9 at tt, on two nets the patch loads (worst 1.189 ns) | 587 slew pins at ss (worst 4.188 ns), 36 capacitance pins (worst 292.5 fF) |
| antenna, sign-off command | none | 2 port-1 tie nets, a fault of the command (`tool:` row) | the same 2 nets | the same 2 nets |
| antenna, stand-in on those nets (`make antenna-nets`) | within the LEF's rules | pass (met3 586 and 581 against 3,130 and 3,834) | pass (586 and 603) | pass (586 and 603) |
| routing, LVS, DRC, IR drop | clean, at most 3% | pass | pass | pass (DRC 2,573 s) |
| equivalence with the revision's RTL (equiv, rtl, gatesim) | equal | pass | pass | equiv and gatesim pass; rtl fails (214 registers) |
| frozen ports, pins, pin order, outline, clock tree | kept | | pass | pass |
| cells added + moved by the ECO (`eco/count.py`, diodes included; sign-off's count without them) | at most 400 | | 51 (33 added, 18 moved; 13 removed, 27 resized); sign-off 45 | 482 (366 added, 116 moved; 234 of the added are antenna diodes), a miss; sign-off 248 |
| fit format stage setup at ss, final database | at least 7.5 ns | 8.414 ns | | |
| bench, coverage, mutants on the revision's RTL | pass, 90%, 26 of 30 | pass | pass | pass |
| symbol clearance, 8K extended PP7 | at most 14,000 cycles | 13,984 | 13,984 | 13,984 |
| latency | at most 14 cycles | 14 | 14 | 14 |
| scan shift, four-state check | pass | 9 of 9 chains, pass | 9 of 9 chains (the 6 new flops on chain 5), pass | 9 of 9 chains, pass |
| ECO 2 bits on the database | 28 of 28 | 28 | 28 | |
| utilization, final database (`scripts/check_floorplan.py`) | 44% | 46.8%, a miss | 46.8%, a miss | 46.9%, a miss |
| power on the workload | | 158.7 mW | 158.7 mW | 158.8 mW |
| hand-off views (`make views`, `make eco1-views`, `make eco2-views`) | all | built | built | built |

Closed:

- specification, interface, reference model, generated cases, RTL, bench, coverage and mutants, on
  the base and on both revisions' patched RTL
- constraints of the modes func and shift, every exception with its reason
- the flow from synthesis to GDS and views: no global-route overflow, a small scripted repair
  stage on the routed database (r26: 4 cells added, 45 resized, 31 moved, 74 nets rerouted)
- the base's setup, hold, recovery, removal, slew, capacitance, clock slew, routing, LVS, DRC and
  IR drop at sign-off; the slew miss of r24 (an xor2_4 of the fit) closed by a buffer beside it
- ECO 1 as a script on the base's routed database: 51 cells added and moved, equal to its RTL by
  equiv, rtl and gatesim, ports, pins, pin order, outline and clock tree kept
- hand-off views of all three revisions (`make views`, `eco1-views`, `eco2-views`)
- WRITE_PENDING and OVERRUN are provoked by the bench (`coef_load` runs)
- `eco/count.py` and `scripts/check_antenna_nets.py` were each seen to fail on a bad input

Open:

- Antenna, every revision: the sign-off command's antenna check is wrong on the port-1 tie nets of
  banks 6 and 1 (a `tool:` row in `signoff/pending`): it splits one met3 conductor among the SRAM
  pins and credits the pin nearest its via with no diffusion; the same wire with that via 0.68 um
  lower passes. `make antenna-nets` stands in for those two nets (pass).
- ECO 1's electrical miss: the patch loads the base's mux2i_4 `_081189_` (the largest mux2i) with
  two size-4 cells and gives 1.189 ns at ss; its a41oi_4 `eco1_0` gives 0.784 ns. `eco/size.tcl`
  judges on placement estimates and adds no buffer where a driver has no larger size. Not fixed
  yet; eco2 inherits it.
- ECO 2's layout is not usable: setup -7.600 ns at ss, 587 slew and 36 capacitance pins, and 482
  cells added and moved against 400. `eco/patch.py` places each new gate at the centre of what it
  connects to, and chained gates of the rounding logic ended up to 530 um apart, routed about three
  times that; `eco/size.tcl` had no larger size and adds no buffer. Its first antenna round put 234
  diodes on 50 of the patch's nets. Sign-off's rtl check also fails on eco2 (214 registers, cause
  not looked for). None of these is fixed; `runs/r26_clean_make_signoff.rst` gives the figures.
- Utilization of the final database is 46.8% against the plan's 44% (taps, repair and diodes on
  the frozen outline).
- The floorplan check is a placement check and is not run on the routed revisions; their chains
  are traced and flushed by the scan shift check.
- The quadratic fit takes the three newest observations, not a least-squares fit over the stored
  observations and the new one (a known difference from the requirements).
- The rtl comparison of 377 interpolation points rests on random runs, not a proof.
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
- CI: a dry run of `.ci/run` on a fresh clone of 9f95926 with an empty HOME passed in 862 s at 3
  threads, beside run r26.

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
