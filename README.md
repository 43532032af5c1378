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

![Routed design of run r12, met1 to met4 from the GDS](doc/layout.png)

## Status

Run r12 took the RTL of commit `dc305ad` (the centring sweep, and the SRAM reset copy on the
reset synchronizer's second stage) through the whole flow of commits `b9b1ead` to `6e8b84f` at
12 threads: 110 um slots and a 90 um pair gap that keep their rows, buffered macro ties, antenna
repair at global route, and eight detailed route passes. The routed database was streamed to GDS
and run through sign-off by group. It is not signed off, and the RTL is not frozen: setup misses
by 0.761 ns in the fit's multiply and accumulate stages, which calls for an RTL change. The
figures below come from run r12 unless the row names another run. Runs are listed in
`runs/runs.csv`, and `runs/r12_slots_with_rows.rst` has the report lines.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at ss_100C_1v60, placed | 10.937 ns | WNS -0.784 ns, TNS -3.98 ns (fit accumulate stage) | r12 |
| core clock after the clock tree, both corners repaired | 10.937 ns | WNS -0.391 ns, hold +0.096 ns (placement parasitics) | r12 |
| core clock at global route | 10.937 ns | WNS -1.120 ns, hold -0.659 ns | r12 |
| global route overflow | none | 960, in the core margins beside port-1 pins (4,883 in r11) | r12 |
| detailed route violations | none | 340 after 8 passes (13,739 in r11) | r12 |
| setup and hold at sign-off, extracted | not negative | setup -0.761 ns (fit, 37 endpoints), hold -0.374 ns (bank 3 inputs) | r12 sign-off |
| symbol clearance, 8K extended PP7 back to back | at most 14,000 cycles | 13,984 cycles | bench run workload |
| latency, completing column to first estimate | at most 14 cycles | 14 cycles on every span of every run | bench, 12 runs |
| fit format stage slack at ss | at least 7.5 ns | 9.158 ns at placement | CI dry run of a6f6099, scripts/format_slack.tcl |
| cells | about 36,000 (size check: at most 108,000) | 80,228 at synthesis | r12 |
| utilization, core less macros and halos | 44% | 42.4% at placement | r12, scripts/check_floorplan.py |
| testbench on the RTL | every run passes | 16 of 16 items | r12 sign-off bench |
| coverage | 90% of lines and branches | passes (3 of 3 items) | r12 sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control logic | passes (2 of 2 items) | r12 sign-off mutants |
| four-state check | no unknown control output after reset | passes | scripts/xcheck.sh |
| scan shift, every chain | each chain shifts its pattern | 9 of 9 chains of the routed netlist (1,218 to 1,219 flops on core_clk, 235 on ring_clk) | r12, scripts/scan_shift.py |
| static IR drop, 5 mW per SRAM | at most 3% per rail | 0.32% (5.8 mV, 165.7 mW, feeds at the top's met5 straps) | r12 sign-off |

Sign-off of run r12, checks run by group on the routed database (not a full run of
`make signoff`): lock, design, bench, coverage, mutants, gatesim, goals, size, structure, equiv,
crossings, placement, macros, grid, power, ir, parasitics, corners, exceptions, constrained and
sdc pass. slack, electrical, clocks, routing, antenna, rtl, drc and lvs fail. Each miss stands in
`signoff/pending` with its figure.

Closed:

- specification and interface, with the outcome of every conflict and protocol error, and the
  six cases of a second review (pilot phase in 8K extended PP7, history kept across a change of
  the centring delay, reset release order, ECO 2 bits kept, SRAM pins during a core reset, the
  gap before a symbol with smaller Dx), each with its test
- bit-exact reference model with its own tests, and the 12 generated test cases
- full-size RTL with TAPS 6, self-checking testbench, coverage and mutants in CI
- constraints of the modes func and shift, with a reason for every exception
- flow from synthesis to GDS: read registers in strips in front of their SRAMs' data pins, clock
  gate copies at the leaf level, spare clusters for ECO 1 and ECO 2, clock tree with repair at
  both corners, antenna repair, global and detailed route, fill, GDS and hand-off views
- scan shift check through every chain, ECO 2 bit check, feed points of the top's straps, and
  the reset crossing of r11 (crossings passes in r12)

Open:

- Setup: -0.761 ns on 37 endpoints at ss, all in the fit's multiply and accumulate stages
  (multiply_sample to partial, partial to accumulator). The accumulate stage's adder was placed
  round the coefficient memory, 500 um tall, behind wire buffers, and the stage's clock gate
  copies arrive 0.47 ns apart. A denser placement with heavier timing weights met setup after
  the tree but not at global route (-0.949 ns, run r13 trial, not routed). The two stages hold
  six and two carry-save levels (the second with the final adder), and the latency is at its
  limit of 14 cycles, so the fix is an RTL change to the stages' split or the adder's depth. The
  RTL is not frozen until then.
- Hold: -0.374 ns at ss on 10 to 23 inputs of bank 3 (data and address into the SRAM). The
  repair stage on the routed database (`make eco`: extraction at each corner, repair, and an
  incremental reroute of the changed nets, as of commit `05c6b35`) was run on r12 beside
  sign-off. Our own extraction after its reroute gives setup -0.161 ns, TNS -0.48 ns and hold
  +0.044 ns, with 228 router violations. That database has not been streamed or signed off.
- rtl: sign-off's comparison of the routed netlist with the RTL finds 1,881 of 9,998 registers
  and 78 SRAM inputs that differ (1,466 unmatched, 415 differing, 167 undecided), with layout
  and RTL of the same commit, so a stale layout (as in r11) is not the cause. Equivalence with
  the synthesized netlist is proved and the gate-level bench passes. The cause is not found.
- Electrical: 762 slew pins over at ss, worst the port-1 tie nets of bank 6 (4.45 ns) that run
  400 um along the south core margin, and 32 capacitance pins, the Doppler memory's read data
  (76 fF against 27.6 fF) whose registers sit at the 60 um gap's mouth.
- Clock slew: 2 of 9,989 pins over 150 ps at typical (803 ps at u_traj_store.bank_data[9]), down
  from 263 pins with gate copies of 12 registers within 60 um.
- Routing: 340 router violations and 960 overflowing gcells, most where port-1 tie nets and
  SRAM clock leaves reach pins on a core edge through the 10 um margin and cross the macro's
  obstruction. Antenna: 335 nets after repair at global route, which stacked up to 11 diodes
  on one tie net.
- LVS: 4 shorts (449 in r11) and 124 wires that touch an SRAM's inner met1 at its edge (4,415 in
  r11), all at the router's violations. DRC (79 minutes): 162 markers of 7 rules, m1.2 (49),
  m4.2 (51), npc.2 (24), m4.4a (16), m3.2 (13), m2.2 (7) and m1.7 (2).
- The outline is not fixed and `make signoff` has not run from a clean checkout. Size: 80,228
  cells against the planned 36,000, so the main channel is 450 um.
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
