import json
import os
import random
import re
from collections import defaultdict, deque

import odb
from openroad import Design, Tech

env = os.environ
LIBRARY = "sky130_fd_sc_hd__"
FLOP = re.compile(r"sky130_fd_sc_hd__s?df\w+")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+")
TRANSPARENT = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv)_\d+")
TIE = LIBRARY + "conb_1"
SCAN_PINS = ("SCD", "SCE")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+|\S")

tech = Tech()
design = Design(tech)
design.readDb(env["INPUT"])
block = design.getBlock()
database = block.getDataBase()
revision = env["REVISION"]
cluster = env["CLUSTER"]


def plain(name):
    return name.replace("\\", "")


def register_of(name):
    return plain(name).split("$")[0]


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def unsized(cell):
    return re.sub(r"_\d+$", "", cell)


def flop_kind(cell):
    return re.sub(r"_\d+$", "", cell[len(LIBRARY):]).lstrip("s")


# MASTERS
pin_direction = {}


def master_pins(cell):
    if cell in pin_direction:
        return
    master = database.findMaster(cell)
    if master is None:
        raise SystemExit(f"patch: no master {cell}")
    pin_direction[cell] = {mterm.getName(): mterm.getIoType() for mterm in master.getMTerms()
                           if mterm.getSigType() not in ("POWER", "GROUND")}


# HASHING
# A net's hash stands for the structure of its fan-in cone down to registers, ports, macros and ties.
# Buffers are transparent and drive strengths are ignored, so that a synthesized netlist and the
# routed database, with its repair buffers and resized gates, hash alike.
def combine(cell, pin, inputs):
    if TRANSPARENT.fullmatch(cell):
        return inputs[0][1]
    return hash((unsized(cell), pin, tuple(inputs)))


# SIMULATION
# Structure alone does not tell which endpoints changed: ABC maps the whole design again, and about
# 7,300 endpoints of ECO 1 came out with other gates. Both netlists are therefore simulated on the
# same random values at their registers, ports and macro outputs, and so is the patched database.
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def liberty_functions(path):
    functions = {}
    text = open(path).read()
    for cell_match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)', text):
        cell = cell_match.group(1)
        end = text.find("\n    cell", cell_match.end())
        body = text[cell_match.end():end if end > 0 else len(text)]
        for pin_match in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            rest = body[pin_match.end():pin_match.end() + 4000]
            function = re.match(r'(?:(?!\bpin\s*\().)*?\bfunction\s*:\s*"([^"]*)"', rest, re.S)
            if function:
                functions[(cell, pin_match.group(1))] = compile_function(function.group(1))
    return functions


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!&|*+^()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        left = term()
        while peek() in ("|", "+", "^"):
            operator = "|" if take() in ("|", "+") else "^"
            left = f"({left} {operator} {term()})"
        return left

    def term():
        left = factor()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            left = f"({left} & {factor()})"
        return left

    def factor():
        token = take()
        if token == "!":
            result = f"(MASK ^ {factor()})"
        elif token == "(":
            result = expression()
            take()
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    return eval(f"lambda v: {expression()}", {"MASK": MASK})


FUNCTIONS = liberty_functions(env["LIB_SLOW"])


# A third of the patterns is uniform, a third has each leaf bit at 1 with a probability of 1/16 and
# a third at 15/16, so that long carries and saturation limits are reached too.
THIRD = WIDTH // 3
UNIFORM = (1 << THIRD) - 1
SPARSE = ((1 << (2 * THIRD)) - 1) ^ UNIFORM
DENSE = MASK ^ UNIFORM ^ SPARSE


def leaf_value(key):
    if key[0] == "const":
        return MASK if key[1] == "HI" else 0
    if key[0] == "reg" and key[2] == "Q_N":
        return MASK ^ leaf_value(key[:2] + ("Q",))
    generator = random.Random(repr(key))
    draws = [generator.getrandbits(WIDTH) for _ in range(9)]
    sparse = draws[1] & draws[2] & draws[3] & draws[4]
    dense = draws[5] | draws[6] | draws[7] | draws[8]
    return (draws[0] & UNIFORM) | (sparse & SPARSE) | (dense & DENSE)


def balanced(value):
    ones = bin(value).count("1")
    return WIDTH // 20 <= ones <= WIDTH - WIDTH // 20


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.hash = {}
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", open(path).read(), flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(statement)]
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "wire", "inout"):
                self.declare(tokens)
            else:
                self.instance(tokens)
        for inst, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin_direction[cell].get(pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"patch: {path}: {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for net in self.inputs:
            self.driver[net] = (None, net)
        self.by_hash = defaultdict(list)
        self.values = {}
        self.register_names = None

    def bits(self, name, msb=None, lsb=None):
        if msb is not None:
            return [f"{name}[{msb}]"] if lsb is None else \
                [f"{name}[{index}]" for index in (range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1))]
        width = self.widths.get(name)
        if width is None:
            return [name]
        return self.bits(name, *width)

    def declare(self, tokens):
        width = None
        names = tokens[1:]
        if names and names[0] == "[":
            width = (int(names[1]), int(names[3]))
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            if width is not None:
                self.widths[name] = width
            if tokens[0] == "input":
                self.inputs.extend(self.bits(name))
            elif tokens[0] == "output":
                self.outputs.extend(self.bits(name))

    def expression(self, tokens):
        if tokens[0] == "{":
            result = []
            item = []
            for token in tokens[1:-1] + [","]:
                if token == ",":
                    result.extend(self.expression(item))
                    item = []
                else:
                    item.append(token)
            return result
        if len(tokens) == 1:
            return self.bits(tokens[0])
        if len(tokens) == 4 and tokens[1] == "[":
            return self.bits(tokens[0], int(tokens[2]))
        if len(tokens) == 6 and tokens[1] == "[":
            return self.bits(tokens[0], int(tokens[2]), int(tokens[4]))
        raise SystemExit(f"patch: {self.path}: cannot read {' '.join(tokens)}")

    def instance(self, tokens):
        cell, inst = tokens[0], tokens[1]
        master_pins(cell)
        pins = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise SystemExit(f"patch: {self.path}: {inst} is not connected by pin name")
            pin = tokens[index + 1]
            depth = 0
            end = index + 2
            while True:
                depth += tokens[end] == "("
                depth -= tokens[end] == ")"
                if depth == 0:
                    break
                end += 1
            bits = self.expression(tokens[index + 3:end]) if end > index + 3 else []
            if len(bits) == 1 and pin in pin_direction[cell]:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            index = end + 1
        self.cells[inst] = (cell, pins)

    def leaf(self, net):
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        inst, pin = source
        if inst is None:
            return ("port", net)
        cell = self.cells[inst][0]
        if not cell.startswith(LIBRARY):
            return ("macro", inst, pin)
        if FLOP.fullmatch(cell):
            return ("reg", register_of(inst), pin)
        if CLOCK_GATE.fullmatch(cell):
            return ("gate", inst, pin)
        if cell == TIE:
            return ("const", pin)
        return None

    def inputs_of(self, inst):
        cell, pins = self.cells[inst]
        return [(pin, pins[pin]) for pin in sorted(pins) if pin_direction[cell][pin] != "OUTPUT"]

    def net_hash(self, net):
        stack = [net]
        active = set()
        while stack:
            top = stack[-1]
            if top in self.hash:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.hash[top] = hash(leaf)
                stack.pop()
                continue
            inst, pin = self.driver[top]
            inputs = self.inputs_of(inst)
            missing = [source for _, source in inputs if source not in self.hash]
            if missing:
                if top in active:
                    raise SystemExit(f"patch: {self.path}: combinational loop through {inst}")
                active.add(top)
                stack.extend(missing)
                continue
            self.hash[top] = combine(self.cells[inst][0], pin, [(name, self.hash[source]) for name, source in inputs])
            stack.pop()
        return self.hash[net]

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.values[top] = leaf_value(leaf)
                stack.pop()
                continue
            inst, pin = self.driver[top]
            inputs = self.inputs_of(inst)
            missing = [source for _, source in inputs if source not in self.values]
            if missing:
                stack.extend(missing)
                continue
            cell = self.cells[inst][0]
            self.values[top] = FUNCTIONS[(cell, pin)]({name: self.values[source] for name, source in inputs})
            stack.pop()
        return self.values[net]

    def endpoint_values(self, key):
        if key[0] == "reg":
            inst = self.registers()[key[1]]
            return tuple(self.value(net) for pin, net in self.inputs_of(inst) if pin != "CLK" and pin not in SCAN_PINS)
        if key[0] == "pin":
            return (self.value(self.cells[key[1]][1][key[2]]),)
        return (self.value(key[1]),)

    def endpoints(self):
        points = {}
        for inst, (cell, pins) in self.cells.items():
            if FLOP.fullmatch(cell):
                inputs = tuple((pin, self.net_hash(net)) for pin, net in self.inputs_of(inst)
                               if pin != "CLK" and pin not in SCAN_PINS)
                points[("reg", register_of(inst))] = hash((flop_kind(cell), inputs))
            elif not cell.startswith(LIBRARY) or CLOCK_GATE.fullmatch(cell):
                for pin, net in self.inputs_of(inst):
                    if pin != "CLK":
                        points[("pin", inst, pin)] = self.net_hash(net)
        for net in self.outputs:
            points[("out", net)] = self.net_hash(net)
        for net in self.hash:
            self.by_hash[self.hash[net]].append(net)
        return points

    def registers(self):
        if self.register_names is None:
            self.register_names = {register_of(inst): inst for inst, (cell, _) in self.cells.items()
                                   if FLOP.fullmatch(cell)}
        return self.register_names


master_pins(LIBRARY + "sdfrtp_1")
reference = Netlist(env["REFERENCE"])
target = Netlist(env["TARGET"])
old_points = reference.endpoints()
new_points = target.endpoints()
restructured = sorted(key for key, value in new_points.items() if old_points.get(key) != value)
changed = [key for key in restructured if key not in old_points or
           reference.endpoint_values(key) != target.endpoint_values(key)]
print(f"patch: {len(restructured)} endpoints with new structure, {len(changed)} of them with a new function")
old_registers = reference.registers()
new_registers = target.registers()
removed_registers = sorted(set(old_registers) - set(new_registers))
added_registers = sorted(set(new_registers) - set(old_registers))
print(f"patch: {len(changed)} endpoints changed or new, {len(added_registers)} registers new, "
      f"{len(removed_registers)} removed")
for key in changed[:60]:
    print("patch: endpoint", " ".join(str(part) for part in key))


# EDITS
# Every edit is made on the database in this session, so that the sweep sees the patched netlist,
# and written as a Tcl line for the layout session, which makes it between its incremental global
# routes.
script = []
quoted = lambda name: "{" + name + "}"
created_cells = []
created_nets = []
used_spares = []
renamed = []
removed_cells = []
removed_nets = []


def emit(line):
    script.append(line)


def inst_ref(inst):
    return f"[$block findInst {quoted(inst.getName())}]"


def net_ref(net):
    return f"[$block findNet {quoted(net.getName())}]"


def connect(iterm, net):
    current = iterm.getNet()
    if current is not None and current.getId() == net.getId():
        return None
    if current is not None:
        iterm.disconnect()
    iterm.connect(net)
    emit(f"[{inst_ref(iterm.getInst())} findITerm {iterm.getMTerm().getName()}] connect {net_ref(net)}")
    return current


def new_net(name):
    name = escaped(plain(name))
    name = name if block.findNet(name) is None else f"{revision}_net_{len(created_nets)}"
    net = odb.dbNet_create(block, name)
    net.setSigType("SIGNAL")
    emit(f"set net [odb::dbNet_create $block {quoted(name)}]")
    emit("$net setSigType SIGNAL")
    created_nets.append(name)
    return net


SUPPLIES = {"VPWR": "VDD", "VPB": "VDD", "VGND": "VSS", "VNB": "VSS"}


def new_inst(cell, name):
    master = database.findMaster(cell)
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        raise SystemExit(f"patch: cannot create {name}")
    emit(f"set inst [odb::dbInst_create $block [[ord::get_db] findMaster {cell}] {quoted(name)}]")
    for iterm in inst.getITerms():
        supply = SUPPLIES.get(iterm.getMTerm().getName())
        if supply:
            iterm.connect(block.findNet(supply))
            emit(f"[$inst findITerm {iterm.getMTerm().getName()}] connect [$block findNet {supply}]")
    created_cells.append(name)
    return inst


def destroy_inst(inst):
    removed_cells.append(inst.getName())
    emit(f"odb::dbInst_destroy {inst_ref(inst)}")
    odb.dbInst_destroy(inst)


def destroy_net(net):
    removed_nets.append(net.getName())
    emit(f"odb::dbNet_destroy {net_ref(net)}")
    odb.dbNet_destroy(net)


# DATABASE VIEW
db_nets = {plain(net.getName()): net for net in block.getNets()}
db_insts = {plain(inst.getName()): inst for inst in block.getInsts()}
db_registers = {}
for inst in block.getInsts():
    if FLOP.fullmatch(inst.getMaster().getName()) and not inst.getName().startswith("spare_"):
        db_registers[register_of(inst.getName())] = inst
db_ports = {plain(bterm.getName()): bterm for bterm in block.getBTerms()}


def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def has_driver(net):
    return any(iterm.isOutputSignal() for iterm in net.getITerms()) or \
        any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms())


# SPARES
spares = defaultdict(list)
for inst in block.getInsts():
    match = re.fullmatch(rf"spare_{cluster}_(\w+?)_\d+", inst.getName())
    if match and not any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms()):
        spares[inst.getMaster().getName()].append(inst)
tie_nets = {"LO": block.findNet(f"spare_{cluster}_low_0"), "HI": block.findNet(f"spare_{cluster}_high_0")}
if None in tie_nets.values():
    raise SystemExit(f"patch: cluster {cluster} has no tie nets")
spare_flops = spares.get(LIBRARY + "sdfrtp_1", [])
cluster_centre = None
if spare_flops or spares:
    every = [inst for group in spares.values() for inst in group]
    cluster_centre = (sum(location(inst)[0] for inst in every) // len(every),
                      sum(location(inst)[1] for inst in every) // len(every))


def take_spare(cell):
    pool = spares.get(cell)
    if not pool:
        return None
    inst = pool.pop(0)
    used_spares.append(inst.getName())
    inst.setDoNotTouch(False)
    emit(f"{inst_ref(inst)} setDoNotTouch 0")
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() != "CLK" and iterm.getNet() is not None:
            iterm.disconnect()
            emit(f"[{inst_ref(inst)} findITerm {iterm.getMTerm().getName()}] disconnect")
    return inst


# CLOCK LEAF
# New registers join the ungated core_clk leaf of the cluster's spare flops, or else the one of the
# nearest register on an ungated core_clk leaf.
def ungated_leaf(near):
    if spare_flops:
        return spare_flops[0].findITerm("CLK").getNet()
    best = None
    for inst in db_registers.values():
        net = inst.findITerm("CLK").getNet()
        if net is None or not re.fullmatch(r"clknet_leaf_\d+_core_clk\w*", net.getName()):
            continue
        x, y = location(inst)
        distance = abs(x - near[0]) + abs(y - near[1])
        if best is None or distance < best[0]:
            best = (distance, net)
    if best is None:
        raise SystemExit("patch: no ungated core_clk leaf")
    return best[1]


# DATABASE HASHES
def db_leaf(iterm):
    inst = iterm.getInst()
    cell = inst.getMaster().getName()
    if not cell.startswith(LIBRARY):
        return ("macro", plain(inst.getName()), iterm.getMTerm().getName())
    if FLOP.fullmatch(cell):
        return ("reg", register_of(inst.getName()), iterm.getMTerm().getName())
    if CLOCK_GATE.fullmatch(cell):
        return ("gate", plain(inst.getName()), iterm.getMTerm().getName())
    if cell == TIE:
        return ("const", iterm.getMTerm().getName())
    return None


db_hash = {}


def db_net_hash(net):
    stack = [net]
    active = set()
    while stack:
        top = stack[-1]
        key = top.getId()
        if key in db_hash:
            stack.pop()
            continue
        drivers = [iterm for iterm in top.getITerms() if iterm.isOutputSignal()]
        ports = [bterm for bterm in top.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            db_hash[key] = hash(("port", plain(ports[0].getName())))
        elif len(drivers) != 1:
            db_hash[key] = hash(("undriven", key))
        elif db_leaf(drivers[0]) is not None:
            db_hash[key] = hash(db_leaf(drivers[0]))
        else:
            inst = drivers[0].getInst()
            inputs = sorted((iterm.getMTerm().getName(), iterm.getNet()) for iterm in inst.getITerms()
                            if iterm.isInputSignal() and iterm.getNet() is not None)
            missing = [source for _, source in inputs if source.getId() not in db_hash]
            if missing:
                if key in active:
                    raise SystemExit(f"patch: combinational loop through {inst.getName()}")
                active.add(key)
                stack.extend(missing)
                continue
            db_hash[key] = combine(inst.getMaster().getName(), drivers[0].getMTerm().getName(),
                                   [(name, db_hash[source.getId()]) for name, source in inputs])
        stack.pop()
    return db_hash[net.getId()]


db_by_hash = defaultdict(list)
for net in block.getNets():
    if net.getSigType() == "SIGNAL" and not net.getName().startswith("spare_"):
        db_by_hash[db_net_hash(net)].append(net)


db_values = {}


def db_value(net):
    stack = [net]
    while stack:
        top = stack[-1]
        key = top.getId()
        if key in db_values:
            stack.pop()
            continue
        drivers = [iterm for iterm in top.getITerms() if iterm.isOutputSignal()]
        ports = [bterm for bterm in top.getBTerms() if bterm.getIoType() == "INPUT"]
        function = None
        if ports:
            leaf = ("port", plain(ports[0].getName()))
        elif len(drivers) != 1:
            leaf = ("undriven", top.getName())
        else:
            leaf = db_leaf(drivers[0])
            function = FUNCTIONS.get((drivers[0].getInst().getMaster().getName(), drivers[0].getMTerm().getName()))
            if leaf is None and function is None:
                leaf = ("cell", drivers[0].getInst().getName(), drivers[0].getMTerm().getName())
        if leaf is not None:
            db_values[key] = leaf_value(leaf)
            stack.pop()
            continue
        inputs = [(iterm.getMTerm().getName(), iterm.getNet()) for iterm in drivers[0].getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        missing = [source for _, source in inputs if source.getId() not in db_values]
        if missing:
            stack.extend(missing)
            continue
        db_values[key] = function({name: db_values[source.getId()] for name, source in inputs})
        stack.pop()
    return db_values[net.getId()]


db_by_value = defaultdict(list)
for net in block.getNets():
    if net.getSigType() == "SIGNAL" and not net.getName().startswith("spare_"):
        value = db_value(net)
        if balanced(value):
            db_by_value[value].append(net)


def driver_place(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return location(iterm.getInst())
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return (0, 0)


# A copy of a signal behind a delay cell (the hold repair's clkdlybuf4s50 and its kin) serves a
# hold path: in the first ECO 2 trial on run r26's databases, the rounding gates took
# accumulator_value_i[15] from behind hold41991, the patch's sizing then made it a buf_4, and the scan
# path into fetched[44] lost its hold margin (-0.035 ns at ff). Such copies come last.
DELAY = re.compile(r"sky130_fd_sc_hd__(dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+")


def delayed(net):
    """Whether a delay cell lies between the net and the register, port or gate behind its buffers."""
    for _ in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return False
        cell = drivers[0].getInst().getMaster().getName()
        if DELAY.fullmatch(cell):
            return True
        if not TRANSPARENT.fullmatch(cell):
            return False
        inputs = [iterm.getNet() for iterm in drivers[0].getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1:
            return False
        net = inputs[0]
    return False


# NET MAPPING
# A net of the new netlist is taken from the database where a net of the same structure exists, or
# else one of the same simulated value that is neither almost always 0 nor almost always 1 (the copy
# nearest to the cluster). Otherwise it comes from its leaf, or its driver is copied. With uniform
# patterns alone, ECO 2's rounding took an accumulator bit for a rounded one that differs only after
# a carry through 16 bits, and sign-off's equivalence check failed on 64 registers.
mapped = {}
pending = deque()
new_registers_db = {}
lost = []


def resolve(net):
    if net in mapped:
        return mapped[net]
    result = None
    candidates = db_by_hash.get(target.net_hash(net), [])
    if not candidates and balanced(target.value(net)):
        candidates = db_by_value.get(target.value(net), [])
    if target.leaf(net) is not None and target.leaf(net)[0] == "const":
        candidates = []
    if candidates:
        centre = cluster_centre or (0, 0)
        result = min(candidates, key=lambda candidate: (delayed(candidate),
                     abs(driver_place(candidate)[0] - centre[0]) + abs(driver_place(candidate)[1] - centre[1])))
    leaf = target.leaf(net)
    if result is None and leaf is not None:
        kind = leaf[0]
        if kind == "reg" and leaf[1] in new_registers_db:
            iterm = new_registers_db[leaf[1]].findITerm(leaf[2])
            result = iterm.getNet()
            if result is None:
                result = new_net(net)
                connect(iterm, result)
        elif kind == "const":
            result = tie_nets[leaf[1]]
        if result is None:
            raise SystemExit(f"patch: {' '.join(map(str, leaf))} has no counterpart in the database")
    if result is None:
        result = copy_driver(net)
    mapped[net] = result
    return result


def copy_driver(net):
    inst_name, _ = target.driver[net]
    cell, pins = target.cells[inst_name]
    fanout = sum(len(target.loads[source]) for pin, source in pins.items() if pin_direction[cell][pin] == "OUTPUT")
    inst = (take_spare(cell) if fanout < 6 else None) or new_inst(cell, f"{revision}_{len(created_cells)}")
    for pin, source in pins.items():
        if pin_direction[cell][pin] == "OUTPUT":
            db_net = new_net(f"{revision}_{plain(source)}" if source.startswith("_") else source)
            connect(inst.findITerm(pin), db_net)
            mapped[source] = db_net
        else:
            pending.append((inst, pin, source))
    return mapped[net]


def drain():
    while pending:
        inst, pin, source = pending.popleft()
        connect(inst.findITerm(pin), resolve(source))


# NEW REGISTERS
scan_master = lambda cell: LIBRARY + "s" + cell[len(LIBRARY):]
for register in added_registers:
    inst_name = new_registers[register]
    cell, pins = target.cells[inst_name]
    clock = target.leaf(pins["CLK"])
    if clock != ("port", "core_clk"):
        raise SystemExit(f"patch: new register {register} is clocked from {clock}, not core_clk itself")
    spare = take_spare(scan_master(cell))
    if spare is not None:
        renamed.append((spare.getName(), escaped(plain(inst_name))))
        emit(f"{inst_ref(spare)} rename {quoted(escaped(plain(inst_name)))}")
        spare.rename(escaped(plain(inst_name)))
        inst = spare
    else:
        inst = new_inst(scan_master(cell), escaped(plain(inst_name)))
        connect(inst.findITerm("CLK"), ungated_leaf(cluster_centre or (0, 0)))
    new_registers_db[register] = inst
    for pin in ("Q", "Q_N"):
        if pin in pins or pin == "Q":
            db_net = new_net(pins.get(pin, f"{register}_q"))
            connect(inst.findITerm(pin), db_net)
            if pin in pins:
                mapped[pins[pin]] = db_net

# CHANGED ENDPOINTS
for key in changed:
    if key[0] == "reg":
        register = key[1]
        inst_name = new_registers[register]
        cell, pins = target.cells[inst_name]
        inst = new_registers_db.get(register) or db_registers.get(register)
        if inst is None:
            raise SystemExit(f"patch: register {register} is not in the database")
        if flop_kind(inst.getMaster().getName()) != flop_kind(cell):
            raise SystemExit(f"patch: register {register} changes from {inst.getMaster().getName()} to {cell}")
        for pin, source in target.inputs_of(inst_name):
            if pin == "CLK":
                continue
            old = connect(inst.findITerm(pin), resolve(source))
            if old is not None:
                lost.append(old.getName())
            drain()
    elif key[0] == "pin":
        inst = db_insts.get(plain(key[1]))
        if inst is None or CLOCK_GATE.fullmatch(inst.getMaster().getName()):
            raise SystemExit(f"patch: input {key[1]}/{key[2]} cannot be patched")
        old = connect(inst.findITerm(key[2]), resolve(target.cells[key[1]][1][key[2]]))
        if old is not None:
            lost.append(old.getName())
        drain()
    elif key[0] == "out":
        bterm = db_ports[key[1]]
        net = resolve(key[1])
        old = bterm.getNet()
        if old is None or old.getId() != net.getId():
            bterm.disconnect()
            bterm.connect(net)
            emit(f"[$block findBTerm {quoted(bterm.getName())}] disconnect")
            emit(f"[$block findBTerm {quoted(bterm.getName())}] connect {net_ref(net)}")
            if old is not None:
                lost.append(old.getName())


# SCAN
def scan_loads(net, seen=None):
    """Loads of a net that lead to a scan input or a scan output port. A buffer or inverter on the
    way counts as the load only when everything that it drives is on the scan path; one that also
    drives logic (a placement buffer shared by a register's Q) is passed through, and the scan
    inputs behind it are the loads. In the first eco1 layout on run r24's database, the new flops
    were spliced in at such a buffer, place34976, which also fed the D logic of
    u_freq_interp.output_settings[13]: signoff's equiv and gatesim failed on it."""
    seen = seen if seen is not None else set()
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append(bterm)
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if iterm.getMTerm().getName() == "SCD" and FLOP.fullmatch(master):
            found.append(iterm)
        elif TRANSPARENT.fullmatch(master) or INVERTER.fullmatch(master):
            output = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()][0]
            deeper = scan_loads(output.getNet(), seen)
            if not deeper:
                continue
            scan_ids = {load.getId() for load in deeper if isinstance(load, odb.dbITerm)}
            shared = any(term.isInputSignal() and term.getId() not in scan_ids
                         for term in output.getNet().getITerms())
            shared = shared or any(not bterm.getName().startswith("scan_out")
                                   for bterm in output.getNet().getBTerms())
            if shared:
                found.extend(deeper)
            else:
                found.append(iterm)
    return found


def move_load(load, net):
    if isinstance(load, odb.dbBTerm):
        load.disconnect()
        load.connect(net)
        emit(f"[$block findBTerm {quoted(load.getName())}] disconnect")
        emit(f"[$block findBTerm {quoted(load.getName())}] connect {net_ref(net)}")
    else:
        connect(load, net)


# Removed registers leave their chain: what followed them takes their scan input.
for register in removed_registers:
    inst = db_registers.get(register)
    if inst is None:
        continue
    scan_in = inst.findITerm("SCD").getNet()
    output = inst.findITerm("Q").getNet()
    for load in scan_loads(output):
        move_load(load, scan_in)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND", "CLOCK"):
            lost.append(iterm.getNet().getName())
    destroy_inst(inst)

# New registers follow the nearest chained register on an ungated core_clk leaf.
for register in added_registers:
    inst = new_registers_db[register]
    here = location(inst)
    best = None
    others = []
    for other in db_registers.values():
        clock = other.findITerm("CLK").getNet()
        if clock is None or not re.fullmatch(r"clknet_leaf_\d+_core_clk\w*", clock.getName()) or \
                other.getId() == inst.getId():
            continue
        x, y = location(other)
        others.append((abs(x - here[0]) + abs(y - here[1]), other.getName(), other))
    for _, _, other in sorted(others):
        if len(scan_loads(other.findITerm("Q").getNet())) == 1:
            best = (0, other)
            break
    if best is None:
        raise SystemExit(f"patch: no chained register on an ungated core_clk leaf for {register}")
    neighbour = best[1]
    loads = scan_loads(neighbour.findITerm("Q").getNet())
    if len(loads) != 1:
        raise SystemExit(f"patch: {neighbour.getName()} leads to {len(loads)} scan inputs")
    load = loads[0]
    connect(inst.findITerm("SCD"), load.getNet())
    move_load(load, inst.findITerm("Q").getNet())
    connect(inst.findITerm("SCE"), neighbour.findITerm("SCE").getNet())
    print(f"patch: {inst.getName()} follows {neighbour.getName()} on its chain")
    db_registers[register] = inst

# SWEEP
# Gates that drive nothing any more go, with their nets and the diodes on them, back to the first
# gate that still has a load.
def removable(inst):
    master = inst.getMaster()
    name = master.getName()
    return (name.startswith(LIBRARY) and not master.isBlock() and not FLOP.fullmatch(name) and
            not CLOCK_GATE.fullmatch(name) and not inst.isDoNotTouch() and not inst.getName().startswith("spare_")
            and master.getType() != "CORE_ANTENNACELL")


def diode(iterm):
    return iterm.getInst().getMaster().getType() == "CORE_ANTENNACELL"


removed_diodes = []
queue = deque(lost)
while queue:
    net = block.findNet(queue.popleft())
    if net is None or net.getSigType() != "SIGNAL":
        continue
    if net.getBTerms() or any(iterm.isInputSignal() and not diode(iterm) for iterm in net.getITerms()):
        continue
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    if any(not removable(inst) for inst in drivers):
        continue
    outputs = [iterm.getNet() for inst in drivers for iterm in inst.getITerms()
               if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getId() != net.getId()]
    if any(other.getBTerms() or any(load.isInputSignal() and not diode(load) for load in other.getITerms())
           for other in outputs):
        continue
    queue.extend(other.getName() for other in outputs)
    for inst in drivers:
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                queue.append(iterm.getNet().getName())
        destroy_inst(inst)
    for iterm in list(net.getITerms()):
        if diode(iterm):
            removed_diodes.append(iterm.getInst().getName())
            destroy_inst(iterm.getInst())
    destroy_net(net)

# DRIVE STRENGTH
# Synthesis leaves fanout to the placement's repair, so a copied gate that drives many pins takes a
# stronger size of its own kind: 6 loads or more take size 2, 10 or more size 4. Spares keep their
# size, since they are held in place, and a gate with 6 loads or more is never mapped onto one.
resized = []
for name in created_cells:
    inst = block.findInst(name)
    if inst is None or FLOP.fullmatch(inst.getMaster().getName()):
        continue
    loads = sum(1 for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None
                for load in iterm.getNet().getITerms() if load.isInputSignal() and not diode(load))
    size = 4 if loads >= 10 else 2 if loads >= 6 else None
    master = database.findMaster(f"{unsized(inst.getMaster().getName())}_{size}") if size else None
    if master is not None and master.getName() != inst.getMaster().getName():
        resized.append(f"{name} {inst.getMaster().getName()} {master.getName()} {loads}")
        inst.swapMaster(master)
        emit(f"{inst_ref(inst)} swapMaster [[ord::get_db] findMaster {master.getName()}]")

# PLACEMENT
# New cells start at the centre of the cells that they connect to, found in a few rounds so that
# cells fed only by other new cells follow them; the layout stage legalises them. A spare gate stays
# in use only while the centre of what it connects to lies within SPARE_REACH um of it: in run r26,
# ECO 2's rounding gates sat on spares of the cluster beside the fit, up to 500 um from the
# accumulator and format registers that they join, and the new gates chained between them gave
# setup -7.600 ns and 587 slew pins. Such a spare is given back (its inputs tied low again, held) and
# a new cell of the same kind takes its place.
SPARE_REACH = float(env.get("SPARE_REACH", "100"))
released = []


def centre_rounds(movable, spot):
    ids = {inst.getId() for inst in movable}
    for _ in range(6):
        for inst in movable:
            xs = []
            ys = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() != "SIGNAL" or len(net.getITerms()) > 24:
                    continue
                for other in net.getITerms():
                    peer = other.getInst()
                    if peer.getId() == inst.getId() or peer.getMaster().getType() == "CORE_ANTENNACELL":
                        continue
                    x, y = spot[peer.getId()] if peer.getId() in ids else location(peer)
                    xs.append(x)
                    ys.append(y)
            if xs:
                spot[inst.getId()] = (sum(xs) // len(xs), sum(ys) // len(ys))


def release_spare(spare):
    twin = new_inst(spare.getMaster().getName(), f"{revision}_{len(created_cells)}")
    for iterm in spare.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL":
            continue
        pin = iterm.getMTerm().getName()
        iterm.disconnect()
        emit(f"[{inst_ref(spare)} findITerm {pin}] disconnect")
        connect(twin.findITerm(pin), net)
        if iterm.isInputSignal():
            connect(iterm, tie_nets["LO"])
    spare.setDoNotTouch(True)
    emit(f"{inst_ref(spare)} setDoNotTouch 1")
    used_spares.remove(spare.getName())
    released.append(spare.getName())
    return twin


fresh = [block.findInst(name) for name in created_cells if block.findInst(name) is not None]
spare_gates = [inst for inst in (block.findInst(name) for name in used_spares)
               if inst is not None and not FLOP.fullmatch(inst.getMaster().getName())]
spot = {inst.getId(): cluster_centre or location(inst) for inst in fresh + spare_gates}
centre_rounds(fresh + spare_gates, spot)
reach = SPARE_REACH * block.getDbUnitsPerMicron()
for spare in spare_gates:
    x, y = location(spare)
    want = spot[spare.getId()]
    if abs(want[0] - x) + abs(want[1] - y) > reach:
        twin = release_spare(spare)
        spot[twin.getId()] = want
        fresh.append(twin)
if released:
    print(f"patch: {len(released)} spares given back, farther than {SPARE_REACH:g} um from their connections")
centre_rounds(fresh, spot)
core = block.getCoreArea()
for inst in fresh:
    x, y = spot[inst.getId()]
    x = min(max(x - inst.getMaster().getWidth() // 2, core.xMin()), core.xMax() - inst.getMaster().getWidth())
    y = min(max(y, core.yMin()), core.yMax() - inst.getMaster().getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    emit(f"{inst_ref(inst)} setLocation {x} {y}")
    emit(f"{inst_ref(inst)} setPlacementStatus PLACED")

# CHECK
# The patched database is simulated again: every changed endpoint must now follow the new netlist.
db_values.clear()
db_registers_now = {register_of(inst.getName()): inst for inst in block.getInsts()
                    if FLOP.fullmatch(inst.getMaster().getName()) and not inst.getName().startswith("spare_")}
mismatches = []
for key in changed:
    if key[0] == "reg":
        inst = db_registers_now[key[1]]
        pins = [pin for pin, _ in target.inputs_of(target.registers()[key[1]]) if pin != "CLK" and pin not in SCAN_PINS]
        seen = tuple(db_value(inst.findITerm(pin).getNet()) for pin in pins)
    elif key[0] == "pin":
        seen = (db_value(db_insts[plain(key[1])].findITerm(key[2]).getNet()),)
    else:
        seen = (db_value(db_ports[key[1]].getNet()),)
    if seen != target.endpoint_values(key):
        mismatches.append(" ".join(map(str, key)))
if mismatches:
    raise SystemExit(f"patch: {len(mismatches)} endpoints differ from the new netlist after the patch, "
                     f"such as {', '.join(mismatches[:5])}")
print(f"patch: all {len(changed)} changed endpoints match the new netlist on {WIDTH} random patterns")

# OUTPUT
with open(env["PATCH"], "w") as output:
    output.write(f"# Written by eco/patch.py from {env['REFERENCE']} and {env['TARGET']}; do not edit.\n")
    output.write("set block [ord::get_db_block]\n")
    output.write("\n".join(script) + "\n")
summary = {
    "changed_endpoints": [" ".join(map(str, key)) for key in changed],
    "added_registers": added_registers,
    "removed_registers": removed_registers,
    "created_cells": created_cells,
    "used_spares": used_spares,
    "renamed": renamed,
    "resized": resized,
    "removed_cells": removed_cells,
    "removed_diodes": removed_diodes,
    "released_spares": released,
    "created_nets": created_nets,
    "removed_nets": removed_nets,
}
with open(env["SUMMARY"], "w") as output:
    json.dump(summary, output, indent=1)
print(f"patch: {len(created_cells)} cells new, {len(used_spares)} spares used, {len(resized)} of them upsized, "
      f"{len(removed_cells)} cells removed "
      f"({len(removed_diodes)} diodes), {len(created_nets)} nets new, {len(removed_nets)} nets removed")
