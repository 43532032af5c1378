#!/usr/bin/env python3
import argparse
import re
import sys

# SDF LINES
# Only the forms that OpenSTA writes for a netlist without parasitics are taken. Any other line stops the
# script, so that a change of the writer cannot leave cells without their delays.
CELL_START = re.compile(r'^\s*\(CELL$')
CELL_TYPE = re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)$')
INSTANCE = re.compile(r'^\s*\(INSTANCE ?(\S*)\)$')
IOPATH = re.compile(r'^\s*\(IOPATH (\S+) (\S+) (\(\)|\(([-0-9.]+)::([-0-9.]+)\))(?: \(([-0-9.]+)::([-0-9.]+)\))?\)$')
SKIPPED = re.compile(r'^\s*(\(DELAY|\(ABSOLUTE|\(TIMINGCHECK|\(INTERCONNECT |\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH|PERIOD) |\)$)')
HEADER = re.compile(r'^\s*\((DELAYFILE|SDFVERSION|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DIVIDER|VOLTAGE|PROCESS|TEMPERATURE|TIMESCALE)\b')

# NETLIST LINES
INSTANCE_START = re.compile(r'^  (\S+) (\S+ ?) \($')
PIN = re.compile(r'^    \.(\w+)\((.*)\),?$')


def fail(message):
    print(f'RESET RACE FAIL: {message}')
    sys.exit(1)


def sdf_name(name):
    return name.replace('\\', '')


def netlist_name(name):
    return name[1:].rstrip() if name.startswith('\\') else name.rstrip()


def read_sdf(path):
    delays = {}
    instance = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip('\n')
        if CELL_START.match(line) or SKIPPED.match(line) or HEADER.match(line) or CELL_TYPE.match(line):
            continue
        match = INSTANCE.match(line)
        if match:
            instance = sdf_name(match.group(1))
            continue
        # A preset or clear arc has one edge only. OpenSTA writes a preset's rise as a single triple and a
        # clear's fall after an empty one.
        match = IOPATH.match(line)
        if match and instance:
            pin = match.group(2)
            rise = float(match.group(5)) if match.group(5) else None
            fall = float(match.group(7)) if match.group(7) else None
            worst = delays.setdefault(instance, {}).setdefault(pin, [0.0, 0.0])
            if rise is not None:
                worst[0] = max(worst[0], rise)
            if fall is not None:
                worst[1] = max(worst[1], fall)
            continue
        fail(f'{path}:{number} is not a line this script reads: {line.strip()}')
    return delays


def read_outputs(liberty):
    outputs = {}
    cell = None
    pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            outputs[cell] = set()
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        if cell and pin and re.match(r'\s*direction\s*:\s*"?output"?\s*;', line):
            outputs[cell].add(pin)
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--sdf', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--cap', type=float, required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    delays = read_sdf(arguments.sdf)
    outputs = read_outputs(arguments.liberty)
    if not delays or not outputs:
        fail('no delays or no cells were read')

    # CLOCK NETWORK
    # The netlist has no clock tree, so the clocks are ideal as in STA before the tree is built: the clock
    # ports and every clock gate output reach their flops without delay. Delaying the gates alone would let a
    # flop behind a gate see its edge after the data of an ungated flop had already changed, a hold race that
    # the built tree balances away.
    clock_gates = ('sky130_fd_sc_hd__sdlclkp', 'sky130_fd_sc_hd__dlclkp')
    constants = ('sky130_fd_sc_hd__conb',)

    lines = open(arguments.netlist).read().split('\n')
    body = []
    wires = []
    added = []
    first_cell = None
    counts = {'cells': 0, 'delayed': 0, 'clamped': 0, 'clock_gates': 0, 'macros': 0}
    index = 0
    cell_type = None
    instance = None
    instance_outputs = 0
    for line in lines:
        match = INSTANCE_START.match(line)
        if line.startswith('  sky130') and not match:
            fail(f'an instance line of the netlist is not read: {line.strip()}')
        if match:
            instance_outputs = 0
            cell_type = match.group(1)
            instance = netlist_name(match.group(2))
            counts['cells'] += 1
            if first_cell is None:
                first_cell = len(body)
            if cell_type.startswith('sky130_sram'):
                counts['macros'] += 1
                cell_type = None
            elif cell_type.startswith(clock_gates):
                counts['clock_gates'] += 1
                cell_type = None
            elif cell_type.startswith(constants):
                cell_type = None
            elif cell_type not in outputs:
                fail(f'{instance} is a {cell_type}, which the Liberty does not hold')
            body.append(line)
            continue
        if line == '  );':
            if cell_type and instance_outputs == 0:
                fail(f'no output pin of {instance} was found')
            cell_type = None
        match = PIN.match(line)
        if match and cell_type and match.group(1) in outputs[cell_type] and match.group(2).strip():
            pin, net = match.group(1), match.group(2).strip()
            # Each output takes its slowest arc, rise and fall apart, so a deeper cone still arrives later.
            arcs = delays.get(instance, {}).get(pin)
            if arcs is None:
                fail(f'{instance}.{pin} has no delay in the SDF')
            rise, fall = (min(value, arguments.cap) for value in arcs)
            if max(arcs) > arguments.cap:
                counts['clamped'] += 1
            wire = f'cell_out_{index}'
            index += 1
            wires.append(f'  wire {wire};')
            added.append(f'  assign #({rise:.3f}, {fall:.3f}) {net} = {wire};')
            comma = ',' if line.rstrip().endswith(',') else ''
            body.append(f'    .{pin}({wire}){comma}')
            counts['delayed'] += 1
            instance_outputs += 1
            continue
        body.append(line)

    if counts['delayed'] == 0:
        fail('no cell output was delayed')
    if any(re.search(r'\bcell_out_\d+\b', line) for line in lines):
        fail('the netlist already has a net named cell_out_')

    # OUTPUT
    end = max(number for number, line in enumerate(body) if line.startswith('endmodule'))
    with open(arguments.out, 'w') as out:
        out.write('`timescale 1ns/1ps\n')
        out.write('\n'.join(body[:first_cell] + wires + body[first_cell:end] + added + body[end:]))
    print(' '.join(f'{name}={value}' for name, value in counts.items()))


if __name__ == '__main__':
    main()
