# -----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets on a placed database
# -----------------------------------------------------------------------------

# Run as: openroad -python -exit tests/check_floorplan.py --level slice --odb FILE ...

import argparse
import math
import os
import re
import sys
import tomllib
from pathlib import Path

import odb

SIDES = ("west", "east", "south", "north")

# Chains by scan port number
SLICE_CHAINS = {0: "clk_core", 1: "clk_axis"}
TOP_CHAINS = {8: "clk_core", 9: "clk_axis", 10: "clk_ring"}
SLICE_COUNT = 4

# Pin sides of the top
TOP_PIN_SIDES = {"s_axis_": "west", "dac_": "east", "ring_": "north", "epoch_": "north"}

RESET_PORTS = ("rst_core_n", "rst_axis_n", "rst_ring_n")
SRAM_MASTER = "fakeregfile_128x64"
SLICE_MASTER = "flm_slice"
MAX_CHANNEL_UM = 10.0

# Spare cluster by role
SPARE_MIX = {
    "inv0":  "INVx2_ASAP7_75t_L",
    "inv1":  "INVx2_ASAP7_75t_L",
    "buf0":  "BUFx2_ASAP7_75t_L",
    "nand0": "NAND2x1_ASAP7_75t_L",
    "nand1": "NAND2x1_ASAP7_75t_L",
    "nor0":  "NOR2x1_ASAP7_75t_L",
    "nor1":  "NOR2x1_ASAP7_75t_L",
    "aoi0":  "AOI22x1_ASAP7_75t_L",
    "oai0":  "OAI22x1_ASAP7_75t_L",
    "xor0":  "XOR2x1_ASAP7_75t_L",
    "tie":   "TIELOx1_ASAP7_75t_L",
}
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG)")

# Ring node response register, bits 0 to 31, with or without escaped brackets
RESPONSE_REGISTER = re.compile(r"u_ring_node\.ring_out_data\\?\[(\d+)\\?\]")
RESPONSE_BITS = 32


# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name}" + (f": {detail}" if detail else ""))
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def many(self, name, faults, what, limit=8):
        shown = ", ".join(faults[:limit]) + (f" and {len(faults) - limit} more" if len(faults) > limit else "")
        self.item(name, not faults, f"{len(faults)} {what}: {shown}" if faults else "")


def joined(faults, limit=8):
    return "; ".join(faults[:limit]) + (f"; and {len(faults) - limit} more" if len(faults) > limit else "")


# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

def read_settings(paths):
    """Settings of the flow: make variables, plain assignments in Python or Tcl
    scripts, and the signal layers that each Tcl procedure sets."""
    settings = {}
    for path in paths or []:
        text = Path(path).read_text()
        for line in text.splitlines():
            match = (re.match(r"\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*?)\s*(?:#.*)?$", line)
                     or re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line))
            if match:
                settings[match[1]] = match[2]
        for name, body in re.findall(r"^proc\s+(\w+)\s+\{[^}]*\}\s+\{(.*?)^\}", text, re.M | re.S):
            layers = re.search(r"set_routing_layers\s+.*?-signal\s+(\w+)-(\w+)", body)
            if layers:
                settings[f"{name}:signal"] = layers[2]
    return settings


def routing_limits(path):
    table = tomllib.loads(Path(path).read_text()).get("routing", {})
    return table.get("top_layer"), table.get("top_supply_layer")


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


def edge_distances(inner, outer):
    return {"west": inner[0] - outer[0], "east": outer[2] - inner[2],
            "south": inner[1] - outer[1], "north": outer[3] - inner[3]}


def nearest_side(inner, outer):
    distances = edge_distances(inner, outer)
    return min(SIDES, key=lambda side: distances[side])


# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

def is_flop(inst):
    return re.match(r"(DFF|SDF)", inst.getMaster().getName()) is not None


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def is_repeater(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def is_clock_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def is_filler(master):
    return master.isFiller() or re.match(r"(FILLER|DECAP)", master.getName()) is not None


def only_input(inst):
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def signal_output(inst):
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    return outputs[0] if outputs else None


def driver_of(net):
    """('port', BTerm), ('pin', ITerm) or (None, None) for the driver of a net."""
    if net is None:
        return None, None
    for term in net.getITerms():
        if term.isOutputSignal():
            return "pin", term
    for term in net.getBTerms():
        if term.getIoType() in ("INPUT", "INOUT"):
            return "port", term
    return None, None


def clock_source(term, depth=0):
    """The port that clocks a register pin, through buffers, inverters and clock gates."""
    kind, driver = driver_of(term.getNet())
    if kind == "port":
        return driver.getName()
    if kind != "pin" or depth > 64:
        return None
    inst = driver.getInst()
    if is_clock_gate(inst):
        return clock_source(inst.findITerm("CLK"), depth + 1)
    if is_repeater(inst) and only_input(inst):
        return clock_source(only_input(inst), depth + 1)
    return None


def first_stage(inst, domains, depth=0, term=None):
    """True for a synchronizer's first stage: a register named meta, or one whose D input is fed, through
    repeaters only, by a raw reset pin or by a register of another domain."""
    if depth == 0 and re.search(r"(^|[./])meta([\[._/]|$)", inst.getName()):
        return True
    term = term or inst.findITerm("D")
    kind, driver = driver_of(term.getNet())
    if kind == "port":
        return driver.getName() in RESET_PORTS
    if kind != "pin" or depth > 16:
        return False
    source = driver.getInst()
    if is_flop(source):
        return domains.get(source.getName()) not in (None, domains.get(inst.getName()))
    if is_repeater(source) and only_input(source):
        return first_stage(inst, domains, depth + 1, only_input(source))
    return False


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

def next_links(net, seen):
    """Scan inputs, block pins and output ports that a net reaches through repeaters."""
    found, waiting = [], [net]
    while waiting:
        current = waiting.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for term in current.getBTerms():
            if term.getIoType() == "OUTPUT" and term.getName().startswith("scan_out"):
                found.append(("port", term))
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if inst.isBlock():
                if term.getMTerm().getName().startswith("scan_in"):
                    found.append(("block", term))
            elif is_flop(inst) and term.getMTerm().getName() == "SI":
                found.append(("flop", term))
            elif is_repeater(inst) and only_input(inst) is not None:
                output = signal_output(inst)
                waiting.append(output.getNet() if output else None)
    return found


def trace_chain(block, number, seen=None):
    """Elements of the chain from scan_in[number] to its end, and the port where it ends (or a fault).
    Every net that the trace walks is added to seen."""
    start = block.findBTerm(f"scan_in[{number}]")
    if start is None:
        return [], f"no port scan_in[{number}]"
    elements, net = [], start.getNet()
    seen = set() if seen is None else seen
    while True:
        links = next_links(net, seen)
        if not links:
            return elements, "ends on no scan output"
        if len(links) > 1:
            return elements, f"forks into {len(links)} branches"
        kind, term = links[0]
        if kind == "port":
            return elements, term.getName()
        inst = term.getInst()
        elements.append((kind, inst, term))
        if kind == "flop":
            net = signal_output(inst).getNet()
        else:
            match = re.fullmatch(r"scan_in\[(\d+)\]", term.getMTerm().getName())
            out = inst.findITerm(f"scan_out[{match[1]}]") if match else None
            if out is None:
                return elements, f"enters {inst.getName()} on {term.getMTerm().getName()}"
            net = out.getNet()


def check_chains(block, results, chains, through_blocks):
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    domains = {}
    for inst in flops:
        clock = inst.findITerm("CLK")
        domains[inst.getName()] = clock_source(clock) if clock else None

    plain = [inst.getName() for inst in flops if not is_scan_flop(inst)]
    results.many("scan/flops", plain, "flip-flops without scan")
    unclocked = [name for name, domain in domains.items() if domain is None]
    results.many("scan/clocks", unclocked, "flip-flops that no clock port reaches")

    on_chain = {}
    for number, domain in sorted(chains.items()):
        elements, end = trace_chain(block, number)
        faults = []
        if end != f"scan_out[{number}]":
            faults.append(f"ends at {end}" if end.startswith("scan_out") else end)
        for kind, inst, term in elements:
            if kind == "flop":
                if domains.get(inst.getName()) != domain:
                    faults.append(f"{inst.getName()} is on {domains.get(inst.getName())}")
                if inst.getName() in on_chain:
                    faults.append(f"{inst.getName()} is also on chain {on_chain[inst.getName()]}")
                on_chain[inst.getName()] = number
        wanted = through_blocks.get(number)
        blocks = [f"{inst.getName()}/{term.getMTerm().getName()}" for kind, inst, term in elements if kind == "block"]
        if wanted is not None and blocks != wanted:
            faults.append(f"passes {blocks or 'no block'} instead of {wanted}")
        last = [inst for kind, inst, term in elements if kind == "flop"]
        if last and not blocks and first_stage(last[-1], domains):
            faults.append(f"ends on synchronizer first stage {last[-1].getName()}")
        count = sum(kind == "flop" for kind, inst, term in elements)
        through = f" through {', '.join(blocks)}" if blocks else ""
        results.item(f"scan/chain/{number}", not faults,
                     "; ".join(faults) if faults else f"{count} flip-flops on {domain}{through}")

    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    results.many("scan/coverage", missing, "flip-flops on no chain")


# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

def check_utilization(block, results, band):
    """Cells, taps and SRAMs against the slice rectangle, which is the die of the slice."""
    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts() if not is_filler(inst.getMaster()))
    percent = 100.0 * used / ((die[2] - die[0]) * (die[3] - die[1]))
    of_core = 100.0 * used / ((core[2] - core[0]) * (core[3] - core[1]))
    low, high = band
    results.item("floorplan/utilization", low <= percent <= high,
                 f"{percent:.1f}% of the rectangle ({of_core:.1f}% of the core) against {low:g} to {high:g}%")


def check_vt_share(block, results, limit):
    """Share of SLVT cells among the standard cells, fill excluded."""
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not is_filler(inst.getMaster())]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
    percent = 100.0 * slvt / len(cells) if cells else 100.0
    results.item("cells/slvt", bool(cells) and percent <= limit,
                 f"{slvt} of {len(cells)} cells, {percent:.1f}% against {limit:g}%")


def check_macros(block, results, halo_um, legal, outer_sides=None, pin_side_wanted=None):
    core = box_of(block.getCoreArea())
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    results.item("macros/count", bool(srams), f"{len(srams)} SRAMs")
    dx = dy = 0
    if halo_um is not None:
        dx, dy = (int(value * block.getDbUnitsPerMicron()) for value in halo_um)

    outside, overlapping, crowded, turned = [], [], [], []
    cells = [inst for inst in block.getInsts() if not inst.isBlock() and inst.isPlaced()]
    rows = list(block.getRows())
    for index, sram in enumerate(srams):
        box = box_of(sram.getBBox())
        if not sram.isPlaced() or box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            outside.append(sram.getName())
        for other in srams[index + 1:]:
            if overlap(grow(box, dx, dy), box_of(other.getBBox())):
                overlapping.append(f"{sram.getName()} and {other.getName()}")
        keepout = grow(box, dx, dy)
        crowded += [f"row {row.getName()} by {sram.getName()}" for row in rows if overlap(keepout, box_of(row.getBBox()))]
        crowded += [f"{cell.getName()} by {sram.getName()}" for cell in cells
                    if (legal or cell.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")) and overlap(keepout, box_of(cell.getBBox()))]

        # Every pin lies on one edge of the macro, which must face the datapath and the slice pins (east).
        pins = [box_of(term.getBBox()) for term in sram.getITerms() if term.getSigType() == "SIGNAL"]
        pin_box = (min(p[0] for p in pins), min(p[1] for p in pins), max(p[2] for p in pins), max(p[3] for p in pins))
        pin_side = nearest_side(pin_box, box)
        standing = nearest_side(box, core)
        if outer_sides and (standing not in outer_sides or pin_side != pin_side_wanted):
            turned.append(f"{sram.getName()} {sram.getOrient()} stands on the {standing} edge with pins facing {pin_side}")

    results.many("macros/inside", outside, "SRAMs not placed inside the core")
    results.many("macros/spacing", overlapping, "SRAM pairs closer than the halo")
    if halo_um is None:
        results.item("macros/keepout", False, "no halo in the flow settings or on the command line")
    else:
        results.many("macros/keepout", crowded, f"rows or cells inside a {halo_um[0]:g} x {halo_um[1]:g} um halo")
    if outer_sides:
        results.many("macros/orientation", turned, "SRAMs whose pin edge does not face the datapath")


def pin_sides(block):
    """{port: side} from the edge of the die that each pin's shape touches."""
    die = box_of(block.getDieArea())
    sides = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box_of(shape) for pin in term.getBPins() for shape in pin.getBoxes()]
        if not boxes:
            sides[term.getName()] = None
            continue
        distances = edge_distances(boxes[0], die)
        sides[term.getName()] = min(SIDES, key=lambda side: distances[side])
    return sides


def check_pins(block, results, rule):
    faults = []
    for name, side in sorted(pin_sides(block).items()):
        wanted = rule(name)
        if wanted is not None and side != wanted:
            faults.append(f"{name} on {side or 'no edge'}")
    results.many("pins/sides", faults, "pins off their edge")


def layer_number(tech, name):
    layer = tech.findLayer(name)
    return layer.getRoutingLevel() if layer is not None else None


def check_layers(block, results, settings, layers_proc, top_layer, supply_layer):
    tech = block.getDb().getTech()
    highest = layer_number(tech, top_layer)
    source = next((key for key in (layers_proc and f"{layers_proc}:signal", "MAX_ROUTING_LAYER") if key and key in settings), None)
    configured = settings.get(source)
    results.item("layers/setting", configured == top_layer, f"{source or 'no routing layer setting'} gives {configured}, the limit {top_layer}")

    above = set()
    for term in block.getBTerms():
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > highest and term.getSigType() not in ("POWER", "GROUND"):
                    above.add(f"pin {term.getName()} on {layer.getName()}")
    supply_highest = layer_number(tech, supply_layer)
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > supply_highest:
                    above.add(f"supply {net.getName()} on {layer.getName()}")
    results.many("layers/used", sorted(above), f"shapes above {top_layer} (supply {supply_layer})")


def check_channels(block, results):
    die = box_of(block.getDieArea())
    slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == SLICE_MASTER]
    results.item("channels/slices", len(slices) == SLICE_COUNT, f"{len(slices)} slices")
    if len(slices) != SLICE_COUNT:
        return
    boxes = {inst.getName(): box_of(inst.getBBox()) for inst in slices}
    middle = (die[0] + die[2]) / 2
    west = sorted((name for name, box in boxes.items() if box[2] <= middle), key=lambda name: boxes[name][1])
    east = sorted((name for name, box in boxes.items() if box[0] >= middle), key=lambda name: boxes[name][1])
    if len(west) != 2 or len(east) != 2:
        results.item("channels/columns", False, f"west {west}, east {east}")
        return

    gaps = {}
    for column, outer in ((west, "west"), (east, "east")):
        south, north = boxes[column[0]], boxes[column[1]]
        gaps[f"{outer} channel"] = north[1] - south[3]
        gaps[f"{column[0]} to die {outer}"] = south[0] - die[0] if outer == "west" else die[2] - south[2]
        gaps[f"{column[1]} to die {outer}"] = north[0] - die[0] if outer == "west" else die[2] - north[2]
        gaps[f"{column[0]} to die south"] = south[1] - die[1]
        gaps[f"{column[1]} to die north"] = die[3] - north[3]
    wide = [f"{name} {microns(block, gap):.2f} um" for name, gap in gaps.items() if microns(block, gap) > MAX_CHANNEL_UM]
    negative = [name for name, gap in gaps.items() if gap < 0]
    results.many("channels/width", wide + negative, f"channels wider than {MAX_CHANNEL_UM:g} um or overlapping")

    spine_low = max(boxes[name][2] for name in west)
    spine_high = min(boxes[name][0] for name in east)
    spine_area = (spine_high - spine_low) * (die[3] - die[1])
    in_spine = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                   for inst in block.getInsts()
                   if inst.getMaster().getName() != SLICE_MASTER and not is_filler(inst.getMaster())
                   and spine_low <= box_of(inst.getBBox())[0] and box_of(inst.getBBox())[2] <= spine_high)
    results.item("spine/width", spine_high > spine_low,
                 f"{microns(block, spine_high - spine_low):.3f} um, "
                 f"{100.0 * in_spine / spine_area if spine_area > 0 else 0.0:.1f}% of it used over the die height")


# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

def spare_clusters(block):
    """{index: {role: inst}} of the spare cells, and the spare_ names that fit no cluster."""
    clusters, stray = {}, []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if match is None or len(match[1]) != 2:
            stray.append(name)
            continue
        clusters.setdefault(match[1], {})[match[2]] = inst
    return dict(sorted(clusters.items())), sorted(stray)


def cluster_box(members):
    boxes = [box_of(inst.getBBox()) for inst in members.values()]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def response_register(block):
    """Centroid of the response register's bits below 32, and their number."""
    bits = [box_of(inst.getBBox()) for inst in block.getInsts()
            if (match := RESPONSE_REGISTER.match(inst.getName())) and int(match[1]) < RESPONSE_BITS]
    if not bits:
        return None, 0
    centres = [centre(box) for box in bits]
    return (sum(x for x, _ in centres) / len(bits), sum(y for _, y in centres) / len(bits)), len(bits)


def connected(term):
    """True when a pin's net reaches another pin or a port."""
    net = term.getNet()
    return net is not None and (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0)


def check_spare_clusters(results, clusters, stray, required):
    faults = [f"{name} belongs to no cluster" for name in stray]
    complete = set()
    for index, members in clusters.items():
        problems = [f"no {role}" for role in SPARE_MIX if role not in members]
        problems += [f"{role} is {members[role].getMaster().getName()}" for role, master in SPARE_MIX.items()
                     if role in members and members[role].getMaster().getName() != master]
        problems += [f"extra {role}" for role in members if role not in SPARE_MIX]
        if problems:
            faults.append(f"incomplete cluster {index}: {', '.join(problems)}")
        else:
            complete.add(index)
    if not clusters:
        faults.append("no spare cells")
    results.item("spares/clusters", not faults, joined(faults) or f"{len(clusters)} clusters of {len(SPARE_MIX)} cells")
    results.item("spares/count", len(complete) >= required,
                 f"{len(complete)} complete clusters of {len(clusters)}, at least {required} required")
    return complete


def check_spare_ties(block, results, clusters, most_used=None):
    faults, used, tied = [], [], 0
    for index, members in clusters.items():
        tie = members.get("tie")
        tie_output = signal_output(tie) if tie is not None else None
        tie_net = tie_output.getNet() if tie_output is not None else block.findNet(f"spare_{index}_low")
        if tie_net is None:
            faults.append(f"cluster {index} without a tie net")
            continue
        if tie_net.getName() != f"spare_{index}_low":
            faults.append(f"spare_{index}_tie drives {tie_net.getName()}")
        drivers = [term for term in tie_net.getITerms() if term.isOutputSignal()]
        driven = tie_output is not None and drivers == [tie_output] and not tie_net.getBTerms()

        for role, inst in sorted(members.items()):
            if role == "tie":
                continue
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
            floating = [term.getMTerm().getName() for term in inputs if term.getNet() is None]
            if floating:
                faults.append(f"{inst.getName()} with {', '.join(floating)} open")
                continue
            # Tie fanout repair would move spare inputs onto new tie cells, which then look like a use
            retied = []
            for term in inputs:
                kind, driver = driver_of(term.getNet())
                if term.getNet() != tie_net and kind == "pin" and driver.getInst().getMaster().getName().startswith("TIE"):
                    retied.append(f"{inst.getName()}/{term.getMTerm().getName()} tied by {driver.getInst().getName()}")
            if retied:
                faults += retied
                continue
            if any(term.getNet() != tie_net for term in inputs) or any(connected(term) for term in outputs):
                used.append(inst.getName())
                continue
            if not driven:
                faults.append(f"{inst.getName()} on {tie_net.getName()}, which spare_{index}_tie alone must drive")
            if not inst.isDoNotTouch():
                faults.append(f"{inst.getName()} without dont_touch")
            tied += 1

    summary = f"{tied} unused gates tied and dont_touch, {len(used)} used"
    if most_used is not None:
        summary += f" (at most {most_used})"
        if len(used) > most_used:
            faults.append(f"{len(used)} gates used")
    results.item("spares/ties", not faults, f"{joined(faults)}; {summary}" if faults else summary)
    for name in used:
        print(f"  used {name}")


def scan_control_nets(block, spares):
    """Scan enable and mode nets: the SE pins of the logic, and the trees from the scan_en and scan_mode ports."""
    found = set()
    for inst in block.getInsts():
        logic = inst.getName() not in spares and (is_flop(inst) or is_clock_gate(inst))
        term = inst.findITerm("SE") if logic else None
        if term is not None and term.getNet() is not None:
            found.add(term.getNet().getName())

    waiting = [term.getNet() for term in block.getBTerms()
               if term.getName().startswith("scan_") and term.getIoType() == "INPUT"
               and not term.getName().startswith("scan_in")]
    walked = set()
    while waiting:
        net = waiting.pop()
        if net is None or net.getName() in walked:
            continue
        walked.add(net.getName())
        for term in net.getITerms():
            inst = term.getInst()
            if term.isInputSignal() and not inst.isBlock() and is_repeater(inst) and only_input(inst) is not None:
                output = signal_output(inst)
                waiting.append(output.getNet() if output is not None else None)
    return found | walked


def serves_chain(net, spares, known, depth=0):
    """True when every load of a chain net, spare cells aside, is a scan input, a scan port or a
    repeater whose own net serves the chain. A net that also feeds logic is a functional net."""
    name = net.getName()
    if name not in known:
        known[name] = True
        loads = [term for term in net.getITerms()
                 if term.isInputSignal() and term.getInst().getName() not in spares]
        ports = [term for term in net.getBTerms() if term.getIoType() == "OUTPUT"]
        known[name] = (depth < 64 and all(term.getName().startswith("scan_out") for term in ports)
                       and all(chain_load(term, spares, known, depth) for term in loads))
    return known[name]


def chain_load(term, spares, known, depth):
    inst = term.getInst()
    pin = term.getMTerm().getName()
    if inst.isBlock():
        return pin.startswith("scan_in")
    if is_flop(inst):
        return pin == "SI"
    if is_repeater(inst) and only_input(inst) is not None:
        output = signal_output(inst)
        return output is not None and output.getNet() is not None and serves_chain(output.getNet(), spares, known, depth + 1)
    return False


def check_spare_scan(block, results, clusters, chains):
    spares = {inst.getName(): inst for members in clusters.values() for inst in members.values()}
    faults = [f"{name} is {inst.getMaster().getName()}" for name, inst in sorted(spares.items())
              if SEQUENTIAL.match(inst.getMaster().getName())]

    walked = set()
    for number in chains:
        trace_chain(block, number, walked)
    control = scan_control_nets(block, spares)

    # A used spare may read a register whose output also feeds the next scan input, so only
    # nets that serve the chain alone count against it.
    known = {}
    for name, inst in sorted(spares.items()):
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or not (term.isInputSignal() or term.isOutputSignal()):
                continue
            pin = f"{name}/{term.getMTerm().getName()}"
            if net.getName() in control:
                faults.append(f"{pin} on scan control net {net.getName()}")
            elif net.getName() in walked and serves_chain(net, spares, known):
                faults.append(f"{pin} on chain net {net.getName()}")

    results.many("spares/scan", faults, "spare cells or pins in scan")


def check_spare_region(block, results, clusters, halo_um, level):
    core = box_of(block.getCoreArea())
    die = box_of(block.getDieArea())
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    faults = []
    keepouts = []
    if halo_um is None:
        faults.append("no halo in the flow settings or on the command line")
    else:
        dx, dy = (int(value * block.getDbUnitsPerMicron()) for value in halo_um)
        keepouts = [(sram.getName(), grow(box_of(sram.getBBox()), dx, dy)) for sram in srams]

    spine = channels = None
    if level == "top":
        boxes = [box_of(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getName() == SLICE_MASTER]
        middle = (die[0] + die[2]) / 2
        west = sorted((box for box in boxes if box[2] <= middle), key=lambda box: box[1])
        east = sorted((box for box in boxes if box[0] >= middle), key=lambda box: box[1])
        if len(west) != 2 or len(east) != 2:
            faults.append(f"no spine between {len(west)} west and {len(east)} east slices")
        else:
            spine = (max(box[2] for box in west), min(box[0] for box in east))
            channels = {side: (min(box[0] for box in column), column[0][3], max(box[2] for box in column), column[1][1])
                        for side, column in (("west", west), ("east", east))}

    for index, members in clusters.items():
        places = {}
        for inst in members.values():
            box = box_of(inst.getBBox())
            found = []
            if not inst.isPlaced():
                found.append("not placed")
            elif box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                found.append("outside the core")
            found += [f"in the halo of {sram}" for sram, keepout in keepouts if overlap(box, keepout)]
            if level == "top" and spine is not None:
                inside = [side for side, channel in channels.items() if overlap(box, channel)]
                if inside:
                    found.append(f"in the {inside[0]} channel")
                elif box[0] < spine[0] or box[2] > spine[1]:
                    found.append("outside the spine")
            for place in found:
                places[place] = places.get(place, 0) + 1
        faults += [f"spare_{index} {place} ({count} cells)" for place, count in places.items()]

    detail = ""
    if level == "slice":
        if not srams:
            faults.append("no SRAMs to set the lane bands")
        else:
            band = (die[3] - die[1]) / len(srams)
            counts = [0] * len(srams)
            for members in clusters.values():
                y = centre(cluster_box(members))[1]
                counts[min(len(srams) - 1, max(0, int((y - die[1]) // band)))] += 1
            faults += [f"no cluster in lane band {lane}" for lane, count in enumerate(counts) if count == 0]
            detail = f"clusters by lane band from south {' '.join(str(count) for count in counts)}"
    elif not faults:
        detail = "every cluster in the spine"

    results.item("spares/region", not faults, "; ".join(part for part in (joined(faults), detail) if part))


def check_spare_near(block, results, clusters, complete, count, radius_um):
    register, bits = response_register(block)
    if register is None:
        results.item("spares/near", False, "no ring node response register (u_ring_node.ring_out_data bits 0 to 31)")
        return
    distances = sorted((microns(block, math.dist(centre(cluster_box(members)), register)), index)
                       for index, members in clusters.items())
    near = [index for distance, index in distances if distance <= radius_um and index in complete]
    results.item("spares/near", len(near) >= count,
                 f"{len(near)} complete clusters within {radius_um:g} um of the response register "
                 f"({bits} bits, centre at {microns(block, register[0]):.3f} {microns(block, register[1]):.3f} um), "
                 f"at least {count} required")
    for distance, index in distances:
        print(f"  spare_{index}  {distance:8.2f} um" + ("" if index in complete else "  incomplete"))


def check_spares(block, results, level, required, near, halo_um, chains, most_used=None):
    clusters, stray = spare_clusters(block)
    complete = check_spare_clusters(results, clusters, stray, required)
    if clusters:
        check_spare_ties(block, results, clusters, most_used)
        check_spare_scan(block, results, clusters, chains)
        check_spare_region(block, results, clusters, halo_um, level)
    else:
        for item in ("spares/ties", "spares/scan", "spares/region"):
            results.item(item, False, "no spare cells")
    if near is not None:
        check_spare_near(block, results, clusters, complete, int(near[0]), near[1])


# -----------------------------------------------------------------------------
# Perturbations
# -----------------------------------------------------------------------------

def move_pin(block, term, side, layer):
    """Replace a port's pin by a square on another die edge or layer."""
    die = box_of(block.getDieArea())
    pin = term.getBPins()[0]
    shape = pin.getBoxes()[0]
    layer = layer or shape.getTechLayer()
    box = box_of(shape)
    size = min(box[2] - box[0], box[3] - box[1])
    if side == "west":
        middle = (die[1] + die[3]) // 2
        box = (die[0], middle, die[0] + size, middle + size)
    for old in list(term.getBPins()):
        odb.dbBPin.destroy(old)
    pin = odb.dbBPin.create(term)
    odb.dbBox.create(pin, layer, *box)
    pin.setPlacementStatus("PLACED")


def shift_cluster(members, x, y):
    """Move a cluster as one piece so that its centre lands on (x, y)."""
    old_x, old_y = centre(cluster_box(members))
    for inst in members.values():
        left, bottom = inst.getLocation()
        inst.setLocation(int(left + x - old_x), int(bottom + y - old_y))


def perturb(block, kind, near=None):
    """Damage a copy of the database in memory, so that a named check must fail."""
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    clusters, _ = spare_clusters(block)
    if kind.startswith("spare_") and not clusters:
        raise SystemExit(f"{kind}: no spare clusters to perturb")
    first = next(iter(clusters.values()), {})
    if kind == "orientation":
        sram = srams[0]
        x, y = sram.getLocation()
        sram.setOrient({"MY": "R0"}.get(sram.getOrient(), "MY"))
        sram.setLocation(x, y)
    elif kind == "keepout":
        sram = srams[0]
        cell = next(inst for inst in block.getInsts() if is_flop(inst))
        box = box_of(sram.getBBox())
        cell.setLocation(box[2], box[1])
    elif kind == "pin_side":
        term = next(term for term in block.getBTerms() if term.getSigType() == "SIGNAL" and term.getBPins())
        move_pin(block, term, "west", None)
    elif kind == "layer":
        term = next(term for term in block.getBTerms() if term.getSigType() == "SIGNAL" and term.getBPins())
        move_pin(block, term, None, block.getDb().getTech().findLayer("M9"))
    elif kind == "scan_flop":
        flop = next(inst for inst in block.getInsts() if is_scan_flop(inst))
        plain = odb.dbInst.create(block, block.getDb().findMaster("DFFHQNx1_ASAP7_75t_R"), "perturbed_plain_flop")
        plain.setLocation(*flop.getLocation())
        plain.setPlacementStatus("PLACED")
        plain.findITerm("CLK").connect(flop.findITerm("CLK").getNet())
    elif kind == "chain":
        flop = next(inst for inst in block.getInsts() if is_scan_flop(inst))
        flop.findITerm("SI").disconnect()
    elif kind == "slvt":
        db = block.getDb()
        if db.findLib("asap7sc7p5t_28_SL_1x_220121a") is None:
            home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
            odb.read_lef(db, f"{home}/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef")
        # odb refuses to swap a dont_touch cell, such as a spare, so the flag is lifted around the swap
        for inst in list(block.getInsts())[::2]:
            name = inst.getMaster().getName()
            flavour = block.getDb().findMaster(re.sub(r"_ASAP7_75t_[LR]$", "_ASAP7_75t_SL", name))
            if flavour is not None and flavour.getName() != name and not is_filler(flavour):
                kept = inst.isDoNotTouch()
                inst.setDoNotTouch(False)
                inst.swapMaster(flavour)
                inst.setDoNotTouch(kept)
    elif kind == "spare_missing":
        victim = first.get("nand1") or next(iter(first.values()))
        victim.setDoNotTouch(False)
        odb.dbInst.destroy(victim)
    elif kind == "spare_scan":
        gate = next(inst for role, inst in sorted(first.items()) if role != "tie")
        gate.setDoNotTouch(False)
        ports = sorted((term for term in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", term.getName())),
                       key=lambda term: int(re.findall(r"\d+", term.getName())[0]))
        next(term for term in gate.getITerms() if term.isInputSignal()).connect(ports[0].getNet())
    elif kind == "spare_used":
        # Two gates of the first cluster in series, as a metal change would wire them
        gates = [inst for role, inst in sorted(first.items()) if role != "tie"][:2]
        for gate in gates:
            gate.setDoNotTouch(False)
        net = odb.dbNet_create(block, "perturbed_use")
        next(term for term in gates[0].getITerms() if term.isOutputSignal()).connect(net)
        next(term for term in gates[1].getITerms() if term.isInputSignal()).connect(net)
    elif kind == "spare_region":
        slices = sorted((box_of(inst.getBBox()) for inst in block.getInsts()
                         if inst.getMaster().getName() == SLICE_MASTER), key=lambda box: (box[0], box[1]))
        if slices:
            # Into the channel between the two west slices
            south, north = slices[0], slices[1]
            shift_cluster(first, (south[0] + south[2]) / 2, (south[3] + north[1]) / 2)
        else:
            # Against the east edge of the first SRAM, inside any halo
            box = box_of(srams[0].getBBox())
            width = cluster_box(first)[2] - cluster_box(first)[0]
            shift_cluster(first, box[2] + width / 2, (box[1] + box[3]) / 2)
    elif kind == "spare_near":
        register, _ = response_register(block)
        if near is None or register is None:
            raise SystemExit("spare_near needs --spares-near and the response register")
        die = box_of(block.getDieArea())
        reach = near[1] * block.getDbUnitsPerMicron()
        row = cluster_box(first)[3] - cluster_box(first)[1]
        far = die[1] + 2 * row if register[1] > (die[1] + die[3]) / 2 else die[3] - 2 * row
        for members in clusters.values():
            x, y = centre(cluster_box(members))
            if math.dist((x, y), register) <= reach:
                shift_cluster(members, x, far)
    elif kind == "utilization":
        die = block.getDieArea()
        core = block.getCoreArea()
        block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + die.dx(), die.yMax()))
        block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() + core.dx(), core.yMax()))
    else:
        raise SystemExit(f"unknown perturbation {kind}")
    print(f"note: database perturbed ({kind})")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets on a placed database")
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", action="append", help="a flow settings file (make, Python or Tcl), repeatable")
    parser.add_argument("--layers-proc", help="the Tcl procedure in the settings that sets the signal layers")
    parser.add_argument("--limits", help="the level's locked limits file, for its routing layers")
    parser.add_argument("--util", nargs=2, type=float, metavar=("LOW", "HIGH"), help="utilization band in percent")
    parser.add_argument("--halo", nargs=2, type=float, metavar=("X", "Y"), help="SRAM halo in um, else MACRO_PLACE_HALO")
    parser.add_argument("--legal", action="store_true",
                        help="the database is legalized, so every cell must keep out of the halos; else rows and fixed cells only")
    parser.add_argument("--slvt", type=float, help="largest SLVT share of the cells in percent")
    parser.add_argument("--spares", type=int, metavar="N", help="check the spare cells, with at least N complete clusters")
    parser.add_argument("--spares-used", type=int, metavar="MAX", help="at most MAX spare gates in use (0 on a base revision)")
    parser.add_argument("--spares-near", nargs=2, type=float, metavar=("COUNT", "UM"),
                        help="top: at least COUNT complete clusters within UM of the ring node response register")
    parser.add_argument("--perturb", help="orientation, keepout, pin_side, layer, scan_flop, chain, slvt, utilization, "
                                          "spare_missing, spare_used, spare_scan, spare_region or spare_near")
    args = parser.parse_args()
    if args.spares_near is not None and (args.level != "top" or args.spares is None):
        parser.error("--spares-near needs --level top and --spares")

    results = Results()
    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.odb)
    block = db.getChip().getBlock() if db and db.getChip() else None
    if block is None:
        print(f"FAIL read: no block in {args.odb}")
        print("0 passed, 1 failed")
        return 1
    settings = read_settings(args.settings)
    if args.perturb:
        perturb(block, args.perturb, args.spares_near)

    if args.limits:
        top_layer, supply_layer = routing_limits(args.limits)
        check_layers(block, results, settings, args.layers_proc, top_layer, supply_layer or top_layer)
    else:
        results.item("layers/setting", False, "no limits file given")

    halo = args.halo
    if halo is None and settings.get("MACRO_PLACE_HALO"):
        halo = [float(value) for value in settings["MACRO_PLACE_HALO"].split()[:2]]
    if halo is None and "keepout_x" in settings and "keepout_y" in settings:
        halo = [float(settings["keepout_x"]), float(settings["keepout_y"])]

    if args.slvt is not None:
        check_vt_share(block, results, args.slvt)
    else:
        results.item("cells/slvt", False, "no SLVT limit given")

    if args.level == "slice":
        if args.util:
            check_utilization(block, results, args.util)
        else:
            results.item("floorplan/utilization", False, "no band given")
        check_macros(block, results, halo, args.legal, outer_sides=("west", "north"), pin_side_wanted="east")
        check_pins(block, results, lambda name: "east")
        chains = SLICE_CHAINS
        check_chains(block, results, chains, {})
    else:
        check_macros(block, results, halo, args.legal)
        check_pins(block, results, lambda name: next((side for prefix, side in TOP_PIN_SIDES.items()
                                                      if name.startswith(prefix)), None))
        check_channels(block, results)
        chains = dict(TOP_CHAINS)
        through = {}
        for index in range(SLICE_COUNT):
            for lane, domain in SLICE_CHAINS.items():
                chains[2 * index + lane] = domain
                through[2 * index + lane] = [f"u_slice{index}/scan_in[{lane}]"]
        check_chains(block, results, chains, through)

    if args.spares is not None:
        check_spares(block, results, args.level, args.spares, args.spares_near, halo, chains, args.spares_used)

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
