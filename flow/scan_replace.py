import os
import re

import odb
from openroad import Design, Tech

env = os.environ

tech = Tech()
design = Design(tech)
design.readDb(env["INPUT"])
block = design.getBlock()
db = tech.getDB()

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    raise SystemExit("port scan_en is missing or drives nothing")
scan_enable = scan_enable.getNet()


def scan_master(master):
    match = re.fullmatch(r"sky130_fd_sc_hd__(df\w+)_(\d+)", master.getName())
    if match is None:
        return None
    for size in (match.group(2), "1"):
        found = db.findMaster(f"sky130_fd_sc_hd__s{match.group(1)}_{size}")
        if found is not None:
            return found
    raise SystemExit(f"{master.getName()} has no scan equivalent in the library")


# SWAP FLOPS
# Each flop is rebuilt from its scan twin under its own name, with the same pins and the scan enable.
# Scan data loops back from the flop's own output until the chains are stitched after placement, so
# that every scan input is driven and timed without pulling the placement along a chain.
flops = [(inst, scan_master(inst.getMaster())) for inst in block.getInsts()]
flops = [(inst, master) for inst, master in flops if master is not None]
for inst, master in flops:
    name = inst.getName()
    scan = odb.dbInst_create(block, master, name + "__scan")
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        target = scan.findITerm(iterm.getMTerm().getName())
        if target is None:
            raise SystemExit(f"{master.getName()} has no pin {iterm.getMTerm().getName()}")
        target.connect(net)
    scan.findITerm("SCE").connect(scan_enable)
    output = scan.findITerm("Q")
    if output.getNet() is None:
        output.connect(odb.dbNet_create(block, name + "__q"))
    scan.findITerm("SCD").connect(output.getNet())
    odb.dbInst_destroy(inst)
    scan.rename(name)

left = [inst.getName() for inst in block.getInsts()
        if re.fullmatch(r"sky130_fd_sc_hd__(df|edf|dl[xr])\w+", inst.getMaster().getName())]
if left:
    raise SystemExit(f"flops or latches without scan: {' '.join(left[:10])}")

design.writeDb(env["OUTPUT"])
print(f"scan flops: {len(flops)}")
