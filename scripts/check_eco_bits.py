#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

ACCUMULATORS = ('accumulator_value_i', 'accumulator_value_q', 'accumulator_slope_i', 'accumulator_slope_q')
KEPT_BITS = (11, 28, 29, 30, 31, 32, 33)
FLOP_CELL = re.compile(r'^sky130_fd_sc_hd__s?e?df[a-z]*_[0-9]+$')
OUTPUT_PINS = {'Q', 'Q_N', 'X', 'Y', 'COUT', 'SUM', 'GCLK', 'HI', 'LO'}


class CheckError(Exception):
    pass


def finish(code):
    # OpenROAD's Python turns sys.exit into a traceback and exit code 1, so leave directly.
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


def wanted_bits(instance):
    return ['%s.%s[%d]' % (instance, name, bit) for name in ACCUMULATORS for bit in KEPT_BITS]


# VERILOG NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r'/\*.*?\*/|//[^\n]*|\(\*.*?\*\)', re.S)


def statements(text):
    statement = []
    for match in TOKEN.finditer(COMMENT.sub(' ', text)):
        token = match.group(0)
        if token.startswith('\\'):
            token = token[1:]
        if token == ';' or token == 'endmodule':
            if statement:
                yield statement
            statement = []
            if token == 'endmodule':
                yield ['endmodule']
        else:
            statement.append(token)
    if statement:
        raise CheckError('netlist ends inside a statement: %s' % ' '.join(statement[:8]))


# Bits of a connection, most significant first, as net bits, 'constant' or None for logic
def bits_of(tokens, widths):
    if not tokens:
        return []
    if tokens[0] == '{' and tokens[-1] == '}':
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            depth += token in '{(['
            depth -= token in '})]'
            if token == ',' and depth == 0:
                bits.extend(bits_of(part, widths))
                part = []
            else:
                part.append(token)
        return bits + bits_of(part, widths)
    if "'" in tokens[0] and len(tokens) == 1:
        size, value = tokens[0].split("'", 1)
        return ['constant'] * int(size or 1)
    name = tokens[0]
    if not re.match(r'^[A-Za-z_$]', name):
        return [None]
    if len(tokens) == 1:
        high, low = widths.get(name, (None, None))
        if high is None:
            return [name]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
    if len(tokens) == 4 and tokens[1] == '[' and tokens[3] == ']':
        return ['%s[%s]' % (name, tokens[2])]
    if len(tokens) == 6 and tokens[1] == '[' and tokens[3] == ':' and tokens[5] == ']':
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
    return [None] * max(1, len(tokens))


def read_verilog(path, wanted):
    modules = {}
    module = None
    for statement in statements(Path(path).read_text()):
        keyword = statement[0]
        if keyword == 'module':
            module = {'name': statement[1], 'widths': {}, 'outputs': {}, 'aliases': {}, 'nets': set()}
            modules[statement[1]] = module
            continue
        if keyword == 'endmodule':
            module = None
            continue
        if module is None:
            raise CheckError('statement outside a module: %s' % ' '.join(statement[:8]))
        if keyword in ('wire', 'input', 'output', 'inout', 'reg'):
            names = [token for token in statement[1:] if token not in (',', 'signed')]
            width = (None, None)
            if names and names[0] == '[':
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                module['widths'][name] = width
                module['nets'].add(name)
            continue
        if keyword == 'assign':
            equals = statement.index('=')
            left = bits_of(statement[1:equals], module['widths'])
            right = bits_of(statement[equals + 1:], module['widths'])
            if len(left) != len(right):
                right = [None] * len(left)
            for target, source in zip(left, right):
                module['aliases'][target] = source
            continue
        read_instance(module, statement)

    for module in modules.values():
        declared = {bit.split('[')[0] for bit in wanted}
        if declared & module['nets'] or any(bit in module['nets'] for bit in wanted):
            return module
    raise CheckError('no module of %s declares %s, so the netlist is not flat or the bits were renamed'
                     % (path, ', '.join(sorted({bit.split('[')[0] for bit in wanted}))))


def read_instance(module, statement):
    position = 1
    if position < len(statement) and statement[position] == '#':
        depth = 0
        while True:
            position += 1
            depth += statement[position] == '('
            depth -= statement[position] == ')'
            if depth == 0:
                break
        position += 1
    cell, instance = statement[0], statement[position]
    if statement[position + 1] != '(' or statement[-1] != ')':
        raise CheckError('cannot read the statement of %s %s' % (cell, instance))
    tokens = statement[position + 2:-1]
    index = 0
    while index < len(tokens):
        if tokens[index] != '.':
            raise CheckError('instance %s is connected by order, not by pin name' % instance)
        pin = tokens[index + 1]
        depth = 0
        end = index + 2
        while True:
            depth += tokens[end] == '('
            depth -= tokens[end] == ')'
            if depth == 0:
                break
            end += 1
        connection = tokens[index + 3:end]
        if pin in OUTPUT_PINS:
            for bit in bits_of(connection, module['widths']):
                if bit not in (None, 'constant'):
                    module['outputs'].setdefault(bit, []).append((cell, instance, pin))
        index = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ',' else end + 1


def verilog_drivers(path, wanted):
    module = read_verilog(path, wanted)
    drivers = {}
    for bit in wanted:
        net = bit
        seen = set()
        while net not in module['outputs'] and net in module['aliases'] and net not in seen:
            seen.add(net)
            net = module['aliases'][net]
        if net is None:
            drivers[bit] = 'driven by logic in an assign statement'
        elif net == 'constant':
            drivers[bit] = 'tied to a constant'
        elif net not in module['outputs']:
            known = net in module['nets'] or net.split('[')[0] in module['nets']
            drivers[bit] = 'no cell output drives it' if known else 'not in the netlist'
        else:
            drivers[bit] = module['outputs'][net]
    return drivers


# OPENDB DATABASE
def odb_drivers(path, wanted):
    try:
        import odb
    except ImportError:
        raise CheckError('%s is an OpenDB database, run the check under openroad -python' % path)
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError('%s holds no block' % path)
    names = {bit: bit for bit in wanted}
    drivers = {bit: 'not in the database' for bit in wanted}
    for net in chip.getBlock().getNets():
        bit = names.get(net.getName().replace('\\', ''))
        if bit is None:
            continue
        outputs = [(term.getInst().getMaster().getName(), term.getInst().getName().replace('\\', ''),
                    term.getMTerm().getName()) for term in net.getITerms() if term.isOutputSignal()]
        drivers[bit] = outputs if outputs else 'no cell output drives it'
    return drivers


# VERDICT
def judge(drivers):
    failures = []
    for bit, found in drivers.items():
        if isinstance(found, str):
            failures.append('%s: %s' % (bit, found))
            continue
        flops = [entry for entry in found if entry[2] == 'Q' and FLOP_CELL.match(entry[0])]
        if not flops:
            failures.append('%s: driven by %s, not by the Q of a flip-flop'
                            % (bit, ', '.join('%s %s pin %s' % entry for entry in found)))
        elif len(found) > 1:
            failures.append('%s: %d cell outputs drive it' % (bit, len(found)))
    return failures


def main():
    parser = argparse.ArgumentParser(description='Checks that the fit accumulator bits kept for ECO 2 are '
                                                 'flip-flop outputs in a netlist or an OpenDB database.')
    parser.add_argument('design', nargs='+', help='flat Verilog netlist (.v) or OpenDB database (.odb)')
    parser.add_argument('--instance', default='u_traj_fit', help='instance path of the trajectory fit')
    arguments = parser.parse_args()
    wanted = wanted_bits(arguments.instance)

    status = 0
    for design in arguments.design:
        path = Path(design)
        try:
            if not path.is_file():
                raise CheckError('%s does not exist' % path)
            if path.suffix == '.odb':
                drivers = odb_drivers(path, wanted)
            else:
                drivers = verilog_drivers(path, wanted)
        except CheckError as error:
            print('ECO BITS FAIL %s' % error)
            status = 1
            continue
        except Exception as error:
            print('ECO BITS FAIL %s could not be read: %s: %s' % (path, type(error).__name__, error))
            status = 1
            continue
        failures = judge(drivers)
        for line in failures:
            print('ECO BITS FAIL %s' % line)
        if failures:
            print('ECO BITS FAIL %s: %d of %d kept bits are not flip-flop outputs' % (path, len(failures), len(wanted)))
            status = 1
        else:
            print('ECO BITS PASS %s: all %d kept bits are the Q of flip-flops' % (path, len(wanted)))
    finish(status)


if __name__ == '__main__':
    main()
