# -----------------------------------------------------------------------------
# stitch.py
# Scan chains by clock domain, ordered by placement
# -----------------------------------------------------------------------------

import math
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN"])

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# One chain per clock port, on scan_in[N] and scan_out[N]. A level names its
# own as "clock:N ..." in SCAN_CHAINS, and the slice's pair is the default.
chains = {"clk_core": 0, "clk_axis": 1}
if os.environ.get("SCAN_CHAINS"):
    chains = {clock: int(index) for clock, index in
              (pair.split(":") for pair in os.environ["SCAN_CHAINS"].split())}

# A synchronizer's first stage may sit inside a chain, never at its end,
# because its output would reach scan_out without a second stage.
first_stage = re.compile(r"(^|\.)meta(\\?\[\d+\\?\])?(\$|$)")


def clock_source(net):
    # Walk from a clock pin back through clock gates and buffers to the port
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "CKINV", "INV")):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


domains = {name: [] for name in chains}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    source = clock_source(inst.findITerm("CLK").getNet())
    if source not in domains:
        raise SystemExit(f"{inst.getName()} is clocked from {source}, which has no chain")
    domains[source].append(inst)


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def port_net(name):
    bterm = block.findBTerm(name)
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return bterm, net


die = block.getDieArea()
width = die.dx() / dbu
height = die.dy() / dbu

for clock, index in chains.items():
    flops = domains[clock]
    if not flops:
        raise SystemExit(f"no flip-flops on {clock}")

    # Serpentine through horizontal stripes from north to south. The stripe
    # height that minimizes the chain's length is sqrt(3 A / N).
    stripe = math.sqrt(3 * width * height / len(flops))
    def order(inst):
        x, y = center(inst)
        band = int((height - y) / stripe)
        return band, x if band % 2 == 0 else -x

    # With SCAN_RETURN set, the chain runs down the west half and back up the
    # east half, so that it ends at the north end of the east edge, beside
    # the scan pins of a tall slice. Ending in the south, the last register of
    # the 145 um derivative slice drove scan_out[0] through five buffers, its
    # worst path after placement.
    last_band = max((int(center(inst)[1] / stripe) for inst in flops if center(inst)[0] >= width / 2), default=0)

    def return_order(inst):
        x, y = center(inst)
        if x < width / 2:
            band = int((height - y) / stripe)
            return 0, band, x if band % 2 == 0 else -x
        band = int(y / stripe)
        return 1, band, x if (last_band - band) % 2 == 0 else -x

    flops.sort(key=return_order if os.environ.get("SCAN_RETURN") else order)

    # Move the last synchronizer first stage away from the chain's end
    while first_stage.search(flops[-1].getName()):
        flops.insert(0, flops.pop())
        if all(first_stage.search(inst.getName()) for inst in flops):
            raise SystemExit(f"chain of {clock} holds only first stages")

    # scan_in feeds the first flop, each QN the next SI
    _, scan_in = port_net(f"scan_in[{index}]")
    previous = scan_in
    for inst in flops:
        inst.findITerm("SI").connect(previous)
        output = inst.findITerm("QN")
        if output.getNet() is None:
            net = odb.dbNet_create(block, f"{inst.getName()}_scan")
            output.connect(net)
        previous = output.getNet()

    # scan_out is tied low in the RTL: drop the tie cell, and any buffer
    # behind it, and let the last QN drive the port
    scan_out, tied = port_net(f"scan_out[{index}]")
    constant = tied
    while True:
        drivers = [iterm for iterm in constant.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            break
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("TIE"):
            odb.dbInst_destroy(inst)
            break
        if not master.startswith("BUF"):
            raise SystemExit(f"scan_out[{index}] is driven by {inst.getName()} ({master})")
        upstream = inst.findITerm("A").getNet()
        odb.dbInst_destroy(inst)
        if constant != tied and not constant.getITerms():
            odb.dbNet_destroy(constant)
        constant = upstream
    if constant != tied and not constant.getITerms():
        odb.dbNet_destroy(constant)
    scan_out.disconnect()
    if not tied.getITerms() and not tied.getBTerms():
        odb.dbNet_destroy(tied)
    scan_out.connect(previous)

    ends = f"{flops[0].getName()} ... {flops[-1].getName()}"
    print(f"chain {index} ({clock}): {len(flops)} flip-flops, {ends}")

design.writeDb(os.environ["OUT"])
