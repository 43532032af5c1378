import math
import os

import odb
from openroad import Design, Tech

env = os.environ

tech = Tech()
design = Design(tech)
design.readDb(env["INPUT"])
block = design.getBlock()
database = block.getDataBase()
micron = block.getDbUnitsPerMicron()

# CLUSTERS
# Each cluster sits at the centre of the registers that its late change rewires. ECO 1 reworks the
# order selection, whose registers are on the ungated core_clk leaf, so its spare flops join that
# leaf. ECO 2 adds rounding between the fit's accumulators and its format registers.
CLUSTERS = {
    "eco1": {
        "anchors": ["fit_order", "ici_order"],
        "cells": {
            "sdfrtp_1": 8,
            "nand2_1": 12,
            "nor2_1": 12,
            "inv_1": 8,
            "xor2_1": 6,
            "xnor2_1": 6,
            "a21oi_1": 6,
            "o21ai_1": 6,
            "mux2_1": 6,
            "and3_1": 4,
            "or3_1": 4,
        },
    },
    "eco2": {
        "anchors": ["u_traj_fit.accumulator_", "fit_h_", "fit_g_"],
        "cells": {
            "xor2_1": 32,
            "nand2_1": 24,
            "and2_1": 16,
            "nor2_1": 8,
            "a21oi_1": 16,
            "o21ai_1": 16,
            "mux2_1": 16,
            "inv_1": 8,
            "nand3_1": 8,
            "buf_2": 8,
        },
    },
}
CELLS_PER_TIE = 8
LIBRARY = "sky130_fd_sc_hd__"


def master(name):
    cell = database.findMaster(LIBRARY + name)
    if cell is None:
        raise SystemExit(f"spares: no master {LIBRARY + name}")
    return cell


def anchor_centre(patterns):
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and any(pattern in inst.getName() for pattern in patterns)]
    if not flops:
        raise SystemExit(f"spares: no register matches {patterns}")
    xs = [(inst.getBBox().xMin() + inst.getBBox().xMax()) // 2 for inst in flops]
    ys = [(inst.getBBox().yMin() + inst.getBBox().yMax()) // 2 for inst in flops]
    return sum(xs) // len(xs), sum(ys) // len(ys), flops


def clock_net(flops):
    for inst in flops:
        pin = inst.findITerm("CLK")
        if pin is not None and pin.getNet() is not None:
            return pin.getNet()
    raise SystemExit("spares: anchor registers have no clock net")


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        raise SystemExit(f"spares: net {name} exists")
    net.setSigType("SIGNAL")
    return net


def grid_positions(count, centre, pitch):
    """Points on a square grid around the centre; detailed placement legalises them later."""
    side = math.ceil(math.sqrt(count))
    x0 = centre[0] - side * pitch[0] // 2
    y0 = centre[1] - side * pitch[1] // 2
    return [(x0 + (index % side) * pitch[0], y0 + (index // side) * pitch[1]) for index in range(count)]


# Supplies are joined here, since global_connect skips cells marked dont_touch.
SUPPLIES = {"VPWR": block.findNet("VDD"), "VPB": block.findNet("VDD"), "VGND": block.findNet("VSS"), "VNB": block.findNet("VSS")}
if None in SUPPLIES.values():
    raise SystemExit("spares: supply nets VDD and VSS not found")


def join_supplies(inst):
    for pin in inst.getITerms():
        name = pin.getMTerm().getName()
        if name in SUPPLIES:
            pin.connect(SUPPLIES[name])
        elif pin.getMTerm().getSigType() in ("POWER", "GROUND"):
            raise SystemExit(f"spares: unknown supply pin {name} on {inst.getName()}")


core = block.getCoreArea()
row_height = block.getRows()[0].getSite().getHeight()
created = 0

for cluster, plan in CLUSTERS.items():
    centre_x, centre_y, flops = anchor_centre(plan["anchors"])
    clock = clock_net(flops)
    names = [(cell, index) for cell, count in plan["cells"].items() for index in range(count)]
    ties = math.ceil(len(names) / CELLS_PER_TIE)
    positions = grid_positions(len(names) + ties, (centre_x, centre_y), (round(8 * micron), 2 * row_height))
    positions = [(min(max(x, core.xMin()), core.xMax() - 20 * micron), min(max(y, core.yMin()), core.yMax() - row_height))
                 for x, y in positions]

    # TIE CELLS
    low_nets = []
    high_nets = []
    for tie in range(ties):
        inst = odb.dbInst_create(block, master("conb_1"), f"spare_{cluster}_tie_{tie}")
        low = new_net(f"spare_{cluster}_low_{tie}")
        high = new_net(f"spare_{cluster}_high_{tie}")
        join_supplies(inst)
        inst.findITerm("LO").connect(low)
        inst.findITerm("HI").connect(high)
        inst.setLocation(*positions.pop())
        inst.setPlacementStatus("PLACED")
        inst.setDoNotTouch(True)
        low_nets.append(low)
        high_nets.append(high)

    # SPARE CELLS
    # Inputs are tied low, resets high. Flops stay free of dont_touch, or the tree builder stops.
    for number, (cell, index) in enumerate(names):
        inst = odb.dbInst_create(block, master(cell), f"spare_{cluster}_{cell}_{index}")
        join_supplies(inst)
        low = low_nets[number // CELLS_PER_TIE]
        high = high_nets[number // CELLS_PER_TIE]
        for pin in inst.getITerms():
            term = pin.getMTerm()
            if term.getSigType() in ("POWER", "GROUND") or not pin.isInputSignal():
                continue
            if term.getName() == "CLK":
                pin.connect(clock)
            elif term.getName() == "RESET_B":
                pin.connect(high)
            else:
                pin.connect(low)
        inst.setLocation(*positions[number])
        inst.setPlacementStatus("PLACED")
        if not inst.getMaster().isSequential():
            inst.setDoNotTouch(True)
        created += 1

    print(f"{cluster}: {len(names)} spare cells and {ties} tie cells at "
          f"({centre_x / micron:.1f}, {centre_y / micron:.1f}) um, flops on {clock.getName()}")

odb.write_db(block.getDataBase(), env["OUTPUT"])
print(f"spares: {created} cells")
