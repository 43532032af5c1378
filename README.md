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

![Routed design of run r15 (the router's database), met1 to met4 from the GDS](doc/layout.png)

## Status

The last full run, r15, took the RTL of commit `cccfddb` (unchanged since r14) through the
flow of commits `8af99b5` to `3b43b93` at 12 threads: synthesis without FSM recoding and without
the kit's DRC-excluded cells, the SRAM clock pins on register leaves, setup repair in the
functional view, and the first detailed route kept as a stage of its own. Its router's database
was streamed and signed off by group (`make gds ECO_REPAIR=0`, read with
`-D final=build/r15_router/6_final`); the repair stage on the routed database was started
beside it and did not finish before the session's runs were stopped. r15 is worse than r14.
The tree builder gave one branch of the core_clk tree five leaf buffers spread over 1,800 um (5,160 um of wire, 854 fF),
whose leaves took 3.8 ns at ss, and every large timing miss of r15 is behind that branch. The
figures below come from run r15 unless the row names r14, which is still the best routed state.
Runs are listed in `runs/runs.csv`; `runs/r15_sram_clocks.rst` and `runs/r14_fit_copies.rst`
have the report lines.

Commit `0160ed0` changes the next run, not r15: the tree builder clusters the clock gate copies
within 100 um (on r15's placement no clock net then spans more than 810 um, against 1,950 um),
the tree stage stops on a clock net over 1,000 um, and the macro joins land only on the macros'
ring lines.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at ss_100C_1v60, placed | 10.937 ns | WNS -0.584 ns (weight engine's second product); r14 0.000 | r15 |
| core clock after the clock tree, both corners repaired | 10.937 ns | WNS -0.658 ns, hold +0.100 ns, setup skew 1.51 ns (r14 2.20), 431 hold buffers (r14 854) | r15 |
| core clock at global route | 10.937 ns | WNS -0.897 ns, hold +0.054 ns (r14 -0.734 and -1.125) | r15 |
| global route overflow | none | 473, in the core margins beside the macros' port-1 pins | r15 |
| detailed route violations | none | 671 after antenna repair and a second route (254 before it), 576 of them above bank 6 | r15 |
| setup and hold at sign-off, extracted | not negative | r15: setup -2.001 ns, hold -2.616 ns, removal -0.461 ns, behind the long clock branch; r14: setup -0.124 ns, hold -0.517 ns | r15 and r14 sign-off |
| symbol clearance, 8K extended PP7 back to back | at most 14,000 cycles | 13,984 cycles | bench run workload |
| latency, completing column to first estimate | at most 14 cycles | 14 cycles on every span of every run | bench, 12 runs |
| fit format stage slack at ss | at least 7.5 ns | 8.515 ns at placement | CI dry run of 09ca027, scripts/format_slack.tcl |
| cells | about 36,000 (size check: at most 108,000) | 80,516 at synthesis | r15 |
| utilization, core less macros and halos | 44% | 41.0% at placement, 44.9% after the tree | r15, scripts/check_floorplan.py |
| testbench on the RTL | every run passes | 16 of 16 items | sign-off bench at ca635e0 |
| coverage | 90% of lines and branches | passes (3 of 3 items) | sign-off coverage at ca635e0 |
| mutants | 26 of 30, and 14 of 20 in control logic | passes (2 of 2 items), survivors listed below | sign-off mutants at ca635e0 |
| four-state check | no unknown control output after reset | passes | scripts/xcheck.sh |
| scan shift, every chain | each chain shifts its pattern | 9 of 9 chains of the routed netlist, 375 s | r15, scripts/scan_shift.py |
| static IR drop, 5 mW per SRAM | at most 3% per rail | 0.32% (5.8 mV at bank 2, 165.4 mW, feeds at the top's met5 straps) | r15 sign-off |

Sign-off of run r15's router's database, by group (not a full run of `make signoff`): lock,
design, bench, coverage, mutants, gatesim, grid, macros, placement, parasitics, corners, size,
structure, equiv, crossings, power, ir, sdc, constrained and exceptions pass. slack,
electrical, clocks (one register clock pin at 276 ps at tt), routing, antenna, rtl and lvs fail.
goals could not judge, since it ran in a group without the bench (it passed in r14). r15's drc
had not finished when this was written, so its row in `signoff/pending` still gives r14's
figures.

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
  the reset crossing of r11 (crossings pass in r12, r14 and r15)
- the fit's setup miss of r12 (-0.761 ns on 37 endpoints): with the operand registers copied
  for each accumulator it is -0.124 ns on 4 endpoints at sign-off in r14, and setup is met at
  placement and after the tree
- hold at the SRAM inputs on the macro tree's slow leaf (r14: -0.517 ns on banks 5 and 6): the
  SRAM clock pins hang on register leaves, and in r15 banks 5 and 6 meet hold at sign-off
- a test for each surviving mutant that can change an output (one of six, below)

Open:

- Clock tree: in r15 one branch net of the core_clk tree, clknet_6_48_0_core_clk_root, drives
  five leaf buffers from x = 360 to 2,152 um (5,160 um, 854 fF), and the leaves behind it take
  3.8 ns at ss. The tree builder counts the clock gate copies as macro sinks (2,304 on core_clk)
  and clusters those in groups of up to 4 within 1,366 um. Its leaves clock the Doppler unit,
  bank 3 and the west end of the channel. Nothing in the tree stage caught it: the stage has no
  check of clock slew or clock net length yet.
- Setup at sign-off, r15: -2.001 ns at ss on 150 endpoints, nearly all in the Doppler unit behind
  that branch; outside it, fit_column to the interpolator's port-0 address (-0.976 ns, with
  1.18 ns of skew after the tree) and bank 3's read data (-0.553 ns). r14: -0.124 ns on 4 fit
  endpoints.
- Hold and removal at sign-off, r15: hold -2.616 ns at ss (Doppler unit), bank 3's inputs
  -1.62 ns (its clock pin is on a leaf behind the branch), removal -0.461 ns on 7 Doppler
  registers. Banks 5 and 6, which missed by up to 0.517 ns in r14 on the macro tree's slow leaf,
  meet hold now that the SRAM clock pins hang on register leaves.
- Repair stage: it has not yet run to the end on any database. On r15, started beside sign-off,
  it reached hold +0.045 ns and setup -0.587 ns on its own extraction (the branch's Doppler paths),
  legalised with the unchanged cells locked (974 cells new or resized, 1,175 nets rerouted), and
  its router was at 415 violations after 6 of 20 passes, without DRT-1231, when the runs were
  stopped. On r14 it had stopped on DRT-1231 and its retry stalled. It repairs no clock net, so
  r15's branch needs the tree stage's fix.
- Electrical, r15: 1,359 slew pins over at ss, worst the leaf buffers behind the long branch
  (4.74 ns), and 30 capacitance pins, among them the Doppler memory's read data (80 fF against
  27.6 fF). r14: 974 and 23.
- Routing, r15: 671 router violations after the antenna step (sign-off's count 654, with 93
  shorts; r14 282 and 34), 576 of them in the 200 um square
  above bank 6 that holds the store's read-data select (127 a222oi_1, 95 a22oi_1, 516 repair
  buffers and 526 antenna diodes). Each select line drives the same input of 8 to 32 a222oi_1, so
  each needs diodes, and they crowd the square. Padding a222oi_1 by a site did not thin it out.
  Global route overflow 473, in the core margins beside the macros' port-1 pins, where bank 3's
  port-1 clock net keeps 30 shorts against its macro. Antenna: 74 nets (r14 47).
- rtl, r15: 1,378 of 10,366 registers and one SRAM input (the coefficient memory's web0) differ
  from the RTL (r14: 1,606 and 78, before synthesis left out the FSM pass). The remaining points
  were not read further. Equivalence with the synthesized netlist is proved, and the gate-level
  bench passes 24 of 24 items on r15's routed netlist.
- LVS, r15: 21 shorts (r14 15), all but one in the square above bank 6; the other joins VDD to
  bank 3's port-1 clock net, whose route also touches the macro's inner met2 at (143.75, 19.62).
- DRC (r14 figures, r15's had not finished): 195 markers of 8 rules, m1.2 (92), m4.2 (50), npc.2 (27), m4.4a (16), m2.2 (4), ct.2 (3),
  m1.1 (2) and m1.7 (1). The met1, met2 and mcon markers lie in the square above bank 6. Every
  npc.2 marker, in r12 and r14, lies on the left edge of an and2_0, which r15 no longer uses. The
  m4.2 markers came from the supply pins: pdngen drew them from the stripes before the macro
  joins cut the stripe ends, and the old pin boxes stood 0.24 um beside the new ends; the final
  stage now draws the pins from the stripes as they stand (`ca635e0`, in r15's final stage). The
  m4.4a markers at bank 6's north-west corner are a via array of a macro join that lands past
  the end of the macro's met4 ring line, which the macro's LEF and GDS both show starting at
  x = 1,573.8 um; a fix in the macro join script moves that strap onto the line, and is not yet
  in a run.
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
- The RTL is not frozen and the outline is not fixed, since setup and hold are not yet met at
  sign-off; `make signoff` has not run from a clean checkout. Size: 80,516 cells in r15 against
  the planned 36,000, so the main channel is 450 um. r15's utilization after the tree (44.9%)
  is already near the 44% that the outline is to be derived for.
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
