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

![Routed design of run r14, met1 to met4 from the GDS](doc/layout.png)

## Status

Run r14 took the RTL of commit `cccfddb` (the fit's operand registers copied for each
accumulator) through the flow at 12 threads: synthesis to clock tree of `cccfddb`, global and
detailed route of `c409fe8` (antenna repair on the detailed wires). Its repair stage on the
routed database stopped on a pin without access point (DRT-1231), so the database that was
streamed and signed off is the router's (`make gds ECO_REPAIR=0`). It was run through sign-off
by group, not by a full `make signoff`. It is not signed off: setup misses by 0.124 ns on 4
fit endpoints and hold by 0.517 ns on SRAM inputs, among other items below. The RTL is not
frozen. The figures below come from run r14 unless the row names another run. Runs are listed
in `runs/runs.csv`, and `runs/r14_fit_copies.rst` has the report lines.

Some commits change the next run, not r14: synthesis without FSM recoding (in `c409fe8`, after
r14 was synthesized), without and2_0 (`80a4b10`), and the repair stage's retry of the router on
a pin without access point (`7d5fb6b`).

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at ss_100C_1v60, placed | 10.937 ns | WNS 0.000 ns (fit stages +0.19 to +0.87 ns) | r14 |
| core clock after the clock tree, both corners repaired | 10.937 ns | WNS 0.000 ns, hold +0.098 ns (placement parasitics) | r14 |
| core clock at global route | 10.937 ns | WNS -0.734 ns, hold -0.437 ns | r14 |
| global route overflow | none | 453 (960 in r12), half round the Doppler memory's port-1 pins | r14 |
| detailed route violations | none | 491 after antenna repair and a second route (202 before it) | r14 |
| setup and hold at sign-off, extracted | not negative | setup -0.124 ns (fit, 4 endpoints), hold -0.517 ns (bank 6 and 5 inputs, 28 endpoints) | r14 sign-off |
| symbol clearance, 8K extended PP7 back to back | at most 14,000 cycles | 13,984 cycles | bench run workload |
| latency, completing column to first estimate | at most 14 cycles | 14 cycles on every span of every run | bench, 12 runs |
| fit format stage slack at ss | at least 7.5 ns | 8.537 ns at placement | CI dry runs of 80a4b10 and a923607, scripts/format_slack.tcl |
| cells | about 36,000 (size check: at most 108,000) | 79,725 at synthesis | r14 |
| utilization, core less macros and halos | 44% | 42.1% at placement | r14, scripts/check_floorplan.py |
| testbench on the RTL | every run passes | 16 of 16 items | r14 sign-off bench |
| coverage | 90% of lines and branches | passes (3 of 3 items) | r14 sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control logic | passes (2 of 2 items), survivors listed below | r14 sign-off mutants |
| four-state check | no unknown control output after reset | passes | scripts/xcheck.sh |
| scan shift, every chain | each chain shifts its pattern | 9 of 9 chains of the routed netlist (1,258 to 1,259 flops on core_clk, 235 on ring_clk), 270 s | r14, scripts/scan_shift.py |
| static IR drop, 5 mW per SRAM | at most 3% per rail | 0.33% (5.9 mV, 166.7 mW, feeds at the top's met5 straps) | r14 sign-off |

Sign-off of run r14, checks run by group on the router's database (not a full run of
`make signoff`): lock, design, bench, coverage, mutants, gatesim, goals, size, structure, equiv,
crossings, placement, macros, grid, power, ir, parasitics, corners, exceptions, constrained, sdc
and clocks pass (clock slew is within 150 ps on every pin, which r12 missed on two). slack,
electrical, routing, antenna, rtl, lvs and drc fail. Each miss stands in `signoff/pending` with
its figure.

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
  both corners, global and detailed route with antenna repair on the detailed wires, fill, GDS
  and hand-off views
- scan shift check through every chain, ECO 2 bit check, feed points of the top's straps, and
  the reset crossing of r11 (crossings pass in r12 and r14)
- the fit's setup miss of r12 (-0.761 ns on 37 endpoints): with the operand registers copied
  for each accumulator it is -0.124 ns on 4 endpoints at sign-off in r14, and setup is met at
  placement and after the tree

Open:

- Setup: -0.124 ns at ss on 4 endpoints of the fit's accumulate stage (partial to
  accumulator_slope_q), 0.264 ns in all. Met at placement and after the tree; the misses come
  from the routes.
- Hold: -0.517 ns at ss (-0.355 at tt, -0.216 at ff) on 28 to 48 address and data inputs of
  banks 6 and 5. The repair stage on the routed database met hold on our own extraction
  (+0.040 ns) but left setup at -0.419 ns on a clock gate enable of the Doppler settings with the
  scan controls free, and then stopped in the router on a reset pin without access point
  (DRT-1231). The stage now routes such nets again (`7d5fb6b`). Its rerun on r14 did so for the
  reset net (net26469), and the router then stalled at about 4,300 violations, with shorts on
  every layer, after 8 of its 20 passes; it was stopped. Destroying a whole reset net is too much; a narrower
  mend (the pin's own cell moved, or only the wire at the pin) is still to be found.
- Electrical: 974 slew pins over at ss, worst the scan enable pins of the bank read registers
  (2.27 ns), and the port-1 tie net of bank 5 (2.06 ns); 23 capacitance pins, the Doppler
  memory's read data (57.3 fF against 27.6 fF). The repair stage's repair_design mended all 188
  slew and 29 capacitance misses that its own extraction found, but the stage did not finish, and
  constant nets such as the tie nets are not repaired by it.
- Routing: 282 router violations and 34 shorts (sign-off's count), nearly all in one 200 um
  square above bank 6's north-west corner between repair buffer nets. That area (200 x 120 um)
  holds the store's read-data select, 129 a222oi_1 and 129 a22oi_1, with 578 buffers and 402
  diodes, at 51% cell area before decap and fill; the pin density of a222oi_1 is the likely
  cause, not yet tried. Global route overflow 453, half of it round the Doppler memory's port-1
  tie nets and clock leaf in the north-west corner. Antenna: 47 nets (335 in r12).
- rtl: 1,606 of 10,324 registers and 78 SRAM inputs differ from the RTL. The cause is the FSM
  pass, which recoded u_pilot_extract.state and sym_dy: on r14's RTL, synthesis without it
  leaves 558 registers and no SRAM input in the same comparison before layout (the fit's
  carry-save rows, the weight engine's products and the interpolator's rotation rows, not yet
  read further). Equivalence with the synthesized netlist is proved and the gate-level bench
  passes.
- LVS: 15 shorts, in the square of the router's violations above bank 6; no wire touches an
  SRAM's inner met1 any longer (124 in r12).
- DRC (66 minutes): 195 markers of 8 rules, m1.2 (92), m4.2 (50), npc.2 (27), m4.4a (16),
  m2.2 (4), ct.2 (3), m1.1 (2) and m1.7 (1); r12 had 162 of 7. The met1, met2 and mcon markers
  lie in the square of the router's violations above bank 6. Every npc.2 marker, in r12 and in
  r14, lies on the left edge of an and2_0, which synthesis no longer uses (`80a4b10`, after r14's
  synthesis).
  The m4.2 markers stand along the north banks' lower edge (y = 1,140 um) and at bank 6's upper
  edge, and the m4.4a markers at bank 6's north-west corner; neither was read further.
- Mutants that survived the bench in r14's mutation run (the check passes at its bar): of six,
  only one was a gap in the bench, the continual-pilot list still active after the Doppler trigger
  (che_doppler.sv line 165). The `table` run now ends on a short table whose last entry is
  Kmax - 13 with a near full-scale pilot, and a hand-made copy of that mutant fails from symbol 14
  on (class 4 against 0) while the design passes; signoff's mutants check has not been run again
  since. The other five cannot change an output, by the reading below, and their equivalence
  proofs time out on the full design, so they will stay survivors:

  | mutant | why no output changes |
  | --- | --- |
  | che_traj_fit.sv line 269, a Booth digit's bit 0 inverted in `digit >= 3'b100` | the comparison reads only bit 2 |
  | che_sram_256x32.sv line 37, `~write0` stuck at 1 | the extra load of the read register after a write is never read before the next real read |
  | che_order_select.sv line 13, ici_order without reset | it is read one cycle after it is written, and a reset in that cycle also clears sym_valid |
  | weight engine record 1's restart value 3 for 2 | while the count is 0, 3 acts like 2 for every reader |
  | che_doppler.sv line 216, first_read stuck at 1 | the extra reads return the word already held |

  The bench's SRAM models hold dout after a write or an idle cycle, where the kit's model drives
  X; the design also passes all runs with a stricter copy that drives X, which is not in the bench.
- The outline is not fixed and `make signoff` has not run from a clean checkout. Size: 79,725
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
