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

![Routed design of run r11, met1 to met4 from the GDS](doc/layout.png)

## Status

The first full pass has run: the design of commit `e1fcab3` was placed, given its clock tree,
routed globally and in detail, streamed to GDS and run through sign-off (runs r10 and r11).
The routed database is dirty, and the design is not signed off. The RTL that followed (the
centring sweep of commit `f4e094b`) passes the bench but has only been placed, so the RTL is not
frozen yet. Figures name their run; runs are listed in `runs/runs.csv`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at ss_100C_1v60, placed | 10.937 ns | WNS 0.000, worst path +0.190 ns, TNS 0 | r11 |
| core clock after the clock tree, both corners repaired | 10.937 ns | WNS 0.000, hold +0.078 ns (placement parasitics) | r11 |
| core clock at global route | 10.937 ns | WNS -1.734 ns, on bank 6 read data | r11 |
| global route overflow | none | 4,883 (bank 5 and 6 slot, port-1 ties) | r11 |
| detailed route violations | none | 12,933 router violations after 4 passes | r11 |
| symbol clearance, 8K extended PP7 back to back | at most 14,000 cycles | 13,984 cycles | bench run workload |
| latency, completing column to first estimate | at most 14 cycles | 14 cycles on every span of every run | bench, 12 runs |
| fit format stage slack at ss | at least 7.5 ns | 8.86 ns at placement | CI flow, scripts/format_slack.tcl |
| cells | about 36,000 (size check: at most 108,000) | 75,510 (e1fcab3); 80,228 with the centring sweep | r11 synthesis; placement of f4e094b |
| utilization, core less macros and halos | 44% | 42.6% at placement | r11 |
| testbench on the RTL | every run passes | 12 of 12 | signoff bench, commit 0646f97 |
| coverage | 90% of lines and branches | 99.58% of lines, 98.95% of branches | signoff coverage, commit 0646f97 |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 18 of 20 | signoff mutants, commit 0646f97 |
| four-state check | no unknown control output after reset | passes | scripts/xcheck.sh |
| scan shift, every chain | each chain shifts its pattern | 9 of 9 chains of the routed netlist | r11, scripts/scan_shift.py |
| setup and hold at sign-off, extracted | not negative | setup -1.073 ns (bank 6 read data), hold -0.081 ns (scan links) | r11 sign-off |
| static IR drop, 5 mW per SRAM | at most 3% per rail | 0.31% (159 mW, feeds at the top's met5 straps) | r11 sign-off |

Sign-off of run r11 (checks run in groups on the dirty routed database; not a full run of
`make signoff`): design, size, bench, structure, coverage, equiv, mutants, gatesim, placement,
macros, grid, power, ir, parasitics, corners, exceptions, constrained and sdc pass. crossings,
rtl, slack, electrical, clocks, routing, antenna and lvs fail; each miss stands in
`signoff/pending` with its figure, and `runs/r11_first_route.rst` has the lines. DRC had not
finished when this README was written.

Closed:

- specification and interface, with the outcome of every conflict and protocol error, and the
  six cases of a second review (pilot phase in 8K extended PP7, history kept across a change of
  the centring delay, reset release order, ECO 2 bits kept, SRAM pins during a core reset, the
  gap before a symbol with smaller Dx), each with its test
- bit-exact reference model with its own tests, and the 12 generated test cases
- full-size RTL with TAPS 6, self-checking testbench, coverage and mutants in CI
- constraints of the modes func and shift, with a reason for every exception
- flow from synthesis to GDS: read registers held in front of their SRAMs, clock gate copies at
  the leaf level, spare clusters for ECO 1 and ECO 2, clock tree with repair at both corners,
  global and detailed route, fill, GDS and hand-off views
- scan shift check through every chain, ECO 2 bit check, feed points of the top's straps

Open:

- Routing: 12,933 router violations after four passes, a third at the channel end of the bank 5
  and 6 slot. The slots between the south banks have no rows, so the read registers of banks 3
  to 6 sit at the slot's end and every read data net runs the slot's length; global route
  overflowed there (4,883) and setup misses by 1.073 ns on those nets. Rows in the slots (a wider
  slot, since one under one and a half stripe pitches loses its rows), a higher met1 adjustment,
  and more router passes come next.
- Port-1 ties and the port-1 clocks of the single-port SRAMs run round the macros to pins that
  face a core edge. Tying the clocks low made them unclocked pins, which the flow's check_setup
  gate rejects, so that change was taken back.
- LVS: 449 shorts from the router's violations, and 4,415 wires that touch a bank SRAM's inner
  met1 at the macro edge, which points at the obstructions of the run-time LEF copies.
- 1,041 antenna nets: diodes beside SRAM pins in slots and gaps without rows could not be
  legalised, so none are inserted yet.
- Clock slew 176 ps at typical on 263 pins behind clock gate copies of 16 registers (limit 150);
  640 slew and 177 capacitance misses at ss, mostly the SRAM read data and tie nets above.
- Hold: 14 scan links miss by up to 0.081 ns at the fast corner. No timing repair has run on the
  routed database yet.
- rtl: sign-off's comparison of the routed netlist with the RTL finds 1,407 registers that differ,
  while equivalence with the synthesized netlist is proved and the gate-level bench passes. The
  cause is not yet found.
- The crossings miss of run r11 (the reset synchronizer's first stage also feeding the SRAM reset
  copy) is fixed in the RTL, and the centring sweep is new; neither has been laid out. The RTL is
  not frozen and the outline not fixed, and `make signoff` has not run from a clean checkout.
- Size: 80,228 cells with the centring sweep against the planned 36,000, so the main channel is
  450 um. The sweep RTL placed at -0.441 ns with 430 um (CI placement of commit 735c8a6) and at
  -0.229 ns (TNS -0.97) at 41.5% utilization with 450 um (CI placement of commit 8ddd7c7), on the fit's accumulator
  and divisor paths, within the -0.55 ns allowed at placement but not yet read. TAPS stays at 6
  (run record r05).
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
| `make cts groute route final gds views` | the later stages, each from the one before |
| `make signoff` | the whole flow, the hand-off views, the project's own checks and the sign-off command |
| `make scan-shift SCAN_DATABASE=...` | traces and flushes every scan chain of a database |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |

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
