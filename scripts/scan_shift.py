import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHAINS = 9
FLOP = re.compile(r"sky130_fd_sc_hd__(s?df|s?edf)\w+")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|probec?_p)_\d+")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+")


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


# TRACING
# This part runs inside openroad -python, started by the driver below with its settings in the environment.

def kind(inst):
    name = inst.getMaster().getName()
    if FLOP.fullmatch(name):
        return "flop"
    if BUFFER.fullmatch(name):
        return "buffer"
    if INVERTER.fullmatch(name):
        return "inverter"
    if CLOCK_GATE.fullmatch(name):
        return "gate"
    return "other"


def single_output(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def reach(net, inverted, found, visited):
    """Scan inputs and scan output ports that a net reaches through buffers and inverters."""
    if net is None or net.getId() in visited:
        return
    visited.add(net.getId())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
            found.append(("port", bterm.getName(), inverted))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        role = kind(inst)
        if role == "flop" and iterm.getMTerm().getName() == "SCD":
            found.append(("flop", inst, inverted))
        elif role in ("buffer", "inverter") and single_output(inst) is not None:
            output = single_output(inst)
            reach(output.getNet(), inverted ^ (role == "inverter"), found, visited)


def source(net, gates):
    """The port behind a net through buffers, inverters and, when gates is set, clock gates."""
    inverted = False
    visited = set()
    while net is not None and net.getId() not in visited:
        visited.add(net.getId())
        if net.getBTerms():
            return net.getBTerms()[0].getName(), inverted
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None, inverted
        inst = drivers[0].getInst()
        role = kind(inst)
        if role == "gate" and gates:
            net = inst.findITerm("CLK").getNet()
        elif role in ("buffer", "inverter"):
            inverted ^= role == "inverter"
            net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
        else:
            return None, inverted
    return None, inverted


def trace_database():
    from openroad import Design, Tech

    env = os.environ
    tech = Tech()
    design = Design(tech)
    design.readDb(env["SCAN_DATABASE"])
    block = design.getBlock()

    # NETLIST
    # Taps, fillers and decaps have no signal pins and no use in simulation.
    physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                       if not [mterm for mterm in inst.getMaster().getMTerms()
                               if mterm.getSigType() not in ("POWER", "GROUND")]})
    removed = f"-remove_cells {{{' '.join(physical)}}}" if physical else ""
    design.evalTclString(f"write_verilog {removed} {env['SCAN_NETLIST']}")

    # CHAINS
    faults = []
    chains = []
    owner = {}
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None:
            faults.append(f"chain {index}: port scan_in[{index}] is missing")
            chains.append({"index": index, "flops": [], "end": None, "inverted": False, "clock": "none"})
            continue
        flops = []
        end = None
        inverted = False
        nets = [(port.getNet(), False)]
        where = f"scan_in[{index}]"
        while True:
            found = []
            visited = set()
            for net, polarity in nets:
                reach(net, polarity, found, visited)
            if not found:
                faults.append(f"chain {index}: {where} reaches no scan input and no scan_out port")
                break
            if len(found) > 1:
                names = ", ".join(item[1] if item[0] == "port" else item[1].getName() for item in found[:4])
                faults.append(f"chain {index}: {where} branches to {names}")
                break
            role, item, polarity = found[0]
            inverted ^= polarity
            if role == "port":
                end = item
                break
            name = item.getName()
            if name in owner:
                faults.append(f"chain {index}: {name} is reached again, first on chain {owner[name]}")
                break
            owner[name] = index
            flops.append(item)
            where = name
            nets = [(item.findITerm(pin).getNet(), pin == "Q_N")
                    for pin in ("Q", "Q_N") if item.findITerm(pin) is not None]

        if end != f"scan_out[{index}]" and end is not None:
            faults.append(f"chain {index}: ends on port {end}, not scan_out[{index}]")
        if not flops:
            faults.append(f"chain {index}: holds no flop")

        # Clock and scan enable per flop
        clocks = set()
        for inst in flops:
            pin = inst.findITerm("CLK") or inst.findITerm("CLK_N")
            clock, clock_inverted = source(pin.getNet(), True)
            clock_inverted ^= pin.getMTerm().getName() == "CLK_N"
            clocks.add(("~" if clock_inverted else "") + str(clock))
            enable, enable_inverted = source(inst.findITerm("SCE").getNet(), False)
            if enable != "scan_en" or enable_inverted:
                faults.append(f"chain {index}: {inst.getName()} takes SCE from {enable}"
                              f"{' inverted' if enable_inverted else ''}, not scan_en")
        if len(clocks) > 1:
            faults.append(f"chain {index}: flops on more than one clock ({', '.join(sorted(clocks))})")
        chains.append({"index": index, "flops": [inst.getName() for inst in flops], "end": end,
                       "inverted": inverted, "clock": "/".join(sorted(clocks)) or "none"})

    every_flop = [inst.getName() for inst in block.getInsts() if kind(inst) == "flop"]
    unchained = sorted(name for name in every_flop if name not in owner)
    record = {"database": env["SCAN_DATABASE"], "flops": len(every_flop), "chains": chains,
              "faults": faults, "unchained": unchained, "removed_cells": physical}
    Path(env["SCAN_CHAINS"]).write_text(json.dumps(record, indent=1) + "\n")


# DRIVER

def run_tool(command, log, timeout, what, environment=None):
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out after {timeout:.0f} s, see {log}")
    if result.returncode != 0:
        print("".join(Path(log).read_text().splitlines(keepends=True)[-20:]), end="")
        fail(f"{what} exited with {result.returncode}, see {log}")
    return time.monotonic() - start


def make_patterns(chains, margin, seed, runs):
    """Per run: random bits on its share of the chains and zeros on the rest, then ones, then zeros."""
    span = max(len(chain["flops"]) for chain in chains) + margin
    generator = random.Random(seed)
    patterns = []
    for run in range(runs):
        columns = []
        for index in range(CHAINS):
            if index % runs == run:
                lead = [generator.randrange(2) for _ in range(span)]
            else:
                lead = [0] * span
            columns.append(lead + [1] * span + [0] * span)
        patterns.append([[columns[index][cycle] for index in range(CHAINS)] for cycle in range(3 * span)])
    return span, patterns


def compare(chain, pattern, samples, span, random_run):
    index = chain["index"]
    length = len(chain["flops"])
    column = CHAINS - 1 - index
    mismatches = 0
    unknowns = 0
    first = None
    for cycle in range(length, len(pattern)):
        expected = str(pattern[cycle - length][index] ^ chain["inverted"])
        seen = samples[cycle][column]
        if seen == expected:
            continue
        if seen not in "01":
            unknowns += 1
        else:
            mismatches += 1
        if first is None:
            phase = ("random" if random_run else "leading zero", "ones", "zeros")[(cycle - length) // span]
            first = f"cycle {cycle} ({phase} bits) saw {seen}, expected {expected}"
    return mismatches, unknowns, first


def simulate(commands, logs, timeout):
    start = time.monotonic()
    processes = []
    for command, log in zip(commands, logs):
        with open(log, "w") as output:
            processes.append(subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT))
    for process, log in zip(processes, logs):
        try:
            process.wait(timeout=max(1.0, start + timeout - time.monotonic()))
        except subprocess.TimeoutExpired:
            for other in processes:
                other.kill()
                other.wait()
            fail(f"vvp timed out after {timeout:.0f} s, see {log}")
        if process.returncode != 0:
            print("".join(Path(log).read_text().splitlines(keepends=True)[-20:]), end="")
            fail(f"vvp exited with {process.returncode}, see {log}")
    return time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description="Shift every scan chain of a placed or routed database.")
    parser.add_argument("database", type=Path)
    parser.add_argument("--netlist", type=Path, help="simulate this netlist instead of one written from the database")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=32)
    parser.add_argument("--runs", type=int, default=3, choices=range(1, 5),
                        help="parallel simulations, each with random bits on its share of the chains")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for each tool run")
    args = parser.parse_args()
    started = time.monotonic()

    # TOOLS AND FILES
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the path")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    cells = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    models = sorted((ROOT / "tb" / "models").glob("*.v"))
    bench = ROOT / "tb" / "scan_shift_tb.sv"
    needed = [args.database, cells / "primitives.v", cells / "sky130_fd_sc_hd.v", bench]
    needed += [args.netlist] if args.netlist else []
    for path in needed:
        if not path.is_file():
            fail(f"{path} is missing")
    if not models:
        fail("tb/models holds no SRAM model")
    args.build.mkdir(parents=True, exist_ok=True)
    stem = args.database.stem
    chains_file = args.build / f"{stem}_chains.json"
    written = args.build / f"{stem}.v"
    for path in (chains_file, written):
        path.unlink(missing_ok=True)

    # TRACE AND NETLIST
    environment = dict(os.environ, SCAN_DATABASE=str(args.database.resolve()), SCAN_NETLIST=str(written.resolve()),
                       SCAN_CHAINS=str(chains_file.resolve()))
    command = ["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve())]
    trace_log = args.build / f"{stem}_trace.log"
    run_tool(command, trace_log, args.timeout, "openroad", environment)
    if not chains_file.is_file() or not written.is_file():
        print(trace_log.read_text()[-2000:], end="")
        fail(f"tracing {args.database} did not finish, see {trace_log}")
    record = json.loads(chains_file.read_text())
    chains = record["chains"]
    netlist = args.netlist or written
    traced = time.monotonic()

    # STRUCTURE
    # Spare flops of the late changes wait off the chains, with their data and scan inputs tied, until
    # an ECO stitches them into the chain of their neighbours.
    faults = record["faults"]
    spares = [name for name in record["unchained"] if name.startswith("spare_")]
    unchained = [name for name in record["unchained"] if not name.startswith("spare_")]
    if spares:
        print(f"spare flops on no chain: {len(spares)}")
    if unchained:
        faults.append(f"{len(unchained)} of {record['flops']} flops are on no chain, "
                      f"such as {', '.join(unchained[:3])}")
    (args.build / f"{stem}_faults.txt").write_text("".join(fault + "\n" for fault in faults))
    (args.build / f"{stem}_unchained.txt").write_text("".join(name + "\n" for name in record["unchained"]))
    for fault in faults[:20]:
        print(f"fault: {fault}")
    if len(faults) > 20:
        print(f"... {len(faults) - 20} more in {args.build / f'{stem}_faults.txt'}")
    if faults:
        for chain in chains:
            print(f"chain {chain['index']}  {chain['clock']:<9} {len(chain['flops']):5d}  not simulated")
        fail(f"the chains of {args.database} do not trace from scan_in to scan_out")

    # PATTERNS
    # The logic behind toggling flops sets the simulation time, so each parallel run puts random bits on
    # only its share of the chains and zeros on the others. All chains still shift together in every run.
    span, patterns = make_patterns(chains, args.margin, args.seed, args.runs)
    pattern_files = [args.build / f"{stem}_pattern_{run}.txt" for run in range(args.runs)]
    dump_files = [args.build / f"{stem}_scan_out_{run}.txt" for run in range(args.runs)]
    for pattern, pattern_file, dump_file in zip(patterns, pattern_files, dump_files):
        pattern_file.write_text("".join("".join(str(bits[index]) for index in reversed(range(CHAINS))) + "\n"
                                        for bits in pattern))
        dump_file.unlink(missing_ok=True)

    # SIMULATION
    # Flops take a unit delay and every other cell none, so a flop behind a clock gate never sees its
    # neighbour's new output on the same edge.
    program = args.build / f"{stem}.vvp"
    build_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
                     "-o", str(program), str(cells / "primitives.v"), str(cells / "sky130_fd_sc_hd.v"),
                     *map(str, models), str(netlist), str(bench)]
    compiled = run_tool(build_command, args.build / f"{stem}_build.log", args.timeout, "iverilog")
    cycles = 3 * span
    commands = [["vvp", "-n", str(program), f"+pattern={pattern_file}", f"+dump={dump_file}", f"+cycles={cycles}"]
                for pattern_file, dump_file in zip(pattern_files, dump_files)]
    logs = [args.build / f"{stem}_sim_{run}.log" for run in range(args.runs)]
    simulated = simulate(commands, logs, args.timeout)

    # SAMPLES
    runs_samples = []
    for dump_file, log in zip(dump_files, logs):
        if not dump_file.is_file():
            fail(f"the bench wrote no {dump_file}, see {log}")
        lines = dump_file.read_text().splitlines()
        if lines[-1:] != [f"done {cycles}"]:
            fail(f"the bench stopped early, see {log}")
        samples = lines[:-1]
        for number, line in enumerate(samples):
            if not re.fullmatch(r"[01xz]{9}", line):
                fail(f"{dump_file} line {number + 1} does not parse: {line!r}")
        if len(samples) != cycles:
            fail(f"{dump_file} holds {len(samples)} samples for {cycles} cycles")
        runs_samples.append(samples)

    # RESULTS
    failed = 0
    print(f"netlist {netlist}, {args.runs} runs of {cycles} cycles, seed {args.seed}, phases of {span} bits")
    for chain in chains:
        length = len(chain["flops"])
        mismatches = 0
        unknowns = 0
        first = None
        for run, (pattern, samples) in enumerate(zip(patterns, runs_samples)):
            random_run = chain["index"] % args.runs == run
            run_mismatches, run_unknowns, run_first = compare(chain, pattern, samples, span, random_run)
            mismatches += run_mismatches
            unknowns += run_unknowns
            if first is None and run_first is not None:
                first = f"run {run} {run_first}"
        note = "  (ends on a synchroniser first stage)" if "first_stage" in chain["flops"][-1] else ""
        if mismatches or unknowns:
            failed += 1
            result = f"FAIL {mismatches} mismatches, {unknowns} unknown, first in {first}"
        else:
            result = f"pass {args.runs * (cycles - length)} bits compared"
        print(f"chain {chain['index']}  {chain['clock']:<9} {length:5d}  {result}{note}")
    chained = sum(len(chain["flops"]) for chain in chains)
    print(f"flops {record['flops']}, on chains {chained}, spares on no chain {len(spares)}, others on no chain {len(unchained)}")
    print(f"time: trace {traced - started:.0f} s, build {compiled:.0f} s, shift {simulated:.0f} s, "
          f"total {time.monotonic() - started:.0f} s")
    print(f"{CHAINS - failed} passed, {failed} failed")
    if failed:
        fail(f"{failed} chains did not shift")


if __name__ == "__main__":
    if "SCAN_CHAINS" in os.environ:
        trace_database()
    else:
        main()
