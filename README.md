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

![Placed design: macros in blue, cell density in grey, met4 stripes in amber, pins in red](doc/layout.png)

## Status

The design is placed and meets its slow-corner timing at placement. It is not routed and not
signed off. Figures come from commit `9cd55f7`, whose RTL, constraints and flow are those of this
commit, and the runs named below; runs are listed in `runs/runs.csv`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at ss_100C_1v60, placed | 10.937 ns, WNS no worse than -0.55 ns | WNS 0.000, worst path +0.091 ns, TNS 0 | r08 |
| hold at placement, ideal clocks | not negative | +0.422 ns | r08 |
| symbol clearance, 8K extended PP7 back to back | at most 14,000 cycles | 13,984 cycles | bench run workload |
| latency, completing column to first estimate | at most 14 cycles | 14 cycles on every span of every run | bench, 12 runs |
| fit format stage slack at ss | at least 7.5 ns | 8.58 ns | r08, scripts/format_slack.tcl |
| cells | about 36,000 (size check: at most 108,000) | 74,480 | r08 synthesis |
| utilization, core less macros and halos | 44% | 42.2% at placement | r08 |
| testbench on the RTL | every run passes | 12 of 12, about 14 s of simulation | signoff bench |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 (93%), 18 of 20 (90%) | signoff mutants in the CI run of commit ea0cbea |
| four-state check | no unknown control output after reset | passes | scripts/xcheck.sh |

Closed:

- specification and interface, with the outcome of every conflict and protocol error
- bit-exact reference model with its own tests, and the 12 generated test cases
- full-size RTL, re-pipelined for the slow corner, with TAPS 6
- self-checking testbench: throughput, latency, each reset alone, protocol errors
- constraints of the modes func and shift, with a reason for every exception
- flow through global placement: synthesis, floorplan by query, scan replacement and stitching,
  power grid, timing-driven placement, floorplan checks and the early sign-off run in CI

Open:

- Placement margin: the SRAM read registers are free to move, and in run r09 (the interpolator's
  second pass, taken back out) placement pulled bank 4's registers away from the macro for a
  2.58 ns miss on paths without logic. They need a fence or a pre-placement in front of their
  data pins.
- Size: 74,480 cells against the planned 36,000. The fit (about 35,800 cells with its weight
  engine) and the interpolator (about 23,500) are each about three times their estimates. TAPS 4
  would save about 5,600 cells but breaks the fit's catch-up at Dx 6, so TAPS stays at 6
  (run record r05).
- The quadratic fit takes the three newest observations, not a four-point least-squares fit (the
  plan, section Trajectory fit).
- WRITE_PENDING and OVERRUN are never provoked by the bench: at 6 taps a held coefficient write is
  applied within about 3 ring cycles, before the next frame can arrive.
- Routing: a global-route probe on an earlier placement gave 30,819 overflow around the fit
  (run record r06). No clock tree, routing, fast-corner or shift-mode timing,
  power, drop, DRC or LVS has run, and `make signoff` does not exist yet.
- The SRAM read data of banks 3 to 6 and of the Doppler memory break the macros' 0.03 pF output
  limit, because their read registers sit in the main channel. The port 1 tie cells are not yet
  placed beside their pins. Repair chains about 70 buffers on scan_en.
- Coverage is not in CI yet; it joins at RTL freeze. The RTL is not frozen.
- ECO 1 and ECO 2 are modelled but not built.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of record, and OpenROAD,
OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3.11 with NumPy, and
the sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.

## Use

| command | what it does |
| --- | --- |
| `make test` | what CI runs: model tests, test cases, signoff lock, design, bench and mutants, the four-state check, the flow through global placement with its floorplan checks and the early sign-off, and the format-stage slack |
| `make cases` | regenerates the bench's test cases from the reference model |
| `make function` | signoff's lock, design, bench and mutants checks |
| `make place` | synthesis, floorplan, power grid and global placement in `build/hagen_che` |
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
| `flow/` | synthesis, floorplan, power grid, scan and placement scripts |
| `scripts/` | floorplan check, format-stage slack, phasor table generator, four-state check, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and the records of runs that decided something |
| `tests/` | generated test cases (rebuilt by `make cases`) and the floorplan check's own tests |
