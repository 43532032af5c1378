import os
import re

import odb
from openroad import Design, Tech

env = os.environ

tech = Tech()
design = Design(tech)
design.readDb(env["INPUT"])
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
core_chains = int(env["CORE_CHAINS"])
band = round(float(env["SCAN_BAND"]) * micron)


def clock_port(net):
    """The clock port behind a flop's clock pin, through buffers, inverters and clock gates."""
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if "clkp" in inst.getMaster().getName():
            inputs = [iterm for iterm in inputs if iterm.getMTerm().getName() == "CLK"]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def serpentine(flops):
    """Order flops row band by row band, alternating direction, so that each link is short."""
    def key(inst):
        x, y = inst.getLocation()
        row = y // band
        return row, x if row % 2 == 0 else -x
    return sorted(flops, key=key)


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"port {name} is missing")
    return bterm


# DOMAINS
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdf")]
domains = {"core_clk": [], "ring_clk": []}
for inst in flops:
    port = clock_port(inst.findITerm("CLK").getNet())
    if port not in domains:
        raise SystemExit(f"{inst.getName()} is clocked from {port}, not core_clk or ring_clk")
    domains[port].append(inst)

# CHAINS
# Core flops are split into equal vertical strips, one chain each, and the ring flops form the last chain.
core = sorted(domains["core_clk"], key=lambda inst: inst.getLocation()[0])
size, extra = divmod(len(core), core_chains)
chains = []
start = 0
for index in range(core_chains):
    end = start + size + (1 if index < extra else 0)
    chains.append(serpentine(core[start:end]))
    start = end
chains.append(serpentine(domains["ring_clk"]))

# A chain must not end on the first stage of a synchroniser, where a shifted value would be captured
# straight from another domain. The last other flop of the chain moves to its end.
for chain in chains:
    others = [index for index, inst in enumerate(chain) if not re.search(r"first_stage", inst.getName())]
    if not others:
        raise SystemExit(f"a chain holds only synchroniser first stages, such as {chain[0].getName()}")
    if others[-1] != len(chain) - 1:
        chain.append(chain.pop(others[-1]))

# STITCHING
for index, chain in enumerate(chains):
    if not chain:
        raise SystemExit(f"chain {index} is empty")
    previous = port_net(f"scan_in[{index}]").getNet()
    if previous is None:
        previous = odb.dbNet_create(block, f"scan_in_{index}")
        port_net(f"scan_in[{index}]").connect(previous)
    for inst in chain:
        data = inst.findITerm("SCD")
        data.disconnect()
        data.connect(previous)
        previous = inst.findITerm("Q").getNet()

    # The RTL ties each scan output low, and the tie cell goes once the chain drives the port.
    output = port_net(f"scan_out[{index}]")
    tie = output.getNet()
    output.connect(previous)
    if tie is not None and not tie.getITerms() and not tie.getBTerms():
        odb.dbNet_destroy(tie)
    elif tie is not None and len(tie.getITerms()) == 1 and not tie.getBTerms():
        driver = tie.getITerms()[0].getInst()
        odb.dbInst_destroy(driver)
        odb.dbNet_destroy(tie)

design.writeDb(env["OUTPUT"])
print("chain lengths " + " ".join(str(len(chain)) for chain in chains))
