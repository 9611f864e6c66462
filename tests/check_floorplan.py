# -----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets on a placed database
# -----------------------------------------------------------------------------

# Run as: openroad -python -exit tests/check_floorplan.py --level slice --odb FILE ...

import argparse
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


def trace_chain(block, number):
    """Elements of the chain from scan_in[number] to its end, and the port where it ends (or a fault)."""
    start = block.findBTerm(f"scan_in[{number}]")
    if start is None:
        return [], f"no port scan_in[{number}]"
    elements, seen, net = [], set(), start.getNet()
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


def perturb(block, kind):
    """Damage a copy of the database in memory, so that a named check must fail."""
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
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
        for inst in list(block.getInsts())[::2]:
            name = inst.getMaster().getName()
            flavour = block.getDb().findMaster(re.sub(r"_ASAP7_75t_[LR]$", "_ASAP7_75t_SL", name))
            if flavour is not None and flavour.getName() != name and not is_filler(flavour):
                inst.swapMaster(flavour)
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
    parser.add_argument("--perturb", help="orientation, keepout, pin_side, layer, scan_flop, chain, slvt or utilization")
    args = parser.parse_args()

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
        perturb(block, args.perturb)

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
        check_chains(block, results, SLICE_CHAINS, {})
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

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
